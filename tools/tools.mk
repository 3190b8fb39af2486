PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM

TOP := maracas
SDC_FILE := constraints/maracas.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

THREADS := 8

# slow corner, RVT first (flops and clock gates), then LVT; SLVT only if timing needs it
SYNTH_THRESHOLDS := RVT LVT
liberty_set = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
MACRO_LIBERTY := $(LIBERTY_DIR)/$(PATCH_RAM_CELL).lib $(LIBERTY_DIR)/fakeregfile_128x64.lib
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_THRESHOLDS),$(call liberty_set,$(vt))) $(MACRO_LIBERTY)
SYNTH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(PATCH_RAM_CELL).lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# synthesis
SYNTH_DIR := $(SYNTH_BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAMP := $(shell date +%Y%m%d-%H%M%S)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/cell_table.tcl
	mkdir -p $(SYNTH_DIR)/logs
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	@echo "gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SDC_FILE) RTL_FILES > $(SYNTH_DIR)/logs/synth-$(SYNTH_STAMP).log"
	@SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" \
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SDC_FILE) $(RTL_FILES) \
		> $(SYNTH_DIR)/logs/synth-$(SYNTH_STAMP).log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/logs/synth-$(SYNTH_STAMP).log; exit 1; }
	ln -sf logs/synth-$(SYNTH_STAMP).log $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-04[0-2]|PROOF-001|OUT-012' $(SYNTH_DIR)/synth.log
	tclsh tools/cell_table.tcl $(SYNTH_DIR) $(TOP) > $(SYNTH_DIR)/cell_table.txt
	cat $(SYNTH_DIR)/cell_table.txt

# equivalence of a netlist with the RTL, run in the real folder with its inputs one level below
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(SYNTH_BUILD)/eqcheck
EQUIV_RESULT := $(EQUIV_DIR)/passed
EQUIV_WALL_S := 3600
EQUIV_THREADS := $(THREADS)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SYNTH_LIBERTY)))

$(EQUIV_RESULT): $(EQUIV_NETLIST) $(RTL_FILES) tools/eqcheck.yaml.in tools/strip_port.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "gatesyn ref --top $(TOP) --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v RTL_FILES"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.findings $(RTL_FILES) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	tclsh tools/strip_port.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@golden_x=free; \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/reference.findings; then \
		echo "the reference holds unknown values, so they match any value of the netlist"; golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
		tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml; \
	echo "job file $(EQUIV_DIR)/job.yaml, golden_x: $$golden_x"
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
	touch $(EQUIV_RESULT)

# testbench runs in Verilator and in the four-state simulator
BENCH_FOUR_STATE := poppy sim

bench-local:
	python3 tests/run_bench.py --four-state "$(BENCH_FOUR_STATE)" --jobs 4
