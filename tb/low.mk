# checks of the low-profile derivative's patch RAM wrapper and bench
LOW_CHECKS := build/checks/low

# The derivative's wrapper and release 3.0's side by side, on the same accesses. Both define
# maracas_patch_ram, so the build takes a copy of release 3.0's under another name.
SPLIT_DIR := $(LOW_CHECKS)/patch_split
SPLIT_BENCH := tb/low/maracas_patch_split_tb.sv
SPLIT_MODELS := rtl/maracas_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.v sim/macros/fakeram_256x128.v \
	sim/macros/fakeram_256x64.v
SPLIT_RUN := +seed=1 +verilator+rand+reset+2

# $(1) folder, $(2) wrapper under test
define split_build
	sed 's/^module maracas_patch_ram (/module maracas_patch_ram_reference (/' rtl/maracas_patch_ram.sv \
		> $(1)/maracas_patch_ram_reference.sv
	grep -q '^module maracas_patch_ram_reference (' $(1)/maracas_patch_ram_reference.sv
	printf '%s\n' $(SPLIT_MODELS) $(1)/maracas_patch_ram_reference.sv $(2) $(SPLIT_BENCH) > $(1)/files.f
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module maracas_patch_split_tb \
		-Mdir $(1)/obj -o split_tb -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1) log, $(2) command
define split_pass
	$(2) > $(1) 2>&1; status=$$?; grep '^SPLIT' $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^SPLIT PASS' $(1) || grep -q 'SPLIT FAIL' $(1); then \
		tail -5 $(1); echo "patch RAM split check failed (exit $$status), see $(1)"; exit 1; fi
endef

.PHONY: check-patch-split
check-patch-split:
	rm -rf $(SPLIT_DIR)
	mkdir -p $(SPLIT_DIR)
	$(call split_build,$(SPLIT_DIR),rtl/maracas_patch_ram_low.sv)
	$(call split_pass,$(SPLIT_DIR)/verilator.log,$(SPLIT_DIR)/obj/split_tb $(SPLIT_RUN))
	$(call split_pass,$(SPLIT_DIR)/four_state.log,$(BENCH_FOUR_STATE) -f $(SPLIT_DIR)/files.f \
		--top maracas_patch_split_tb $(SPLIT_RUN))

# bad splits, each a patch of tests/cases on a copy of the derivative's wrapper
SPLIT_CASE_NAMES := patch_split_halves_swapped patch_split_high_write_off
SPLIT_CASE_TARGETS := $(addprefix split-case-,$(SPLIT_CASE_NAMES))
SPLIT_CASE_SAYS_patch_split_halves_swapped := --says "both halves differ"
SPLIT_CASE_SAYS_patch_split_high_write_off := --says "high half differs"

.PHONY: patch-split-cases $(SPLIT_CASE_TARGETS)
check-cases: patch-split-cases

patch-split-cases: $(SPLIT_CASE_TARGETS)

$(SPLIT_CASE_TARGETS): split-case-%:
	rm -rf $(CASES)/$*
	mkdir -p $(CASES)/$*/rtl
	cp rtl/maracas_patch_ram_low.sv $(CASES)/$*/rtl/
	patch -s -p1 --batch --forward -d $(CASES)/$* < tests/cases/$*.patch
	$(call split_build,$(CASES)/$*,$(CASES)/$*/rtl/maracas_patch_ram_low.sv)
	$(EXPECT_FAILURE) --exit 0 $(SPLIT_CASE_SAYS_$*) --says "SPLIT FAIL" -- $(CASES)/$*/obj/split_tb $(SPLIT_RUN)
	$(EXPECT_FAILURE) --exit 0 $(SPLIT_CASE_SAYS_$*) --says "SPLIT FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(CASES)/$*/files.f --top maracas_patch_split_tb $(SPLIT_RUN)

# Release 3.0's bench with tb/low.patch after its own patches, in a copy of its own, so that the
# clock gate check also binds to the 256x64 macros and counts their 16 clock pins.
LOW_BENCH_DIR := build/low/bench
LOW_BENCH_PATCHES := $(BENCH_PATCHES) tb/low.patch

.PHONY: low-bench-sources
low-bench-sources: $(LOW_BENCH_DIR)/applied

$(LOW_BENCH_DIR)/applied: $(BENCH_SOURCES) $(LOW_BENCH_PATCHES)
	rm -rf $(LOW_BENCH_DIR)/tb
	mkdir -p $(LOW_BENCH_DIR)/tb
	cp $(BENCH_SOURCES) $(LOW_BENCH_DIR)/tb/
	for patch in $(LOW_BENCH_PATCHES); do \
		patch -s -p1 --batch --forward --no-backup-if-mismatch -d $(LOW_BENCH_DIR) < $$patch || exit 1; done
	touch $@

# Every bench run of design_low.json with the offset and clock gate checkers, in both simulators,
# as check-offset runs release 3.0's. The pin count's file must come ahead of maracas_tb.sv.
LOW_OFFSET_BUILD := $(LOW_CHECKS)/offset
LOW_GATE_SUMMARY := ^GATE accesses .* on 20 clock pins, gated edges
low_with_checker = python3 -c 'import json, sys; design = json.load(open("design_low.json")); \
	files = [name.replace("$(BENCH_DIR)/", "$(LOW_BENCH_DIR)/") for name in design["bench"]["files"]]; \
	design["bench"]["files"] = ["$(LOW_BENCH_DIR)/tb/maracas_gate_pins_low.sv"] + files \
		+ ["$(OFFSET_CHECKER)", "$(LOW_BENCH_DIR)/tb/maracas_gate_check.sv"]; \
	json.dump(design, sys.stdout, indent=2)'

.PHONY: check-offset-low
check-offset-low: $(LOW_BENCH_DIR)/applied
	mkdir -p $(LOW_OFFSET_BUILD)
	rm -f $(LOW_OFFSET_BUILD)/*.log
	$(low_with_checker) > $(LOW_OFFSET_BUILD)/design.json
	grep -q '"$(LOW_BENCH_DIR)/tb/maracas_tb.sv"' $(LOW_OFFSET_BUILD)/design.json
	python3 tests/run_bench.py --design $(LOW_OFFSET_BUILD)/design.json --four-state "$(BENCH_FOUR_STATE)" \
		--jobs $(CHECK_THREADS) --build $(LOW_OFFSET_BUILD)
	@runs=$$(python3 -c 'import json; print(2 * len(json.load(open("design_low.json"))["bench"]["plusargs"]))'); \
	found=$$(grep -l "$(LOW_GATE_SUMMARY)" $(LOW_OFFSET_BUILD)/*_test-*.log | wc -l); \
	echo "clock gate summary over 20 pins in $$found of $$runs run logs"; test "$$found" -eq "$$runs"

# The bench's held, registers and workload runs on a netlist of the derivative, at the grade's core
# clock, as gate-bench runs them: make gate-bench-low NETLIST=build/low/syn/maracas.v, and with
# GRADE=1g20 for that grade's netlists. The netlist's folder takes the build and the report.
LOW_GATE_TESTS ?= held,registers,workload
LOW_BENCH_FILE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_low.json"))["bench"]["files"]))')
LOW_GATE_OUT = $(dir $(NETLIST))gate_bench

.PHONY: gate-bench-low
gate-bench-low: $(BENCH_DIR)/applied
	python3 scripts/gate_bench.py $(or $(NETLIST),$(error gate-bench-low needs NETLIST, a netlist of the derivative)) \
		--bench $(LOW_BENCH_FILE) --design design_low.json --tests $(LOW_GATE_TESTS) --period $(GATE_PERIOD) \
		--jobs $(GATE_JOBS) --build $(LOW_GATE_OUT) --report $(LOW_GATE_OUT).txt
