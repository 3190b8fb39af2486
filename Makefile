SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := final

# Grade: 1g06 (1.06 GHz, the default, release 1.0's) or 1g20 (1.20 GHz). Each grade builds into
# folders of its own and is judged by a sign-off configuration of its own; the SDC and the flow's
# settings take the grade from MARACAS_GRADE.
GRADE ?= 1g06
GRADES := 1g06 1g20
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown GRADE '$(GRADE)', expected one of $(GRADES))
endif
export MARACAS_GRADE := $(GRADE)
ifeq ($(GRADE),1g06)
GRADE_BUILD := build
GRADE_NAME := maracas
GRADE_SUFFIX :=
GRADE_SETTINGS :=
else
GRADE_BUILD := build/$(GRADE)
GRADE_NAME := maracas-$(GRADE)
GRADE_SUFFIX := _$(GRADE)
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
endif

# Outline: base (release 3.0's die, the default) or compact (release 4.0's). Both outlines of a grade
# share its synthesized netlist; each lays it out in folders of its own, and the flow's settings take
# the outline from MARACAS_OUTLINE.
OUTLINE ?= base
OUTLINES := base compact
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error unknown OUTLINE '$(OUTLINE)', expected one of $(OUTLINES))
endif
export MARACAS_OUTLINE := $(OUTLINE)
ifeq ($(OUTLINE),base)
BUILD := $(GRADE_BUILD)
SIGNOFF_NAME := $(GRADE_NAME)-base3
LAYOUT_SUFFIX := $(GRADE_SUFFIX)
RELEASE_NAME := 3_0
else
BUILD := $(GRADE_BUILD)/$(OUTLINE)
SIGNOFF_NAME := $(GRADE_NAME)-$(OUTLINE)
LAYOUT_SUFFIX := $(GRADE_SUFFIX)_$(OUTLINE)
RELEASE_NAME := 4_0
GRADE_SETTINGS += flow/outline_$(OUTLINE).tcl
endif

# the compact outline's 1.20 GHz grade ends with a scripted change on its routed database
ifeq ($(GRADE)-$(OUTLINE),1g20-compact)
PNR_ECO := 6_eco
endif

include tools/tools.mk
include tools/pnr.mk
include tools/views.mk
include tb/base3.mk
include scripts/checks.mk
include tb/ring.mk

SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_CORES := 8
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)

.PHONY: synth equiv floorplan place cts route final bench signoff signoff-early signoff-checks release ci

# flow
synth: $(SYNTH_NETLIST)

floorplan: pnr-floorplan

place: pnr-place

cts: pnr-cts

route: pnr-route

final: pnr views

equiv: $(EQUIV_RESULT)

# release 3.0's testbench is the patched copy in $(BENCH_DIR) that tb/base3.mk builds, so every
# target that runs it waits for the copy
bench-local: $(BENCH_DIR)/applied

# sign-off command, whole, then the project's own checks on the routed design
bench: $(BENCH_DIR)/applied
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff-bench

signoff: final $(BENCH_DIR)/applied
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)
	$(MAKE) signoff-checks

# the stage table, the clone report and the drop map take the sign-off run's results; RUN names the
# run in the generated reports, and the spare list follows the routed layout
RUN ?= local
signoff-checks: final bench-local
	$(MAKE) -k check-xcheck check-latency check-ir check-slvt check-floorplan check-scan check-timing clone-report check-offset check-model check-lef drop-map interface-slack spare-list \
		gate-timing power-report \
		CHECK_NETLIST=$(PNR_DIR)/final.v CHECK_PLACED_DEF=$(PNR_DIR)/final.def \
		CHECK_SCAN_NETLIST=$(PNR_DIR)/final.def CHECK_TIMING_DEF=$(PNR_DIR)/final.def \
		CHECK_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json CHECK_TIMING_SIGNOFF=$(SIGNOFF_OUT) \
		CHECK_CLONE_RUN=$(RUN) CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics \
		DROP_MAP_IR=$(SIGNOFF_OUT)/ir DROP_MAP_RUN=$(RUN)

# the release bars, after make signoff on the same checkout
release: $(BENCH_DIR)/applied
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release$(LAYOUT_SUFFIX)

signoff-early: pnr-place $(BENCH_DIR)/applied
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/3_place.def --out build/signoff-early$(LAYOUT_SUFFIX)

# CI: the function checks (bench, mutants and coverage), then for each grade the flow through
# placement with its checks, equivalence of the synthesized netlist and the early sign-off run, the
# compact outline's 1.06 GHz grade through placement with its checks, and the project's checks on
# their bad inputs. The ring-level testbenches run beside the 1.06 GHz
# grade's flow and the bad inputs beside the 1.20 GHz grade's, so that CI keeps its time; the bad
# inputs need only the 1.06 GHz grade's netlist and placed layout.
ci: $(BENCH_DIR)/applied
	signoff run signoff/maracas-base3.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/ci/function
	mkdir -p build/ci; rm -f build/ci/ring.status; \
	{ $(MAKE) check-ring > build/ci/ring.log 2>&1; echo $$? > build/ci/ring.status; } & \
	$(MAKE) GRADE=1g06 synth equiv pnr-place pnr-check; status=$$?; wait; \
	tail -30 build/ci/ring.log; test $$status -eq 0 && test "$$(cat build/ci/ring.status)" = 0
	signoff run signoff/maracas-base3.toml -j $(SIGNOFF_CORES) --early build/pnr/3_place.def --out build/ci/early
	$(MAKE) GRADE=1g06 check-floorplan check-xcheck check-offset
	$(MAKE) GRADE=1g06 OUTLINE=compact pnr-place pnr-check
	signoff run signoff/maracas-compact.toml -j $(SIGNOFF_CORES) --early build/compact/pnr/3_place.def --out build/ci/early_compact
	$(MAKE) GRADE=1g06 OUTLINE=compact check-floorplan
	rm -f build/ci/cases.status; \
	{ $(MAKE) GRADE=1g06 check-cases > build/ci/cases.log 2>&1; echo $$? > build/ci/cases.status; } & \
	$(MAKE) GRADE=1g20 synth equiv pnr-place pnr-check; status=$$?; wait; \
	tail -30 build/ci/cases.log; test $$status -eq 0 && test "$$(cat build/ci/cases.status)" = 0
	signoff run signoff/maracas-1g20-base3.toml -j $(SIGNOFF_CORES) --early build/1g20/pnr/3_place.def --out build/ci/early_1g20
	$(MAKE) GRADE=1g20 check-floorplan check-slvt CHECK_NETLIST=build/1g20/pnr/3_place.def
