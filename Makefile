SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := final

include tools/tools.mk
include tools/pnr.mk
include tools/views.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/maracas.toml
SIGNOFF_CORES := 8
SIGNOFF_OUT := build/signoff/maracas

.PHONY: synth equiv floorplan place cts route final bench signoff signoff-early signoff-checks release ci

# flow
synth: $(SYNTH_NETLIST)

floorplan: pnr-floorplan

place: pnr-place

cts: pnr-cts

route: pnr-route

final: pnr views

equiv: $(EQUIV_RESULT)

# sign-off command, whole, then the project's own checks on the routed design
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff-bench

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)
	$(MAKE) signoff-checks

# the stage table, the clone report and the drop map take the sign-off run's results; RUN names the
# run in the generated reports
RUN ?= local
signoff-checks: final bench-local
	$(MAKE) -k check-xcheck check-latency check-ir check-slvt check-floorplan check-scan check-timing clone-report check-offset check-model check-lef drop-map \
		CHECK_NETLIST=build/pnr/final.v CHECK_PLACED_DEF=build/pnr/final.def \
		CHECK_SCAN_NETLIST=build/pnr/final.def CHECK_TIMING_DEF=build/pnr/final.def \
		CHECK_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json CHECK_TIMING_SIGNOFF=$(SIGNOFF_OUT) \
		CHECK_CLONE_RUN=$(RUN) CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics \
		DROP_MAP_IR=$(SIGNOFF_OUT)/ir DROP_MAP_RUN=$(RUN)

# the release bars, after make signoff on the same checkout
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release

signoff-early: pnr-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/pnr/3_place.def --out build/signoff-early

# CI: function checks, the flow through global placement with its checks, equivalence of the
# synthesized netlist, the early sign-off run, and the project's checks on their bad inputs
ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/ci/function
	$(MAKE) synth equiv pnr-place pnr-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/pnr/3_place.def --out build/ci/early
	$(MAKE) check-floorplan check-xcheck check-offset check-cases
