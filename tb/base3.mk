# Release 3.0's bench is release 2.0's tb/*.sv with release 2.1's two patches and tb/base3.patch,
# applied to copies in build/bench, so that tb/ keeps testing release 2.0.
BENCH_DIR := build/bench
BENCH_SOURCES := $(wildcard tb/*.sv)
BENCH_PATCHES := eco/tb.patch eco/ring_tb.patch tb/base3.patch
BENCH_FILE := $(BENCH_DIR)/tb/maracas_tb.sv

.PHONY: bench-sources
bench-sources: $(BENCH_DIR)/applied

$(BENCH_DIR)/applied: $(BENCH_SOURCES) $(BENCH_PATCHES)
	rm -rf $(BENCH_DIR)/tb
	mkdir -p $(BENCH_DIR)/tb
	cp $(BENCH_SOURCES) $(BENCH_DIR)/tb/
	for patch in $(BENCH_PATCHES); do \
		patch -s -p1 --batch --forward --no-backup-if-mismatch -d $(BENCH_DIR) < $$patch || exit 1; done
	touch $@

# every run of design.json on rtl/ in both simulators, at the grade's core period (0.833 ns for
# 1g20) or at BENCH_PERIOD_NS
BENCH_PERIOD_NS ?= $(if $(filter 1g20,$(GRADE)),0.833,0.943)
BENCH_RUNS := $(BENCH_DIR)/runs_$(BENCH_PERIOD_NS)
design_at = python3 -c 'import json, sys; design = json.load(open("design.json")); \
	design["clocks"][0]["period_ns"] = design["clocks"][0]["target_ns"] = $(1); json.dump(design, sys.stdout, indent=2)'

.PHONY: bench-both
bench-both: $(BENCH_DIR)/applied
	mkdir -p $(BENCH_RUNS)
	$(call design_at,$(BENCH_PERIOD_NS)) > $(BENCH_RUNS)/design.json
	python3 tests/run_bench.py --design $(BENCH_RUNS)/design.json --four-state "$(BENCH_FOUR_STATE)" \
		--jobs 4 --build $(BENCH_RUNS)

# A gate whose enable lacks one of its access terms (tests/cases/gate_enable_*.patch on a copy of
# rtl/) must fail the bench on its clock gate message in both simulators, and a gate held open must
# fail it on the edges without an access. The held run writes and reads every macro port.
GATE_CASES := $(BUILD)/checks/cases/gate
GATE_CASE_RUN := +test=held +period_ns=0.943 +mismatch_lines=1000
GATE_CASE_SAYS_gate_enable_no_write := --says "clock gate closed: patch RAM write of" --says "came with their clock gate closed"
GATE_CASE_SAYS_gate_enable_no_read := --says "clock gate closed: patch RAM read of" --says "came with their clock gate closed"
GATE_CASE_SAYS_gate_enable_template_read := --says "clock gate closed: template file read of" --says "came with their clock gate closed"
GATE_CASE_SAYS_gate_enable_always := --says "gated macro clock edges came without an access after the first core reset"

# $(1) case name
define gate_case
	rm -rf $(GATE_CASES)/$(1)
	mkdir -p $(GATE_CASES)/$(1)
	cp -r rtl $(GATE_CASES)/$(1)/
	patch -s -p1 --batch --forward -d $(GATE_CASES)/$(1) < tests/cases/$(1).patch
	printf '%s\n' $(addprefix $(GATE_CASES)/$(1)/,$(RTL_FILES)) sim/macros/*.v sim/cells/*.v $(BENCH_FILE) $(GATE_CHECKER) \
		> $(GATE_CASES)/$(1)/files.f
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		$(CASE_BUILD_OPTIONS) -Mdir $(GATE_CASES)/$(1)/obj -o maracas_tb -f $(GATE_CASES)/$(1)/files.f > $(GATE_CASES)/$(1)/build.log 2>&1 \
		|| { tail -20 $(GATE_CASES)/$(1)/build.log; exit 1; }
	$(EXPECT_FAILURE) --exit 0 $(GATE_CASE_SAYS_$(1)) --says "BENCH FAIL" -- \
		$(GATE_CASES)/$(1)/obj/maracas_tb $(GATE_CASE_RUN)
	$(EXPECT_FAILURE) --exit 0 $(GATE_CASE_SAYS_$(1)) --says "BENCH FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(GATE_CASES)/$(1)/files.f --top maracas_tb $(GATE_CASE_RUN)
endef

GATE_CASE_NAMES := gate_enable_no_write gate_enable_no_read gate_enable_template_read gate_enable_always
GATE_CASE_TARGETS := $(addprefix gate-case-,$(GATE_CASE_NAMES))

.PHONY: gate-check-cases $(GATE_CASE_TARGETS)

check-cases: gate-check-cases

gate-check-cases: $(GATE_CASE_TARGETS)

$(GATE_CASE_TARGETS): gate-case-%: $(BENCH_DIR)/applied
	$(call gate_case,$*)
