include tools/xcheck.mk

CHECK_THREADS := 2
CHECK_REPORTS := $(BUILD)/checks

# the outline's design file names its macros, whose views the checks read
MACRO_CELLS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

# inputs of the placed design; after routing, make signoff passes CHECK_NETLIST=build/pnr/final.v,
# CHECK_SCAN_NETLIST=build/pnr/final.def, CHECK_TIMING_DEF=build/pnr/final.def and
# CHECK_TIMING_OPTIONS="--parasitics extract --propagated"
CHECK_NETLIST ?= $(SYNTH_NETLIST)
# The low-profile outline's RTL runs its bench in check-offset-low (tb/low.mk), so the latency is
# read from that run's workload log; the other outlines share release 3.0's RTL and bench-local's log.
ifeq ($(OUTLINE),low)
CHECK_BENCH_LOG ?= $(LOW_OFFSET_BUILD)/verilator_test-workload.log
check-latency: check-offset-low
endif
CHECK_BENCH_LOG ?= build/tb/verilator_test-workload.log
CHECK_SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
CHECK_PLACED_DEF ?= $(PNR_DIR)/3_place.def
CHECK_SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.tsv
CHECK_SCAN_NETLIST ?= $(CHECK_PLACED_DEF)
CHECK_TIMING_DEF ?= $(CHECK_PLACED_DEF)
CHECK_TIMING_OPTIONS ?=

# hand-off views against the routed layout and the parasitics of the sign-off run that judged it
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_ROUTED_DEF ?= $(PNR_DIR)/final.def
CHECK_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics

# a sign-off run's folder: the routed timing then takes its parasitics at SS and FF and is compared
# with its report, and the clone report takes its slack from the same parasitics
CHECK_TIMING_SIGNOFF ?=
CHECK_CLONE_DEF ?= $(PNR_DIR)/final.def
CHECK_CLONE_LIST ?= $(PNR_DIR)/clones.tsv
CHECK_CLONE_CANDIDATES ?= $(PNR_DIR)/clone_candidates.tsv
CHECK_CLONE_RUN ?=

.PHONY: check-xcheck check-slvt check-latency check-ir check-floorplan check-scan check-timing clone-report check-cases
.PHONY: check-model check-lef drop-map gds-digest interface-slack drc-windows spare-list

# worst setup slack at SS and hold slack at FF of each interface's inputs and outputs, on the
# routed layout and a sign-off run's parasitics, in mode func
interface_session = SLACK_DEF=$(CHECK_ROUTED_DEF) SLACK_SPEF=$(CHECK_PARASITICS)/$(1).spef SLACK_SDC=constraints/maracas.sdc \
	SLACK_CORNER=$(1) SLACK_DELAY=$(2) SLACK_MACROS="$(MACRO_CELLS)" SLACK_OUT=$(CHECK_REPORTS)/interface/$(1).tsv \
	openroad -exit -no_init -threads 1 scripts/interface_slack.tcl > $(CHECK_REPORTS)/interface/$(1).log 2>&1 \
	|| { tail -5 $(CHECK_REPORTS)/interface/$(1).log; exit 1; }
interface-slack:
	mkdir -p $(CHECK_REPORTS)/interface
	rm -f $(CHECK_REPORTS)/interface/*.tsv
	$(call interface_session,SS,max)
	$(call interface_session,FF,min)
	{ echo "layout $(CHECK_ROUTED_DEF), parasitics $(CHECK_PARASITICS), mode func"; echo "setup at SS"; \
		cat $(CHECK_REPORTS)/interface/SS.tsv; echo "hold at FF"; cat $(CHECK_REPORTS)/interface/FF.tsv; } \
		> $(CHECK_REPORTS)/interface_slack.txt
	cat $(CHECK_REPORTS)/interface_slack.txt

# the RAM clock gates on the routed layout and a sign-off run's parasitics: each gate's insertion
# delay, its enable slack and the RAM's input slack, setup at SS and hold at FF; a negative slack, a
# gate shared by two RAM clock pins or outside the RAM's wrapper, or a macro of the design that the
# layout does not hold fails
GATE_TIMING_SDC ?= constraints/maracas.sdc
gate_timing_session = SLACK_DEF=$(CHECK_ROUTED_DEF) SLACK_SPEF=$(CHECK_PARASITICS)/$(1).spef SLACK_SDC=$(GATE_TIMING_SDC) \
	SLACK_CORNER=$(1) SLACK_DELAY=$(2) SLACK_MACROS="$(MACRO_CELLS)" SLACK_OUT=$(CHECK_REPORTS)/gate_timing/$(1).tsv \
	openroad -exit -no_init -threads 1 scripts/gate_timing.tcl > $(CHECK_REPORTS)/gate_timing/$(1).log 2>&1 \
	|| { tail -5 $(CHECK_REPORTS)/gate_timing/$(1).log; exit 1; }

.PHONY: gate-timing gate-timing-case
gate-timing:
	mkdir -p $(CHECK_REPORTS)/gate_timing
	rm -f $(CHECK_REPORTS)/gate_timing/*.tsv
	$(call gate_timing_session,SS,max)
	$(call gate_timing_session,FF,min)
	{ echo "layout $(CHECK_ROUTED_DEF), parasitics $(CHECK_PARASITICS), mode func"; echo "setup at SS"; \
		column -t $(CHECK_REPORTS)/gate_timing/SS.tsv; echo "hold at FF"; column -t $(CHECK_REPORTS)/gate_timing/FF.tsv; } \
		> $(CHECK_REPORTS)/gate_timing.txt
	cat $(CHECK_REPORTS)/gate_timing.txt

# the same layout under an SDC that tightens the core clock must fail; it needs a routed layout and
# its sign-off parasitics, so it is not among check-cases
gate-timing-case:
	$(EXPECT_FAILURE) --exit 2 --says "RAM clock pins fail at SS" -- \
		$(MAKE) --no-print-directory gate-timing GATE_TIMING_SDC=tests/cases/maracas_tight.sdc CHECK_REPORTS=$(CASES)/gate_timing

# Three 256x64 macros behind two gates: one gate clocks both halves of a bank, the other a RAM of
# another bank, and the design's template file is missing.
GATE_GATES_CASE := $(CASES)/gate_timing_gates
.PHONY: gate-timing-gates-case
check-cases: gate-timing-gates-case

gate-timing-gates-case:
	mkdir -p $(GATE_GATES_CASE)
	$(EXPECT_FAILURE) --says "ram_gate_low.gate clocks 2 RAM clock pins" \
		--says "patch_bank\[1\].patch_ram.ram_low/clk is clocked by" --says "outside the RAM's own wrapper" \
		--says "the layout holds no fakeregfile_128x64" --says "3 RAM clock pins fail at SS" -- \
		env SLACK_DEF=tests/cases/gate_timing_gates.def SLACK_SPEF=tests/cases/gate_timing_gates.spef \
		SLACK_SDC=tests/cases/gate_timing_gates.sdc SLACK_CORNER=SS SLACK_DELAY=max \
		SLACK_MACROS="fakeram_256x64 fakeregfile_128x64" SLACK_OUT=$(GATE_GATES_CASE)/SS.tsv \
		openroad -exit -no_init -threads 1 scripts/gate_timing.tcl

# power of a sign-off run by part, unit and macro, with the macros' and gates' duties
POWER_REPORT ?= runs/power_$(RELEASE_NAME)$(GRADE_SUFFIX).txt
POWER_RUN ?= $(SIGNOFF_OUT)
power-report:
	python3 scripts/power_report.py $(POWER_RUN) --name $(RUN) --design $(DESIGN_JSON) --report $(POWER_REPORT)

# an activity file with a line that the report cannot read, and the same run, which holds a 256x128
# macro, judged as one of the low-profile outline
check-cases: power-report-case

power-report-case:
	rm -rf $(CASES)/power_run
	mkdir -p $(CASES)/power_run
	cp -r tests/cases/power_run_bad/* $(CASES)/power_run/
	$(EXPECT_FAILURE) --says "line not understood" -- \
		python3 scripts/power_report.py $(CASES)/power_run --name case --report $(CASES)/power_report.txt
	$(EXPECT_FAILURE) --says "holds fakeram_256x128, which design_low.json does not name" -- \
		python3 scripts/power_report.py $(CASES)/power_run --name case --design design_low.json \
		--report $(CASES)/power_report_low.txt

# distinct windows that the DRC deck ran on, over the drc folders of several sign-off runs of one
# layout (the whole run's and those of --only drc --seed N)
DRC_RUNS ?=
drc-windows:
	python3 scripts/drc_windows.py $(or $(DRC_RUNS),$(error drc-windows needs DRC_RUNS, sign-off run folders of one layout)) \
		--report $(CHECK_REPORTS)/drc_windows.txt

# content digest of the routed GDS, time stamps aside; GDS_DIGEST_WITH names earlier builds to compare
GDS_DIGEST_WITH ?=
gds-digest:
	python3 scripts/gds_digest.py $(PNR_DIR)/final.gds $(GDS_DIGEST_WITH) --report $(CHECK_REPORTS)/gds_digest.txt

check-xcheck:
	python3 scripts/xcheck.py --simulator "$(XCHECK_SIMULATOR)" --failure-pattern "$(XCHECK_FAILURE)" \
		--design $(DESIGN_JSON) --build $(CHECK_REPORTS)/xcheck --report $(CHECK_REPORTS)/xcheck.txt

check-slvt:
	python3 scripts/slvt_share.py $(CHECK_NETLIST) --report $(CHECK_REPORTS)/slvt_share.txt

check-latency:
	python3 scripts/latency.py $(CHECK_BENCH_LOG) --report $(CHECK_REPORTS)/latency.txt

check-ir:
	python3 scripts/ir_drop.py $(CHECK_SIGNOFF_REPORT) --report $(CHECK_REPORTS)/ir_drop.txt

CHECK_SPARES_USED ?=
check-floorplan:
	python3 scripts/floorplan_check.py $(CHECK_PLACED_DEF) --chains $(CHECK_SCAN_CHAINS) \
		$(addprefix --settings ,flow/settings.tcl $(GRADE_SETTINGS)) --outline $(OUTLINE) --design $(DESIGN_JSON) \
		$(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED)) --report $(CHECK_REPORTS)/floorplan.txt

check-scan:
	python3 scripts/scan_shift.py $(CHECK_SCAN_NETLIST) --chains $(CHECK_SCAN_CHAINS) --design $(DESIGN_JSON) \
		--threads $(CHECK_THREADS) --build $(CHECK_REPORTS)/scan_shift --report $(CHECK_REPORTS)/scan_shift.txt

check-timing:
	python3 scripts/placed_timing.py $(CHECK_TIMING_DEF) $(CHECK_TIMING_OPTIONS) --design $(DESIGN_JSON) \
		$(if $(CHECK_TIMING_SIGNOFF),--parasitics $(CHECK_TIMING_SIGNOFF)/parasitics/SS.spef \
		--fast-parasitics $(CHECK_TIMING_SIGNOFF)/parasitics/FF.spef --propagated \
		--signoff-report $(CHECK_TIMING_SIGNOFF)/report.json) \
		--threads $(CHECK_THREADS) --out $(CHECK_REPORTS)/timing --reports $(CHECK_REPORTS)

clone-report:
	python3 scripts/clone_report.py $(CHECK_CLONE_DEF) --clones $(CHECK_CLONE_LIST) --design $(DESIGN_JSON) \
		--run $(or $(CHECK_CLONE_RUN),$(error clone-report needs CHECK_CLONE_RUN, the name of the layout's run)) \
		--parasitics $(or $(CHECK_TIMING_SIGNOFF),$(error clone-report needs CHECK_TIMING_SIGNOFF, a sign-off run's folder))/parasitics/SS.spef \
		--propagated --threads $(CHECK_THREADS) --out $(CHECK_REPORTS)/clone_timing --candidates $(CHECK_CLONE_CANDIDATES) --report runs/clone_report$(LAYOUT_SUFFIX).txt

check-model:
	python3 scripts/model_check.py $(CHECK_VIEWS_DIR)/maracas_SS.lib --corner SS --def $(CHECK_ROUTED_DEF) --config $(SIGNOFF_CONFIG) \
		--design $(DESIGN_JSON) --spef $(CHECK_PARASITICS)/SS.spef --threads $(CHECK_THREADS) \
		--work $(CHECK_REPORTS)/model_SS --report $(CHECK_REPORTS)/model_SS.txt
	python3 scripts/model_check.py $(CHECK_VIEWS_DIR)/maracas_FF.lib --corner FF --def $(CHECK_ROUTED_DEF) --config $(SIGNOFF_CONFIG) \
		--design $(DESIGN_JSON) --spef $(CHECK_PARASITICS)/FF.spef --threads $(CHECK_THREADS) \
		--work $(CHECK_REPORTS)/model_FF --report $(CHECK_REPORTS)/model_FF.txt
	python3 scripts/model_check.py $(CHECK_VIEWS_DIR)/maracas_TT.lib --corner TT --def $(CHECK_ROUTED_DEF) --config $(SIGNOFF_CONFIG) \
		--design $(DESIGN_JSON) --spef $(CHECK_PARASITICS)/TT.spef --threads $(CHECK_THREADS) \
		--work $(CHECK_REPORTS)/model_TT --report $(CHECK_REPORTS)/model_TT.txt

check-lef:
	python3 scripts/lef_pins.py $(CHECK_VIEWS_DIR)/maracas.lef $(addprefix --settings ,flow/settings.tcl $(GRADE_SETTINGS)) \
		--report $(CHECK_REPORTS)/lef_pins.txt

# list of the routed layout's spare cells, kept in runs/ for metal-only fixes
SPARE_DEF ?= $(PNR_DIR)/final.def
SPARE_LIST ?= runs/spares$(LAYOUT_SUFFIX).txt

spare-list:
	python3 scripts/spare_list.py $(SPARE_DEF) --design $(DESIGN_JSON) --out $(SPARE_LIST)

# picture of the static IR drop of both rails from a sign-off run's ir folder; DROP_MAP_RUN names the run
DROP_MAP_IR ?= build/signoff/$(SIGNOFF_NAME)/ir
DROP_MAP_DEF ?= $(PNR_DIR)/final.def
DROP_MAP_PNG ?= runs/ir_drop$(LAYOUT_SUFFIX).png
DROP_MAP_RUN ?=

drop-map:
	python3 scripts/drop_map.py --vdd $(DROP_MAP_IR)/VDD.voltage.csv --vss $(DROP_MAP_IR)/VSS.voltage.csv \
		--def $(DROP_MAP_DEF) --design $(DESIGN_JSON) \
		--run $(or $(DROP_MAP_RUN),$(error drop-map needs DROP_MAP_RUN, the name of the sign-off run)) --png $(DROP_MAP_PNG)

# Every check above, run on its bad input, must fail. The model check needs a routed layout and a
# sign-off run's parasitics, so its two failing cases are run by hand. The first is an SS model
# written by OpenROAD's own model writer with the driving cell left in, which the layout tool's
# writer ignores, and reads too well. The second is written by the layout tool without the views'
# model script, so that two inputs of a gate on one net switch together, and reads the ring inputs'
# hold too badly.
#   make build/views_driver/maracas_SS.lib VIEWS_DIR=build/views_driver VIEWS_KEEP_DRIVERS=1 \
#     VIEWS_TOOL="openroad -no_splash -no_init" VIEWS_MODEL_SCRIPT=flow/views.tcl
#   python3 scripts/model_check.py build/views_driver/maracas_SS.lib --corner SS --def build/pnr/final.def \
#     --spef build/signoff/maracas-base3/parasitics/SS.spef --work build/checks/cases/model --report build/checks/cases/model.txt
#   make build/views_joint/maracas_SS.lib VIEWS_DIR=build/views_joint VIEWS_MODEL_SCRIPT=flow/views.tcl
#   python3 scripts/model_check.py build/views_joint/maracas_SS.lib --corner SS --def build/pnr/final.def \
#     --spef build/signoff/maracas-base3/parasitics/SS.spef --work build/checks/cases/model_joint \
#     --report build/checks/cases/model_joint.txt
CASES := $(CHECK_REPORTS)/cases
# The bad-input builds of the whole bench skip the C++ optimization, which takes each from several
# minutes to under two; their runs are short enough without it.
CASE_BUILD_OPTIONS := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
EXPECT_FAILURE := python3 scripts/expect_failure.py

.PHONY: report-cases xcheck-case scan-shift-case timing-cases
check-cases: check-offset-case report-cases xcheck-case scan-shift-case timing-cases

# checks on bad input files, each writing reports of its own names
report-cases:
	mkdir -p $(CASES)/gds
	python3 tests/cases/gds_pair.py $(CASES)/gds
	python3 scripts/gds_digest.py $(CASES)/gds/a.gds $(CASES)/gds/b.gds --report $(CASES)/gds_digest_alike.txt
	$(EXPECT_FAILURE) --says "the files' contents differ" -- \
		python3 scripts/gds_digest.py $(CASES)/gds/a.gds $(CASES)/gds/c.gds --report $(CASES)/gds_digest.txt
	python3 scripts/gds_layers.py $(CASES)/gds/a.gds $(CASES)/gds/b.gds --report $(CASES)/gds_layers_alike.txt
	$(EXPECT_FAILURE) --says "layer 1/0" -- \
		python3 scripts/gds_layers.py $(CASES)/gds/a.gds $(CASES)/gds/c.gds --report $(CASES)/gds_layers.txt
	mkdir -p $(CASES)/drc_windows
	python3 tests/cases/drc_windows_runs.py $(CASES)/drc_windows
	python3 scripts/drc_windows.py $(CASES)/drc_windows/good --report $(CASES)/drc_windows_good.txt
	$(EXPECT_FAILURE) --exit 2 --says "no tile stands out" -- \
		python3 scripts/drc_windows.py $(CASES)/drc_windows/spread --report $(CASES)/drc_windows.txt
	$(EXPECT_FAILURE) --exit 2 --says "no split of 347 windows is square" -- \
		python3 scripts/drc_windows.py $(CASES)/drc_windows/prime --report $(CASES)/drc_windows_prime.txt
	python3 scripts/drc_windows.py $(CASES)/drc_windows/straps --report $(CASES)/drc_windows_straps.txt
	grep -q "distinct windows: 1 of 350" $(CASES)/drc_windows_straps.txt
	$(EXPECT_FAILURE) --exit 2 --says "no tile stands out" -- \
		python3 scripts/drc_windows.py $(CASES)/drc_windows/bare --report $(CASES)/drc_windows_bare.txt
	$(EXPECT_FAILURE) --says "SLVT share 50.0% is above 35%" -- \
		python3 scripts/slvt_share.py tests/cases/slvt_heavy.v --report $(CASES)/slvt_share.txt
	$(EXPECT_FAILURE) --says "21 cycles is above 20" -- \
		python3 scripts/latency.py tests/cases/latency_long.log --report $(CASES)/latency.txt
	$(EXPECT_FAILURE) --says "VDD drops 2.410%" -- \
		python3 scripts/ir_drop.py tests/cases/ir_drop_high.json --report $(CASES)/ir_drop.txt
	$(EXPECT_FAILURE) --says "utilization 37.3%" --says "orientation S" --says "not flush" --says "mirror images" \
		--says "inside its keep-out" --says "tpl_valid" --says "above M7" --says "loose_flop" --says "chain 3 holds" \
		--says "spare groups: 1 placed, 29 set" --says "spare NAND2x1_ASAP7_75t_R: 1 placed, 58 set" \
		--says "spare_sorter_nand2_0/B is on None, not on its group's tie" --says "from its nearest spare group (sorter)" -- \
		python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def --chains tests/cases/floorplan_bad_chains.tsv \
		--report $(CASES)/floorplan.txt
	$(EXPECT_FAILURE) --says "ok   spare group ring: 2 AO22x1_ASAP7_75t_R, 2 OAI22x1_ASAP7_75t_R, 2 SDFHx1_ASAP7_75t_R, its 2 flops on ring_clk" \
		--says "the spare group snapshot holds 1 SDFHx1_ASAP7_75t_R, fewer than 2" \
		--says "the spare spare_snapshot_sdfh_0 is clocked from ring_clk, not clk" -- \
		python3 scripts/floorplan_check.py tests/cases/floorplan_spares_bad.def --chains tests/cases/floorplan_bad_chains.tsv \
		--report $(CASES)/floorplan_spares.txt
	$(EXPECT_FAILURE) --says "utilization 39.5% (52.5% to 62.5%)" --says "ok   die area 31936.0 um2 (at most 33160)" \
		--says "patch RAMs of bank 1, high half, are not mirror images about x = 208.888 um" \
		--says "port pat1_ready lies over the other list's half" --says "spare groups: 0 placed, 37 set" -- \
		python3 scripts/floorplan_check.py tests/cases/floorplan_low_bad.def --chains tests/cases/floorplan_bad_chains.tsv \
		--settings flow/settings.tcl --settings flow/outline_low.tcl --outline low --design design_low.json \
		--report $(CASES)/floorplan_low.txt
	$(EXPECT_FAILURE) --exit 2 --says "holds no instance named spare_" -- \
		python3 scripts/spare_list.py tests/cases/clone_bad.def --out $(CASES)/spares.txt
	$(EXPECT_FAILURE) --says "is missing from the layout" --says "has the D other_buffer/Y" -- \
		python3 scripts/clone_report.py tests/cases/clone_bad.def --clones tests/cases/clone_bad.tsv --run "bad input" \
		--parasitics placement --threads $(CHECK_THREADS) --out $(CASES)/clone_timing --report $(CASES)/clone_report.txt
	$(EXPECT_FAILURE) --says "is cloned in tests/cases/clone_candidates_cloned.tsv but not in clones.tsv" \
		--says "_clone1 is not in clones.tsv" -- \
		python3 scripts/clone_report.py tests/cases/clone_bad.def --clones tests/cases/clone_empty.tsv --run "bad input" \
		--candidates tests/cases/clone_candidates_cloned.tsv --parasitics placement --threads $(CHECK_THREADS) \
		--out $(CASES)/clone_empty_timing --report $(CASES)/clone_empty.txt
	$(EXPECT_FAILURE) --exit 2 --says "clone_empty.tsv lists no register" -- \
		python3 scripts/clone_report.py tests/cases/clone_bad.def --clones tests/cases/clone_empty.tsv --run "bad input" \
		--parasitics placement --threads $(CHECK_THREADS) --out $(CASES)/clone_empty_timing --report $(CASES)/clone_empty_alone.txt
	$(EXPECT_FAILURE) --says "tpl_valid of the templates" --says "obstructs M8" -- \
		python3 scripts/lef_pins.py tests/cases/lef_pins_moved.lef --report $(CASES)/lef_pins.txt
	$(EXPECT_FAILURE) --says "pin pat1_valid of the patch stream 1 at 204.012 um lies outside 208.872 to 399.600 um" -- \
		python3 scripts/lef_pins.py tests/cases/lef_pins_low_crossed.lef --settings flow/settings.tcl \
		--settings flow/outline_low.tcl --report $(CASES)/lef_pins_low.txt
	$(EXPECT_FAILURE) --exit 2 --says "line 8 of tests/cases/ir_voltage_truncated.csv has 4 fields" -- \
		python3 scripts/drop_map.py --vdd tests/cases/ir_voltage_truncated.csv --vss tests/cases/ir_voltage_truncated.csv \
		--def $(CHECK_PLACED_DEF) --run "bad input" --png $(CASES)/ir_drop.png
	$(EXPECT_FAILURE) --exit 2 --says "places no fakeram_256x64" -- \
		python3 scripts/drop_map.py --vdd tests/cases/ir_voltage_truncated.csv --vss tests/cases/ir_voltage_truncated.csv \
		--def tests/cases/floorplan_bad.def --design design_low.json --run "bad input" --png $(CASES)/ir_drop_low.png

xcheck-case:
	$(EXPECT_FAILURE) --says "of register 3" -- \
		python3 scripts/xcheck.py --simulator "$(XCHECK_SIMULATOR)" --patch tests/cases/xcheck_ring_error_reset.patch \
		--build $(CASES)/xcheck --report $(CASES)/xcheck.txt

scan-shift-case:
	$(EXPECT_FAILURE) --says "chain 1 returns" -- \
		python3 scripts/scan_shift.py tests/cases/scan_cut.v --chains tests/cases/scan_cut_chains.tsv \
		--threads $(CHECK_THREADS) --build $(CASES)/scan_shift --report $(CASES)/scan_shift.txt

# Both runs write reports of the same names, so each takes its own folder for them.
timing-cases:
	$(EXPECT_FAILURE) --says "negative setup slack" --says "match no pattern" --says "apart (at most 5.0)" -- \
		python3 scripts/placed_timing.py $(CHECK_PLACED_DEF) --sdc tests/cases/maracas_tight.sdc \
		--stage-map tests/cases/stage_map_incomplete.tsv --signoff-report tests/cases/signoff_slack.json \
		--threads $(CHECK_THREADS) --out $(CASES)/timing --reports $(CASES)/timing
	$(EXPECT_FAILURE) --exit 2 --says "missing file tests/cases/missing_SS.spef" -- \
		python3 scripts/placed_timing.py $(CHECK_PLACED_DEF) --parasitics tests/cases/missing_SS.spef \
		--fast-parasitics tests/cases/missing_FF.spef --threads $(CHECK_THREADS) --out $(CASES)/timing_spef \
		--reports $(CASES)/timing_spef

# Sign-off keeps its bench to the design's ports, so the checkers bound into the sequencer and
# into the macro models join every run of the bench here instead, in both simulators. Every run
# must print the clock gate check's summary over all 12 macro clock pins.
OFFSET_CHECKER := tb/maracas_offset_check.sv
GATE_CHECKER := $(BENCH_DIR)/tb/maracas_gate_check.sv
OFFSET_BUILD := $(CHECK_REPORTS)/offset
with_checker = python3 -c 'import json, sys; design = json.load(open("design.json")); \
	design["bench"]["files"] += ["$(OFFSET_CHECKER)", "$(GATE_CHECKER)"]; json.dump(design, sys.stdout, indent=2)'
GATE_SUMMARY := ^GATE accesses .* on 12 clock pins, gated edges

.PHONY: check-offset check-offset-case

# The low-profile outline's RTL runs in a copy of the bench whose clock gate check also binds to its
# 256x64 macros, and check-offset-low (tb/low.mk) requires the summary over their 20 clock pins.
ifeq ($(OUTLINE),low)
check-offset: check-offset-low
else
check-offset: $(BENCH_DIR)/applied
	mkdir -p $(OFFSET_BUILD)
	rm -f $(OFFSET_BUILD)/*.log
	$(with_checker) > $(OFFSET_BUILD)/design.json
	python3 tests/run_bench.py --design $(OFFSET_BUILD)/design.json --four-state "$(BENCH_FOUR_STATE)" \
		--jobs $(CHECK_THREADS) --build $(OFFSET_BUILD)
	@runs=$$(python3 -c 'import json; print(2 * len(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	found=$$(grep -l "$(GATE_SUMMARY)" $(OFFSET_BUILD)/*_test-*.log | wc -l); \
	echo "clock gate summary in $$found of $$runs run logs"; test "$$found" -eq "$$runs"
endif

# the same checker on a copy of the RTL whose quarter-sample round steps by 8
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
OFFSET_CASE := $(CASES)/offset
OFFSET_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
OFFSET_RUN := +test=directed +period_ns=$(OFFSET_PERIOD)

check-offset-case: $(BENCH_DIR)/applied
	rm -rf $(OFFSET_CASE)
	mkdir -p $(OFFSET_CASE)
	cp --parents $(RTL_FILES) $(OFFSET_CASE)
	patch -s -p1 --batch --forward -d $(OFFSET_CASE) < tests/cases/sequencer_half_sample_step.patch
	printf '%s\n' $(addprefix $(OFFSET_CASE)/,$(RTL_FILES)) sim/macros/*.v sim/cells/*.v $(BENCH_FILES) \
		$(OFFSET_CHECKER) > $(OFFSET_CASE)/files.f
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		$(CASE_BUILD_OPTIONS) -Mdir $(OFFSET_CASE)/obj -o maracas_tb -f $(OFFSET_CASE)/files.f > $(OFFSET_CASE)/build.log 2>&1 \
		|| { tail -20 $(OFFSET_CASE)/build.log; exit 1; }
	$(EXPECT_FAILURE) --says "at offset (8, -32), which the search cannot reach" -- \
		$(OFFSET_CASE)/obj/maracas_tb $(OFFSET_RUN)
	$(EXPECT_FAILURE) --says "at offset (8, -32), which the search cannot reach" -- \
		$(BENCH_FOUR_STATE) -f $(OFFSET_CASE)/files.f --top maracas_tb $(OFFSET_RUN)

# The bench on copies of the RTL with a faulty register ring, each in both simulators. The ring
# modules are release 1.3's (metal revision 1), that of commit 9b1e4c3 (HELD not masked by HOLD)
# and that of commit d697396 (a reset report lost to the handshake reset or read 00 too early);
# the patches change one line or constant of rtl/maracas_ring.sv.
RING_CASE_RTL := $(filter-out rtl/maracas_ring.sv,$(RTL_FILES))

# $(1) case name, $(2) ring module or patch, $(3) plusargs, $(4) texts that both simulators print,
# $(5) texts that only Verilator prints, since the four-state simulator serves some ring reads in
# other cycles
define ring_case
	rm -rf $(CASES)/$(1)
	mkdir -p $(CASES)/$(1)/rtl
	$(if $(filter %.patch,$(2)),cp rtl/maracas_ring.sv $(CASES)/$(1)/rtl/ && \
		patch -s -p1 --batch --forward -d $(CASES)/$(1) < $(2),cp $(2) $(CASES)/$(1)/rtl/maracas_ring.sv)
	printf '%s\n' $(RING_CASE_RTL) $(CASES)/$(1)/rtl/maracas_ring.sv sim/macros/*.v sim/cells/*.v $(BENCH_FILES) \
		> $(CASES)/$(1)/files.f
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		$(CASE_BUILD_OPTIONS) -Mdir $(CASES)/$(1)/obj -o maracas_tb -f $(CASES)/$(1)/files.f > $(CASES)/$(1)/build.log 2>&1 \
		|| { tail -20 $(CASES)/$(1)/build.log; exit 1; }
	$(EXPECT_FAILURE) --exit 0 $(4) $(5) --says "BENCH FAIL" -- \
		$(CASES)/$(1)/obj/maracas_tb $(3) +mismatch_lines=1000
	$(EXPECT_FAILURE) --exit 0 $(4) --says "BENCH FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(CASES)/$(1)/files.f --top maracas_tb $(3) +mismatch_lines=1000
endef

.PHONY: ring-case-release-1.3 ring-case-held-unmasked ring-case-report-dropped ring-case-late-renewed
.PHONY: ring-case-first-snapshot ring-case-ring-reset-stale ring-case-templates-outside-capture
check-cases: ring-case-release-1.3 ring-case-held-unmasked ring-case-report-dropped ring-case-late-renewed
check-cases: ring-case-first-snapshot ring-case-ring-reset-stale ring-case-templates-outside-capture

RELEASE_1.3_SAYS := --says "ID: register 0 read 4d410101" \
	--says "core reset of 4 cycles at phase 0, 1.0 ns: bit 1 read 1 in no STATUS read after rst_n fell" \
	--says "core reset of 9 cycles at phase 3, 6.0 ns: no STATUS read showed the core reset" \
	--says "core resets of 4 cycles, 24 cycles apart: bit 1 read 1 in no STATUS read after rst_n fell" \
	--says "ring reset of 4 cycles at phase 1, 1.7 ns: bit 3 wrong in" \
	--says "core reset of 4 cycles -15.0 ns after a ring reset of 4 cycles falls: bit 3 wrong in"
RELEASE_1.3_VERILATOR_SAYS := --says "core reset of 9 cycles at phase 2, 1.0 ns: bit 1 read 1 again"

ring-case-release-1.3: $(BENCH_DIR)/applied
	$(call ring_case,ring_release_1.3,tests/cases/maracas_ring_metal_revision_1.sv,\
		+test=short_reset +period_ns=$(OFFSET_PERIOD),$(RELEASE_1.3_SAYS),$(RELEASE_1.3_VERILATOR_SAYS))

HELD_UNMASKED_SAYS := --says "ring reset of 4 cycles at phase 1, 1.7 ns: bit 3 wrong in" \
	--says "ring reset of 4 cycles at phase 0, 6.7 ns: 2 reads after the ring reset read other values"
HELD_UNMASKED_VERILATOR_SAYS := \
	--says "core reset of 4 cycles 70.0 ns after a ring reset of 4 cycles falls: bit 3 wrong in"

ring-case-held-unmasked: $(BENCH_DIR)/applied
	$(call ring_case,ring_held_unmasked,tests/cases/maracas_ring_held_unmasked.sv,\
		+test=short_reset +period_ns=$(OFFSET_PERIOD),$(HELD_UNMASKED_SAYS),$(HELD_UNMASKED_VERILATOR_SAYS))

# the lost report shows at 833 ps, where the short resets fall in other phases of the ring clock
REPORT_DROPPED_SAYS := \
	--says "core reset of 4 cycles -3.0 ns after a ring reset of 4 cycles falls: 2 reads after the renewed snapshot"
REPORT_DROPPED_VERILATOR_SAYS := --says "core reset of 9 cycles at phase 2, 6.0 ns: bit 1 read 1 again"

ring-case-report-dropped: $(BENCH_DIR)/applied
	$(call ring_case,ring_report_dropped,tests/cases/maracas_ring_report_dropped.sv,\
		+test=short_reset +period_ns=0.833,$(REPORT_DROPPED_SAYS),$(REPORT_DROPPED_VERILATOR_SAYS))

LATE_RENEWED_SAYS := \
	--says "held: core reset of 43 cycles at phase 0, 1.0 ns: 1 reads after the renewed snapshot, or 8 ring cycles after rst_n rose" \
	--says "held: core reset of 43 cycles at phase 2, 1.0 ns: 1 reads from 8 ring cycles after the core reset on were not"

ring-case-late-renewed: $(BENCH_DIR)/applied
	$(call ring_case,ring_late_renewed,tests/cases/ring_late_renewed_snapshot.patch,\
		+test=held +period_ns=$(OFFSET_PERIOD),$(LATE_RENEWED_SAYS),)

FIRST_SNAPSHOT_SAYS := \
	--says "ring reset of 4 cycles, 3 ring cycles into a block: 1 reads after the ring reset read other values" \
	--says "ring reset of 4 cycles, 12 ring cycles into a block: 1 reads after the ring reset read other values" \
	--says "core resets of 9 cycles, 30 cycles apart: read 00000001"

ring-case-first-snapshot: $(BENCH_DIR)/applied
	$(call ring_case,ring_first_snapshot,tests/cases/ring_first_snapshot_empty.patch,\
		+test=short_reset +period_ns=$(OFFSET_PERIOD),$(FIRST_SNAPSHOT_SAYS),)

RING_RESET_STALE_SAYS := \
	--says "core reset of 60 cycles -15.0 ns after a ring reset of 4 cycles falls: STATUS read 00000000" \
	--says "core reset of 4 cycles -3.0 ns after a ring reset of 4 cycles falls: STATUS read 00000000"

ring-case-ring-reset-stale: $(BENCH_DIR)/applied
	$(call ring_case,ring_reset_stale,tests/cases/ring_reset_without_stale.patch,\
		+test=short_reset +period_ns=$(OFFSET_PERIOD),$(RING_RESET_STALE_SAYS),)

# The template count is loaded in the cycles between captures, so a read can show it newer than
# bit 2. At phase 2 the freed slot reaches the snapshot only just before the next load, so only
# phases 0 and 1 are required.
TEMPLATES_OUTSIDE_CAPTURE_SAYS := \
	--says "held: HOLD cleared with two templates queued at phase 0: 3 STATUS reads before the result do not match one snapshot" \
	--says "held: HOLD cleared with two templates queued at phase 1: 3 STATUS reads before the result do not match one snapshot"

ring-case-templates-outside-capture: $(BENCH_DIR)/applied
	$(call ring_case,ring_templates_outside_capture,tests/cases/ring_templates_outside_capture.patch,\
		+test=held +period_ns=$(OFFSET_PERIOD),$(TEMPLATES_OUTSIDE_CAPTURE_SAYS),)

# the bench on the RTL with release 2.0's ring module, which reads ERROR bit 7 as 0 and ID as
# 4D41_0200: the reset-flag run must fail in every case, and the registers run on its tightened
# ERROR reads, in both simulators
BENCH_FLAG_CASE := $(CASES)/bench_flag
BENCH_FLAG_RING := tests/cases/maracas_ring_release_2_0.sv
FLAG_RUN := +test=reset_flag +period_ns=$(OFFSET_PERIOD) +mismatch_lines=1000
FLAG_REGISTERS_RUN := +test=registers +verilator+rand+reset+2 +verilator+seed+11 +period_ns=$(OFFSET_PERIOD) \
	+mismatch_lines=1000
FLAG_SAYS := --says "ID: register 0 read 4d410200, expected 4d410300" \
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
FLAG_REGISTERS_SAYS := --says "ID after a write: register 0 read 4d410200, expected 4d410300" \
	--says "ERROR with every cause: ERROR read 0000007f, expected causes 7f under mask 7f and bit 7 1" \
	--says "ERROR after clearing the rest: ERROR read 00000000, expected causes 00 under mask 7f and bit 7 1"

.PHONY: bench-flag-case
check-cases: bench-flag-case

bench-flag-case: $(BENCH_DIR)/applied
	rm -rf $(BENCH_FLAG_CASE)
	mkdir -p $(BENCH_FLAG_CASE)
	printf '%s\n' $(RING_CASE_RTL) $(BENCH_FLAG_RING) sim/macros/*.v sim/cells/*.v $(BENCH_FILES) > $(BENCH_FLAG_CASE)/files.f
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		$(CASE_BUILD_OPTIONS) -Mdir $(BENCH_FLAG_CASE)/obj -o maracas_tb -f $(BENCH_FLAG_CASE)/files.f > $(BENCH_FLAG_CASE)/build.log 2>&1 \
		|| { tail -20 $(BENCH_FLAG_CASE)/build.log; exit 1; }
	$(EXPECT_FAILURE) --exit 0 $(FLAG_SAYS) --says "BENCH FAIL" -- $(BENCH_FLAG_CASE)/obj/maracas_tb $(FLAG_RUN)
	$(EXPECT_FAILURE) --exit 0 $(FLAG_SAYS) --says "BENCH FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(BENCH_FLAG_CASE)/files.f --top maracas_tb $(FLAG_RUN)
	$(EXPECT_FAILURE) --exit 0 $(FLAG_REGISTERS_SAYS) --says "BENCH FAIL" -- \
		$(BENCH_FLAG_CASE)/obj/maracas_tb $(FLAG_REGISTERS_RUN)
	$(EXPECT_FAILURE) --exit 0 $(FLAG_REGISTERS_SAYS) --says "BENCH FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(BENCH_FLAG_CASE)/files.f --top maracas_tb $(FLAG_REGISTERS_RUN)

# the bench on the RTL with the ring of releases 3.0 to 5.0, which takes a clear of ERROR bit 7
# after a report that began after software's last read of ERROR: the reset-flag run's resets that
# fall just after such a read must fail in both simulators
BENCH_READ_CASE := $(CASES)/bench_flag_read
BENCH_READ_RING := tests/cases/maracas_ring_release_3_0.sv
BENCH_READ_SAYS := --says "falling after an ERROR read, one of 4 cycles before: ERROR read 00000000 after a clear served" \
	--says "falling after an ERROR read, one of 24 cycles before: ERROR read 00000000 after a clear served" \
	--says "falling after an ERROR read, one of 12 cycles before: ERROR read 00000000 after a clear served"

.PHONY: bench-flag-read-case
check-cases: bench-flag-read-case

bench-flag-read-case: $(BENCH_DIR)/applied
	rm -rf $(BENCH_READ_CASE)
	mkdir -p $(BENCH_READ_CASE)
	printf '%s\n' $(RING_CASE_RTL) $(BENCH_READ_RING) sim/macros/*.v sim/cells/*.v $(BENCH_FILES) > $(BENCH_READ_CASE)/files.f
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module maracas_tb \
		$(CASE_BUILD_OPTIONS) -Mdir $(BENCH_READ_CASE)/obj -o maracas_tb -f $(BENCH_READ_CASE)/files.f > $(BENCH_READ_CASE)/build.log 2>&1 \
		|| { tail -20 $(BENCH_READ_CASE)/build.log; exit 1; }
	$(EXPECT_FAILURE) --exit 0 $(BENCH_READ_SAYS) --says "BENCH FAIL" -- $(BENCH_READ_CASE)/obj/maracas_tb $(FLAG_RUN)
	$(EXPECT_FAILURE) --exit 0 $(BENCH_READ_SAYS) --says "BENCH FAIL" -- \
		$(BENCH_FOUR_STATE) -f $(BENCH_READ_CASE)/files.f --top maracas_tb $(FLAG_RUN)

# the gate check's bad inputs, from the bench's own make fragment
check-cases: gate-check-cases

# the bench's held and registers runs on a routed netlist, in Verilator with the kit's cell models
# (their UDP state elements replaced) and the macro models, at the grade's core clock; the netlist's
# own folder takes the build and the report
GATE_NETLIST ?= $(PNR_DIR)/final.v
GATE_PERIOD := $(if $(filter 1g20,$(GRADE)),0.833,0.943)
GATE_TESTS ?= held,registers
GATE_JOBS := 4
GATE_OUT = $(dir $(GATE_NETLIST))gate_bench

.PHONY: gate-bench gate-bench-case
gate-bench: $(BENCH_DIR)/applied
	python3 scripts/gate_bench.py $(GATE_NETLIST) --bench $(BENCH_FILES) --design design.json \
		--tests $(GATE_TESTS) --period $(GATE_PERIOD) --jobs $(GATE_JOBS) \
		--build $(GATE_OUT) --report $(GATE_OUT).txt

# a netlist that is not there stops the run before the build
check-cases: gate-bench-case

gate-bench-case: $(BENCH_DIR)/applied
	$(EXPECT_FAILURE) --exit 2 --says "missing file tests/cases/missing_final.v" -- \
		python3 scripts/gate_bench.py tests/cases/missing_final.v --bench $(BENCH_FILES) --design design.json \
		--build $(CASES)/gate_bench --report $(CASES)/gate_bench.txt

# the synthesized netlist with one patch RAM's clock gate enabled by its write enable alone must
# fail the held run; it builds the whole netlist, so it stays out of check-cases
GATE_FAULT_CASE := $(CASES)/gate_level_read_gate

.PHONY: gate-bench-fault-case
gate-bench-fault-case: $(BENCH_DIR)/applied
	rm -rf $(GATE_FAULT_CASE)
	mkdir -p $(GATE_FAULT_CASE)
	python3 tests/cases/gate_level_read_gate.py $(SYNTH_NETLIST) $(GATE_FAULT_CASE)/final.v
	$(EXPECT_FAILURE) --exit 1 --says "MISS +test=held: BENCH FAIL" --says "GATE BENCH FAIL" -- \
		python3 scripts/gate_bench.py $(GATE_FAULT_CASE)/final.v --bench $(BENCH_FILES) --design design.json \
		--tests held --period $(GATE_PERIOD) --jobs $(GATE_JOBS) \
		--build $(GATE_FAULT_CASE)/gate_bench --report $(GATE_FAULT_CASE)/gate_bench.txt

# A flop enable that also feeds a clock gate, with the kit's own models, must give the register on
# the gated clock and the one with the enable in its logic different samples in Verilator; with the
# models of scripts/gate_bench.py they must agree.
GATE_RACE_CASE := $(CASES)/gate_level_enable_race
GATE_RACE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate_race_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-assign unique \
	--x-initial unique --top-module gate_level_enable_race -Mdir $(GATE_RACE_CASE)/$(1) -o case \
	$(2) tests/cases/gate_level_enable_race.v > $(GATE_RACE_CASE)/$(1).log 2>&1 \
	|| { tail -20 $(GATE_RACE_CASE)/$(1).log; exit 1; }

.PHONY: gate-bench-race-case
check-cases: gate-bench-race-case
gate-bench-race-case:
	rm -rf $(GATE_RACE_CASE)
	mkdir -p $(GATE_RACE_CASE)
	$(call gate_race_build,kit,$(GATE_RACE_KIT))
	$(EXPECT_FAILURE) --exit 0 --says "CASE FAIL" -- $(GATE_RACE_CASE)/kit/case +verilator+rand+reset+2
	python3 scripts/gate_bench.py --write-models $(GATE_RACE_CASE)/models > /dev/null
	$(call gate_race_build,models,$(GATE_RACE_CASE)/models/state_models.v $(GATE_RACE_CASE)/models/cells_R.v)
	$(GATE_RACE_CASE)/models/case +verilator+rand+reset+2 | tee $(GATE_RACE_CASE)/models.out
	grep -q "^CASE PASS" $(GATE_RACE_CASE)/models.out

# setup at SS and hold at FF into and out of the registers of the core reset report and the drain
# flag, on the routed layout and the sign-off run's parasitics
NEW_REGISTERS := ring.report_line* ring.reset_line* ring.report_parity* ring.reset_settle* ring.snapshot_renewed* \
	ring.snapshot_parity* ring.snapshot_held* ring.reset_report_sync_*.first* ring.reset_report_sync_*.second* \
	ring.core_reset_sync_*.first* ring.core_reset_sync_*.second* ring.status_renewing* ring.status_held* \
	ring.reset_unread* ring.report_active_last*
new_paths_session = NEW_DEF=$(PNR_DIR)/final.def NEW_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef \
	NEW_SDC=constraints/maracas.sdc NEW_CORNER=$(1) NEW_DELAY=$(2) NEW_REGISTERS="$(NEW_REGISTERS)" NEW_MACROS="$(MACRO_CELLS)" \
	NEW_OUT=$(CHECK_REPORTS)/new_paths/$(1).tsv openroad -exit -no_init -threads 1 scripts/new_paths.tcl \
	> $(CHECK_REPORTS)/new_paths/$(1).log 2>&1 || { tail -5 $(CHECK_REPORTS)/new_paths/$(1).log; exit 1; }

.PHONY: new-paths
new-paths:
	mkdir -p $(CHECK_REPORTS)/new_paths
	$(call new_paths_session,SS,max)
	$(call new_paths_session,FF,min)
	cat $(CHECK_REPORTS)/new_paths/SS.tsv $(CHECK_REPORTS)/new_paths/FF.tsv
