SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk

SIGNOFF_CONFIG := signoff/maracas.toml
SIGNOFF_CORES := 8

.PHONY: synth equiv floorplan place cts route final bench signoff signoff-early ci

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_RESULT)

floorplan place cts route final:
	@echo "$@: the layout stages are not written yet" >&2
	@exit 1

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff-bench

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

signoff-early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(SYNTH_NETLIST) --out build/signoff-early

ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-ci
	$(MAKE) synth equiv signoff-early
