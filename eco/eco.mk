# A metal revision of the current base: the RTL change is a patch (eco/rtl.patch, with
# eco/tb.patch if the bench changes) applied to copies in the build folder, so that rtl/ and the
# bench keep building the base, and the spare mappings are eco/spares_GRADE.tsv. This is metal
# revision 1 of base-layer revision 2 (release 2.1); release 1.3's patches and mappings, on base 1,
# are in its commit (tag v1.3).

ECO_REVISION := eco1
ECO_SOURCES := build/$(ECO_REVISION)/src
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_BENCH := $(ECO_SOURCES)/tb/maracas_tb.sv
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(RTL_FILES) tb/maracas_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

eco/rtl.patch:
	@echo "no metal revision of this base is defined: eco/rtl.patch is missing"; exit 1

# sign-off of the grade's revision, whole, then the project's checks on the revised layout
ECO_SIGNOFF_NAME := $(SIGNOFF_NAME)-$(ECO_REVISION)
ECO_SIGNOFF_CONFIG := signoff/$(ECO_SIGNOFF_NAME).toml
ECO_SIGNOFF_OUT := build/signoff/$(ECO_SIGNOFF_NAME)
ECO_CHECKS := $(BUILD)/$(ECO_REVISION)/checks

.PHONY: eco-signoff eco-signoff-checks eco-release
eco-signoff: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) eco-signoff-checks

# The revised layout keeps release 2.0's scan chains but for the flop that the revision stitches
# into chain 0 (the layout stage writes the revised chain list); the spares that the revision uses
# are held off the floorplan check's tie and open rules, and their list goes to runs/ beside 2.0's.
eco-signoff-checks: eco eco-masks eco-chains $(VIEWS_DIR)/$(TOP).lef
	$(MAKE) -k check-ir check-slvt check-floorplan check-scan check-timing check-model check-lef interface-slack spare-list \
		CHECK_REPORTS=$(ECO_CHECKS) CHECK_NETLIST=$(ECO_PNR_DIR)/final.v CHECK_PLACED_DEF=$(ECO_PNR_DIR)/final.def \
		CHECK_SCAN_NETLIST=$(ECO_PNR_DIR)/final.def CHECK_SCAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.tsv \
		CHECK_TIMING_DEF=$(ECO_PNR_DIR)/final.def \
		CHECK_ROUTED_DEF=$(ECO_PNR_DIR)/final.def CHECK_VIEWS_DIR=$(ECO_DIR)/views CHECK_SPARES_USED=$(ECO_MAPPING) \
		CHECK_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json CHECK_TIMING_SIGNOFF=$(ECO_SIGNOFF_OUT) \
		CHECK_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics SPARE_DEF=$(ECO_PNR_DIR)/final.def \
		SPARE_LIST=runs/spares$(GRADE_SUFFIX)_$(ECO_REVISION).txt
	python3 scripts/eco_changes.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def --out $(ECO_DIR)/changes.tsv
	python3 scripts/gds_digest.py $(ECO_PNR_DIR)/final.gds --report $(ECO_CHECKS)/gds_digest.txt
	diff $(VIEWS_DIR)/maracas.lef $(ECO_DIR)/views/maracas.lef > $(ECO_CHECKS)/abstract_diff.txt \
		&& echo "abstract equal to release 2.0's" | tee -a $(ECO_CHECKS)/abstract_diff.txt
	$(MAKE) eco-paths

# the revised chain list: the base layout's chains with the spare flops that the mapping stitches in
ECO_CHAIN_LIST = $(BUILD)/$(ECO_REVISION)/pnr/scan_chains.tsv

.PHONY: eco-chains eco-chains-case
eco-chains: $(PNR_DIR)/scan_chains.tsv
	mkdir -p $(dir $(ECO_CHAIN_LIST))
	python3 scripts/eco_chains.py $(PNR_DIR)/scan_chains.tsv eco/spares_$(GRADE).tsv --out $(ECO_CHAIN_LIST)

# a mapping that stitches a spare flop ahead of a flop that no chain holds
check-cases: eco-chains-case

eco-chains-case:
	mkdir -p $(CASES)/eco_chains
	$(EXPECT_FAILURE) --exit 2 --says "ring.status_nowhere, which the mapping puts after spare_ring_sdfh_0, is on no chain" -- \
		python3 scripts/eco_chains.py tests/cases/eco_chains_base.tsv tests/cases/eco_chain_unknown.tsv \
		--out $(CASES)/eco_chains/scan_chains.tsv

# setup at SS and hold at FF of every path through the pins that the revision connects, on the
# revised layout and its sign-off parasitics
eco_paths_session = ECO_DEF=$(ECO_PNR_DIR)/final.def ECO_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(1).spef \
	ECO_SDC=constraints/maracas.sdc ECO_CORNER=$(1) ECO_DELAY=$(2) ECO_MAPPING=$(ECO_MAPPING) \
	ECO_OUT=$(ECO_CHECKS)/paths/$(1).tsv openroad -exit -no_init -threads 1 scripts/eco_paths.tcl \
	> $(ECO_CHECKS)/paths/$(1).log 2>&1 || { tail -5 $(ECO_CHECKS)/paths/$(1).log; exit 1; }

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_CHECKS)/paths
	$(call eco_paths_session,SS,max)
	$(call eco_paths_session,FF,min)
	cat $(ECO_CHECKS)/paths/SS.tsv $(ECO_CHECKS)/paths/FF.tsv

eco-release:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release-$(ECO_SIGNOFF_NAME)

# the revised bench on the revised RTL, every run of eco/design.json in both simulators, at the
# grade's core period (0.833 ns for 1g20) or at ECO_BENCH_PERIOD_NS
ECO_BENCH_BUILD := $(BUILD)/$(ECO_REVISION)/bench
ECO_BENCH_PERIOD_NS ?= $(if $(filter 1g20,$(GRADE)),0.833,0.943)
eco_design_at = python3 -c 'import json, sys; design = json.load(open("eco/design.json")); \
	design["clocks"][0]["period_ns"] = design["clocks"][0]["target_ns"] = $(1); json.dump(design, sys.stdout, indent=2)'

.PHONY: eco-bench eco-bench-case
eco-bench: $(ECO_SOURCES)/applied
	mkdir -p $(ECO_BENCH_BUILD)
	$(call eco_design_at,$(ECO_BENCH_PERIOD_NS)) > $(ECO_BENCH_BUILD)/design.json
	python3 tests/run_bench.py --design $(ECO_BENCH_BUILD)/design.json --four-state "$(BENCH_FOUR_STATE)" \
		--jobs 4 --build $(ECO_BENCH_BUILD)

# The revised bench on release 2.0's RTL, which reads ERROR bit 7 as 0 and the old ID, in both
# simulators: the reset-flag run must fail in every case, and the registers run on its tightened
# ERROR reads.
ECO_BENCH_CASE := $(CASES)/eco_bench
ECO_BENCH_CASE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])')
ECO_FLAG_RUN := +test=reset_flag +period_ns=$(ECO_BENCH_CASE_PERIOD) +mismatch_lines=1000
ECO_REGISTERS_RUN := +test=registers +verilator+rand+reset+2 +verilator+seed+11 +period_ns=$(ECO_BENCH_CASE_PERIOD) \
	+mismatch_lines=1000
ECO_FLAG_SAYS := --says "ID: register 0 read 4d410200" \
	--says "ERROR after power-up, core still in reset: ERROR read 00000000, expected causes 00 under mask 7f and bit 7 1" \
	--says "phase 0, 1.0 ns, ERROR read every 9 ring cycles: bit 7 read 1 in none of the 3 ERROR reads after rst_n fell" \
	--says "phase 3, 8.5 ns, ERROR read every 10 ring cycles: bit 7 read 1 in none of the 3 ERROR reads after rst_n fell" \
	--says "phase 2, 6.0 ns, ERROR and STATUS read in turn: bit 7 read 1 in none of the 5 ERROR reads after rst_n fell" \
	--says "phase 0, 1.0 ns, bit 7 cleared in ring cycle 3: a clear served" \
	--says "phase 1, 6.0 ns, bit 7 cleared in ring cycle 5: a clear served" \
	--says "core resets of 4 cycles, 8 cycles apart: bit 7 read 0 after a clear served in the report" \
	--says "core resets of 4 cycles, 24 cycles apart: bit 7 read 0 after a clear served in the report" \
	--says "3 ring cycles after bit 7 was cleared for an earlier one: bit 7 read 1 in none of the 6 ERROR reads" \
	--says "ERROR read 00000058 after clearing cause bit 1 in the report, expected 000000d8" \
	--says "alone at phase 2, 1.7 ns: 2 ERROR reads wrong, the first 00000000; before the ring reset 00000080" \
	--says "core reset of 4 cycles 37.0 ns after a ring reset of 4 cycles falls: 5 ERROR reads from 9.0 ring cycles after ring_rst_n rose were not 00000080" \
	--says "core reset of 60 cycles -15.0 ns after a ring reset of 4 cycles falls: 5 ERROR reads from 9.0 ring cycles after ring_rst_n rose were not 00000080"
ECO_REGISTERS_SAYS := --says "ID after a write: register 0 read 4d410200" \
	--says "ERROR with every cause: ERROR read 0000007f, expected causes 7f under mask 7f and bit 7 1" \
	--says "ERROR after clearing the rest: ERROR read 00000000, expected causes 00 under mask 7f and bit 7 1"

check-cases: eco-bench-case

eco-bench-case:
	rm -rf $(ECO_BENCH_CASE)
	mkdir -p $(ECO_BENCH_CASE)/src
	cp -r rtl tb $(ECO_BENCH_CASE)/src/
	patch -s -p1 --batch --forward -d $(ECO_BENCH_CASE)/src < eco/tb.patch
	printf '%s\n' $(addprefix $(ECO_BENCH_CASE)/src/,$(RTL_FILES) tb/maracas_tb.sv) sim/macros/*.v sim/cells/*.v \
		> $(ECO_BENCH_CASE)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		-Mdir $(ECO_BENCH_CASE)/obj -o maracas_tb -f $(ECO_BENCH_CASE)/files.f > $(ECO_BENCH_CASE)/build.log 2>&1 \
		|| { tail -20 $(ECO_BENCH_CASE)/build.log; exit 1; }
	$(EXPECT_FAILURE) --exit 0 $(ECO_FLAG_SAYS) --says "BENCH FAIL" -- $(ECO_BENCH_CASE)/obj/maracas_tb $(ECO_FLAG_RUN)
	$(EXPECT_FAILURE) --exit 0 $(ECO_FLAG_SAYS) --says "BENCH FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(ECO_BENCH_CASE)/files.f --top maracas_tb $(ECO_FLAG_RUN)
	$(EXPECT_FAILURE) --exit 0 $(ECO_REGISTERS_SAYS) --says "BENCH FAIL" -- $(ECO_BENCH_CASE)/obj/maracas_tb $(ECO_REGISTERS_RUN)
	$(EXPECT_FAILURE) --exit 0 $(ECO_REGISTERS_SAYS) --says "BENCH FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(ECO_BENCH_CASE)/files.f --top maracas_tb $(ECO_REGISTERS_RUN)

# The ring-level bench with the checks of ERROR bit 7 (eco/ring_tb.patch, applied to copies of
# the bench and of its synchronizer model) on the revised ring module, with each synchronizer
# model of make check-ring and two more in which only the report's or only the toggle's
# synchronizer takes three cycles, so that the two resolve a cycle apart.
ECO_RING_BUILD := build/$(ECO_REVISION)/ring
ECO_RING_MODELS := two three near report_late toggle_late
RING_LATE_report_late := +late_share=100 +late_window=100 +late_only=reset_report_sync
RING_LATE_toggle_late := +late_share=100 +late_window=100 +late_only=toggle_sync

# $(1) folder for the patched bench, $(2) ring module
eco_ring_sources = rm -rf $(1) && mkdir -p $(1)/tb && cp $(RING_BENCH) $(RING_SLOW_SYNC) $(1)/tb/ && \
	patch -s -p1 --batch --forward -d $(1) < eco/ring_tb.patch && \
	$(call ring_verilate,$(1)/two,$(2) rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(1)/$(RING_BENCH)) && \
	$(call ring_verilate,$(1)/slow,-DRING_SLOW_SYNC $(2) rtl/maracas_reset_sync.sv $(1)/$(RING_SLOW_SYNC) $(1)/$(RING_BENCH))

# $(1) model, $(2) core period in ps; the shell variable failed collects the verdict
eco_ring_sweep = log=$(ECO_RING_BUILD)/$(1)-$(2).run.log; \
	$(ECO_RING_BUILD)/$(if $(filter two,$(1)),two,slow)/maracas_ring_tb +clock_ps=$(2) +seed=$(RING_SEED) \
		+events=$(RING_EVENTS) $(RING_LATE_$(1)) > $$log 2>&1; \
	status=$$?; \
	{ echo "$(1) $(2) ps: exit $$status"; grep "^RING \|^MISMATCH" $$log; } >> $(ECO_RING_BUILD)/sweeps.txt; \
	if [ $$status -ne 0 ] || ! grep -q "^RING PASS" $$log; then failed=1; echo "ring sweep $(1) at $(2) ps failed, see $$log"; fi;

.PHONY: eco-check-ring eco-check-ring-case
eco-check-ring: $(ECO_SOURCES)/applied eco/ring_tb.patch
	$(call eco_ring_sources,$(ECO_RING_BUILD),$(ECO_SOURCES)/rtl/maracas_ring.sv)
	rm -f $(ECO_RING_BUILD)/sweeps.txt
	@failed=0; \
	$(foreach model,$(ECO_RING_MODELS),$(foreach period,$(RING_PERIODS),$(call eco_ring_sweep,$(model),$(period)))) \
	grep "^RING WORST\|^RING SHORTEST\|^RING LONGEST\|^RING FLAG\|^[a-z_]* [0-9]* ps" $(ECO_RING_BUILD)/sweeps.txt; \
	exit $$failed

# release 2.0's ring module, which reads ERROR bit 7 as 0, must fail the flag's checks, the check
# beside bits 1:0 among them, with the two-cycle model and with the report's synchronizer a cycle late
ECO_RING_CASE := $(CASES)/eco_ring

check-cases: eco-check-ring-case

eco-check-ring-case:
	$(call eco_ring_sources,$(ECO_RING_CASE),rtl/maracas_ring.sv)
	$(EXPECT_FAILURE) --says "RING MISMATCHES flag late" --says "RING MISMATCHES flag bound" \
		--says "after STATUS showed the report of core reset" --says "RING MISMATCHES flag beside bit 1" -- \
		$(ECO_RING_CASE)/two/maracas_ring_tb +clock_ps=943 +seed=$(RING_SEED) +events=$(RING_EVENTS)
	$(EXPECT_FAILURE) --says "RING MISMATCHES flag late" --says "RING MISMATCHES flag bound" \
		--says "after STATUS showed the report of core reset" --says "RING MISMATCHES flag beside bit 1" -- \
		$(ECO_RING_CASE)/slow/maracas_ring_tb +clock_ps=943 +seed=$(RING_SEED) +events=$(RING_EVENTS) $(RING_LATE_report_late)

# Hand mutants of the flag (tests/cases/ring_flag_mutant_N.patch on the revised ring module) that
# change bit 7 for one ring cycle, next to a read of bit 1: the second ring of the bench must catch
# each one. Mutant 2 shows only when the report's synchronizer resolves a cycle after the toggle's.
ECO_RING_MUTANTS := $(CASES)/eco_ring_mutants
ECO_RING_MUTANT_BENCH = $(ECO_RING_MUTANTS)/$(RING_BENCH)
eco_ring_mutant_files_two = $(1) rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(ECO_RING_MUTANT_BENCH)
eco_ring_mutant_files_slow = -DRING_SLOW_SYNC $(1) rtl/maracas_reset_sync.sv $(ECO_RING_MUTANTS)/$(RING_SLOW_SYNC) \
	$(ECO_RING_MUTANT_BENCH)
ECO_MUTANT_BESIDE := --says "RING MISMATCHES flag beside bit 1" --says "in the ring cycle in which STATUS reads"

# $(1) mutant, $(2) synchronizer model, $(3) messages that the run must print
define eco_ring_mutant
	mkdir -p $(ECO_RING_MUTANTS)/$(1)/rtl
	cp $(ECO_SOURCES)/rtl/maracas_ring.sv $(ECO_RING_MUTANTS)/$(1)/rtl/
	patch -s -p1 --batch --forward -d $(ECO_RING_MUTANTS)/$(1) < tests/cases/ring_flag_mutant_$(1).patch
	$(call ring_verilate,$(ECO_RING_MUTANTS)/$(1)/obj,$(call eco_ring_mutant_files_$(if $(filter two,$(2)),two,slow),$(ECO_RING_MUTANTS)/$(1)/rtl/maracas_ring.sv))
	$(EXPECT_FAILURE) $(3) --says "RING FAIL" -- $(ECO_RING_MUTANTS)/$(1)/obj/maracas_ring_tb +clock_ps=943 \
		+seed=$(RING_SEED) +events=$(RING_EVENTS) $(RING_LATE_$(2))
endef

.PHONY: eco-ring-mutant-cases

check-cases: eco-ring-mutant-cases

eco-ring-mutant-cases: $(ECO_SOURCES)/applied eco/ring_tb.patch
	rm -rf $(ECO_RING_MUTANTS)
	mkdir -p $(ECO_RING_MUTANTS)/tb
	cp $(RING_BENCH) $(RING_SLOW_SYNC) $(ECO_RING_MUTANTS)/tb/
	patch -s -p1 --batch --forward -d $(ECO_RING_MUTANTS) < eco/ring_tb.patch
	$(call eco_ring_mutant,1,two,$(ECO_MUTANT_BESIDE))
	$(call eco_ring_mutant,2,report_late,$(ECO_MUTANT_BESIDE))
	$(call eco_ring_mutant,3,two,$(ECO_MUTANT_BESIDE) --says "bit 0 for core reset")
	$(call eco_ring_mutant,4,two,--says "RING MISMATCHES flag after a clear" --says "after a clear served at")

# the revision's function checks in CI, on four cores beside the flow: the revised bench with
# coverage and mutants, then the ring-level bench of ERROR bit 7
ECO_CI_CORES := 4

.PHONY: eco-ci
eco-ci: $(ECO_SOURCES)/applied
	signoff run signoff/maracas-eco1.toml -j $(ECO_CI_CORES) --only design,bench,mutants,coverage --out build/ci/eco_function
	$(MAKE) eco-check-ring
