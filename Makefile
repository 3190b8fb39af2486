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

# Outline: base (release 3.0's die, the default), compact (release 4.0's) or low (release 5.0's
# low-profile derivative). The base and compact outlines of a grade share its synthesized netlist;
# the low outline has its own, since its patch RAM wrapper holds each bank in two 256x64 macros
# (design_low.json names rtl/maracas_patch_ram_low.sv in place of rtl/maracas_patch_ram.sv). Each
# outline lays its netlist out in folders of its own, and the flow's settings take the outline from
# MARACAS_OUTLINE.
OUTLINE ?= base
OUTLINES := base compact low
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error unknown OUTLINE '$(OUTLINE)', expected one of $(OUTLINES))
endif
export MARACAS_OUTLINE := $(OUTLINE)
DESIGN_JSON := design.json
SYNTH_BUILD := $(GRADE_BUILD)
PATCH_RAM_CELL := fakeram_256x128
ifeq ($(OUTLINE),base)
BUILD := $(GRADE_BUILD)
SIGNOFF_NAME := $(GRADE_NAME)-base3
LAYOUT_SUFFIX := $(GRADE_SUFFIX)
RELEASE_NAME := 3_1
else
BUILD := $(GRADE_BUILD)/$(OUTLINE)
SIGNOFF_NAME := $(GRADE_NAME)-$(OUTLINE)
LAYOUT_SUFFIX := $(GRADE_SUFFIX)_$(OUTLINE)
GRADE_SETTINGS += flow/outline_$(OUTLINE).tcl
ifeq ($(OUTLINE),compact)
RELEASE_NAME := 4_1
else
RELEASE_NAME := 5_1
DESIGN_JSON := design_low.json
SYNTH_BUILD := $(BUILD)
PATCH_RAM_CELL := fakeram_256x64
endif
endif

# every layout ends with a scripted change on its routed database
PNR_ECO := 6_eco

include tools/tools.mk
include tools/pnr.mk
include tools/views.mk
include tb/base3.mk
include scripts/checks.mk
include tb/ring.mk
include tb/low.mk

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

# CI: the function checks (bench, mutants and coverage), the ring-level testbenches, each grade
# through placement with its checks, equivalence of its synthesized and placed netlists and its early
# sign-off run, the compact and low-profile outlines' 1.06 GHz grades through placement with their
# checks, the equivalence of their placed netlists (and of the low-profile outline's own synthesized
# netlist) and their early sign-off runs, and the project's checks on their bad inputs. The parts run
# side by side as their inputs allow, each with its log in build/ci, and their threads add up to
# about the machine's 15 cores.
# CI_CORES=N scales the threads and the number of parts at a time down to a share of N cores.
CI_CORES ?= 15
ci_share = $(shell echo $$(( $(1) * $(CI_CORES) / 15 > 1 ? $(1) * $(CI_CORES) / 15 : 1 )))
CI_PARTS = $(call ci_share,9)
CI_FUNCTION_CORES = $(call ci_share,4)
CI_EARLY_CORES = $(call ci_share,3)
CI_CASE_JOBS = $(call ci_share,6)
CI_CHECK_THREADS = $(call ci_share,2)
CI_EQUIV_THREADS = $(call ci_share,2)
# A make inside a part gets its own -j, since without one it would take the parts' job slots and
# run its goals out of order. Synthesis and the layout keep their 8 threads, at which they repeat
# the release builds exactly, so the grades' flows run one after the other.
CI_FLOW := $(MAKE) -j 1 CHECK_THREADS=$(CI_CHECK_THREADS)
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# $(1) part, $(2) command. When the part fails, the lines before each of its make errors and the end
# of its log are shown, since a make that keeps going can leave the failure far from the end.
define ci_part
@start=$$(date +%s); \
{ $(2); } > build/ci/$(1).log 2>&1; status=$$?; \
echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" >> build/ci/times.txt; \
if [ $$status -ne 0 ]; then grep -B 20 '^make.*\*\*\*' build/ci/$(1).log; echo "..."; tail -40 build/ci/$(1).log; \
	echo "$(1) failed, see build/ci/$(1).log"; fi; \
exit $$status
endef

.PHONY: ci-function ci-ring ci-offset ci-1g06 ci-equiv-1g06 ci-early-1g06 ci-cases ci-compact ci-early-compact
.PHONY: ci-1g20 ci-equiv-1g20 ci-early-1g20 ci-low ci-early-low
.PHONY: ci-equiv-place-1g06 ci-equiv-place-1g20 ci-equiv-place-compact ci-equiv-low ci-equiv-place-low

ci: $(BENCH_DIR)/applied
	mkdir -p build/ci
	rm -f build/ci/times.txt
	$(MAKE) --no-print-directory -k -j $(CI_PARTS) --output-sync=target ci-cases ci-function ci-early-1g06 \
		ci-compact ci-early-compact ci-low ci-early-low ci-1g20 ci-early-1g20 ci-offset ci-ring ci-equiv-1g06 \
		ci-equiv-1g20 ci-equiv-place-1g06 ci-equiv-place-1g20 ci-equiv-place-compact ci-equiv-low \
		ci-equiv-place-low; \
	status=$$?; cat build/ci/times.txt; exit $$status

ci-function:
	$(call ci_part,function,signoff run signoff/maracas-base3.toml -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) \
		--out build/ci/function)

ci-ring:
	$(call ci_part,ring,$(MAKE) -j 1 check-ring RING_BUILD_THREADS=$(CI_CHECK_THREADS))

ci-offset:
	$(call ci_part,offset,$(MAKE) -j 1 GRADE=1g06 check-xcheck check-offset CHECK_THREADS=$(CI_CHECK_THREADS))

ci-1g06:
	$(call ci_part,1g06,$(CI_FLOW) GRADE=1g06 synth pnr-place pnr-check check-floorplan)

ci-equiv-1g06: ci-1g06
	$(call ci_part,equiv-1g06,$(CI_FLOW) GRADE=1g06 equiv EQUIV_THREADS=$(CI_EQUIV_THREADS))

ci-equiv-place-1g06: ci-equiv-1g06
	$(call ci_part,equiv-place-1g06,$(CI_FLOW) GRADE=1g06 equiv-place EQUIV_THREADS=$(CI_EQUIV_THREADS))

ci-early-1g06: ci-1g06
	$(call ci_part,early-1g06,signoff run signoff/maracas-base3.toml -j $(CI_EARLY_CORES) \
		--early build/pnr/3_place.def --out build/ci/early)

# The bad inputs need only the 1.06 GHz grade's netlist and placed layout. They wait for that
# layout's equivalence part, because both check the layout stages' checksums, which two makes at
# once could rewrite under each other.
ci-cases: ci-equiv-place-1g06
	$(call ci_part,cases,$(MAKE) -k -j $(CI_CASE_JOBS) GRADE=1g06 check-cases CHECK_THREADS=1)

ci-compact: ci-1g20
	$(call ci_part,compact,$(CI_FLOW) GRADE=1g06 OUTLINE=compact pnr-place pnr-check check-floorplan)

ci-equiv-place-compact: ci-compact ci-equiv-1g06
	$(call ci_part,equiv-place-compact,$(CI_FLOW) GRADE=1g06 OUTLINE=compact equiv-place EQUIV_THREADS=$(CI_EQUIV_THREADS))

ci-early-compact: ci-compact
	$(call ci_part,early-compact,signoff run signoff/maracas-compact.toml -j $(CI_EARLY_CORES) \
		--early build/compact/pnr/3_place.def --out build/ci/early_compact)

ci-low: ci-compact
	$(call ci_part,low,$(CI_FLOW) GRADE=1g06 OUTLINE=low synth pnr-place pnr-check check-floorplan)

ci-equiv-low: ci-low
	$(call ci_part,equiv-low,$(CI_FLOW) GRADE=1g06 OUTLINE=low equiv EQUIV_THREADS=$(CI_EQUIV_THREADS))

ci-equiv-place-low: ci-equiv-low
	$(call ci_part,equiv-place-low,$(CI_FLOW) GRADE=1g06 OUTLINE=low equiv-place EQUIV_THREADS=$(CI_EQUIV_THREADS))

ci-early-low: ci-low
	$(call ci_part,early-low,signoff run signoff/maracas-low.toml -j $(CI_EARLY_CORES) \
		--early build/low/pnr/3_place.def --out build/ci/early_low)

ci-1g20: ci-1g06
	$(call ci_part,1g20,$(CI_FLOW) GRADE=1g20 synth pnr-place pnr-check check-floorplan check-slvt \
		CHECK_NETLIST=build/1g20/pnr/3_place.def)

ci-equiv-1g20: ci-1g20
	$(call ci_part,equiv-1g20,$(CI_FLOW) GRADE=1g20 equiv EQUIV_THREADS=$(CI_EQUIV_THREADS))

ci-equiv-place-1g20: ci-equiv-1g20
	$(call ci_part,equiv-place-1g20,$(CI_FLOW) GRADE=1g20 equiv-place EQUIV_THREADS=$(CI_EQUIV_THREADS))

ci-early-1g20: ci-1g20
	$(call ci_part,early-1g20,signoff run signoff/maracas-1g20-base3.toml -j $(CI_EARLY_CORES) \
		--early build/1g20/pnr/3_place.def --out build/ci/early_1g20)
