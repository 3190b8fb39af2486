# Metal revision 1: the RTL and bench changes are patches applied to copies in the build folder,
# so that rtl/ and the bench keep building release 1.2

ECO_REVISION := eco1
ECO_SOURCES := build/$(ECO_REVISION)/src
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_BENCH := $(ECO_SOURCES)/tb/maracas_tb.sv

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(RTL_FILES) tb/maracas_tb.sv eco/rtl.patch eco/tb.patch
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < eco/tb.patch
	touch $@

# the revised bench on release 1.2's RTL, which has no HELD and the old ID, must fail its held run
ECO_CASE := $(CASES)/held_release
ECO_CASE_RUN := +test=held +period_ns=$(OFFSET_PERIOD)
ECO_CASE_SAYS := --says "ID: register 0 read 4d410100" --says "HOLD set with a block in flight: bit 3 wrong in" \
	--says "HOLD set when idle: bit 3 wrong in" --says "core reset: bit 3 wrong in" --says "BENCH FAIL"

.PHONY: eco-held-case
check-cases: eco-held-case

eco-held-case:
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE)/src
	cp -r rtl tb $(ECO_CASE)/src/
	patch -s -p1 --batch --forward -d $(ECO_CASE)/src < eco/tb.patch
	printf '%s\n' $(addprefix $(ECO_CASE)/src/,$(RTL_FILES) tb/maracas_tb.sv) sim/macros/*.v sim/cells/*.v \
		> $(ECO_CASE)/files.f
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		-Mdir $(ECO_CASE)/obj -o maracas_tb -f $(ECO_CASE)/files.f > $(ECO_CASE)/build.log 2>&1 \
		|| { tail -20 $(ECO_CASE)/build.log; exit 1; }
	$(EXPECT_FAILURE) --exit 0 $(ECO_CASE_SAYS) -- $(ECO_CASE)/obj/maracas_tb $(ECO_CASE_RUN)
	$(EXPECT_FAILURE) --exit 0 $(ECO_CASE_SAYS) -- $(BENCH_FOUR_STATE) -f $(ECO_CASE)/files.f --top maracas_tb $(ECO_CASE_RUN)

# the held run's core reset rules with resets of four and nine core cycles, shorter than STATUS
# must show; the specification keeps these as a known fault of metal revision 1, so the run is in
# neither the run list, check-cases nor CI, and the target fails for as long as the fault stands
ECO_SHORT_RESET := $(BUILD)/$(ECO_REVISION)/short_reset
ECO_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])')
ECO_SHORT_RESET_RUN := +test=held_short_reset +period_ns=$(ECO_BENCH_PERIOD)

.PHONY: eco-short-reset
eco-short-reset: $(ECO_SOURCES)/applied
	rm -rf $(ECO_SHORT_RESET)
	mkdir -p $(ECO_SHORT_RESET)
	printf '%s\n' $(ECO_RTL_FILES) sim/macros/*.v sim/cells/*.v $(ECO_BENCH) > $(ECO_SHORT_RESET)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		-Mdir $(ECO_SHORT_RESET)/obj -o maracas_tb -f $(ECO_SHORT_RESET)/files.f > $(ECO_SHORT_RESET)/build.log 2>&1 \
		|| { tail -20 $(ECO_SHORT_RESET)/build.log; exit 1; }
	timeout 300 $(ECO_SHORT_RESET)/obj/maracas_tb $(ECO_SHORT_RESET_RUN) > $(ECO_SHORT_RESET)/run.log 2>&1; \
		status=$$?; grep -E 'mismatch|core reset of|BENCH' $(ECO_SHORT_RESET)/run.log; \
		last=$$(grep -v '^- ' $(ECO_SHORT_RESET)/run.log | grep . | tail -1); \
		echo "held_short_reset: exit $$status, last line '$$last', log $(ECO_SHORT_RESET)/run.log"; \
		test $$status -eq 0 && test "$$last" = "BENCH PASS"

# the revised bench's held and registers runs on a routed netlist, in Verilator with the kit's
# cell models and the macro models; the netlist's own folder takes the build and the report
ECO_GATE_NETLIST ?= $(PNR_DIR)/final.v
ECO_GATE_PERIOD := $(if $(filter 1g20,$(GRADE)),0.833,0.943)
ECO_GATE_TESTS ?= held,registers
ECO_GATE_JOBS := 4
ECO_GATE_OUT = $(dir $(ECO_GATE_NETLIST))gate_bench

.PHONY: eco-gate-bench eco-gate-case
eco-gate-bench: $(ECO_SOURCES)/applied
	python3 scripts/gate_bench.py $(ECO_GATE_NETLIST) --bench $(ECO_BENCH) --design eco/design.json \
		--tests $(ECO_GATE_TESTS) --period $(ECO_GATE_PERIOD) --jobs $(ECO_GATE_JOBS) \
		--build $(ECO_GATE_OUT) --report $(ECO_GATE_OUT).txt

# a netlist that is not there stops the run before the build
check-cases: eco-gate-case

eco-gate-case: $(ECO_SOURCES)/applied
	$(EXPECT_FAILURE) --exit 2 --says "missing file tests/cases/missing_final.v" -- \
		python3 scripts/gate_bench.py tests/cases/missing_final.v --bench $(ECO_BENCH) --design eco/design.json \
		--build $(CASES)/gate_bench --report $(CASES)/gate_bench.txt

# sign-off of the grade's revision, whole, then the project's checks on the revised layout
ECO_SIGNOFF_NAME := $(SIGNOFF_NAME)-$(ECO_REVISION)
ECO_SIGNOFF_CONFIG := signoff/$(ECO_SIGNOFF_NAME).toml
ECO_SIGNOFF_OUT := build/signoff/$(ECO_SIGNOFF_NAME)
ECO_CHECKS := $(BUILD)/$(ECO_REVISION)/checks

.PHONY: eco-signoff eco-signoff-checks eco-release
eco-signoff: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) eco-signoff-checks

# The revised layout keeps release 1.2's scan chains; the spares that the revision uses are held
# off the floorplan check's tie and open rules, and their list goes to runs/ beside 1.2's.
eco-signoff-checks: eco eco-masks $(VIEWS_DIR)/$(TOP).lef
	$(MAKE) -k check-ir check-slvt check-floorplan check-scan check-timing check-model check-lef interface-slack spare-list \
		CHECK_REPORTS=$(ECO_CHECKS) CHECK_NETLIST=$(ECO_PNR_DIR)/final.v CHECK_PLACED_DEF=$(ECO_PNR_DIR)/final.def \
		CHECK_SCAN_NETLIST=$(ECO_PNR_DIR)/final.def CHECK_TIMING_DEF=$(ECO_PNR_DIR)/final.def \
		CHECK_ROUTED_DEF=$(ECO_PNR_DIR)/final.def CHECK_VIEWS_DIR=$(ECO_DIR)/views CHECK_SPARES_USED=$(ECO_MAPPING) \
		CHECK_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json CHECK_TIMING_SIGNOFF=$(ECO_SIGNOFF_OUT) \
		CHECK_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics SPARE_DEF=$(ECO_PNR_DIR)/final.def \
		SPARE_LIST=runs/spares$(GRADE_SUFFIX)_$(ECO_REVISION).txt
	python3 scripts/eco_changes.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def --out $(ECO_DIR)/changes.tsv
	python3 scripts/gds_digest.py $(ECO_PNR_DIR)/final.gds --report $(ECO_CHECKS)/gds_digest.txt
	diff $(VIEWS_DIR)/maracas.lef $(ECO_DIR)/views/maracas.lef > $(ECO_CHECKS)/abstract_diff.txt \
		&& echo "abstract equal to release 1.2's" | tee -a $(ECO_CHECKS)/abstract_diff.txt
	$(MAKE) eco-paths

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
