# Layout stages, each run in laypnr from the database that the stage before it saved. A stage is
# redone when the content of one of its inputs changes: its inputs' checksums are kept in a .sum
# file that is only rewritten when they differ.

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FILE)
PNR_TOOL ?= laypnr
PNR_PICTURE_TOOL ?= openroad
PNR_KLAYOUT ?= klayout
PNR_COMMON := flow/settings.tcl flow/open.tcl $(GRADE_SETTINGS)
PNR_ENV := PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)

.PHONY: pnr pnr-floorplan pnr-scan pnr-place pnr-check pnr-cts pnr-route pnr-gds pnr-picture FORCE
FORCE:

pnr: pnr-gds pnr-picture
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-scan: $(PNR_DIR)/2_scan.odb
pnr-place: $(PNR_DIR)/3_place.odb
pnr-cts: $(PNR_DIR)/4_cts.odb
pnr-route: $(PNR_DIR)/5_route.odb
pnr-gds: $(PNR_DIR)/final.gds
pnr-picture: $(PNR_DIR)/final.png

# checksums of a step's inputs, rewritten only when they change: name, inputs
define pnr_sum
$(PNR_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $(PNR_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# stage name, inputs, script, further outputs
define pnr_stage
$(call pnr_sum,$(1),$(2))

$(PNR_DIR)/$(1).odb $(4) &: $(PNR_DIR)/$(1).sum
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$(PNR_ENV) $(PNR_TOOL) -exit $(3) > $(PNR_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(PNR_DIR)/$(1).log; rm -f $$@; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_DIR)/run_times.txt
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST) $(PNR_SDC),flow/floorplan.tcl,\
	$(PNR_DIR)/1_floorplan.def $(PNR_DIR)/feed_points.toml))
$(eval $(call pnr_stage,2_scan,flow/scan_swap.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/1_floorplan.odb,flow/scan_swap.tcl,$(PNR_DIR)/2_scan.def))
$(eval $(call pnr_stage,3_place,flow/place.tcl flow/clone.tcl flow/scan_stitch.tcl flow/spares.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/2_scan.odb,\
	flow/place.tcl,$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.tsv $(PNR_DIR)/clones.tsv \
	$(PNR_DIR)/clone_candidates.tsv))
$(eval $(call pnr_stage,4_cts,flow/cts.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/3_place.odb,flow/cts.tcl,$(PNR_DIR)/4_cts.def))
ifeq ($(PNR_ECO),)
$(eval $(call pnr_stage,5_route,flow/route.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/4_cts.odb $(PNR_DIR)/scan_chains.tsv,\
	flow/route.tcl,$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.sdc))
else
# a scripted change on the routed database, which then gives the final files
$(eval $(call pnr_stage,5_route,flow/route.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/4_cts.odb $(PNR_DIR)/scan_chains.tsv,\
	flow/route.tcl,))
$(eval $(call pnr_sum,6_eco_list,flow/eco_list.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/5_route.odb))
$(PNR_DIR)/eco_swaps.tsv: $(PNR_DIR)/6_eco_list.sum
	@echo "layout stage 6_eco_list"
	$(PNR_ENV) $(PNR_TOOL) -exit flow/eco_list.tcl > $(PNR_DIR)/6_eco_list.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/6_eco_list.log; rm -f $@; exit 1; }
$(eval $(call pnr_stage,6_eco,flow/eco.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_DIR)/5_route.odb $(PNR_DIR)/eco_swaps.tsv,\
	flow/eco.tcl,$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.sdc))
endif

# placed design held to its constraints, macros and supplies, as CI runs it
pnr-check: $(PNR_DIR)/3_place.odb
	$(PNR_ENV) $(PNR_TOOL) -exit flow/check_place.tcl > $(PNR_DIR)/3_place_checks.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/3_place_checks.log; exit 1; }

# Equivalence of the placed netlist in two jobs: make equiv proves the synthesized netlist equal to
# the RTL, and this job proves it equal to the placed netlist. The placed netlist is the golden here
# because its register copies can power up unlike their sources, which the synthesized netlist
# cannot follow; the job shows that every power-up of the synthesized netlist acts as one of the
# placed netlist, with each copy starting like its source. Scan enable is held low and scan_out is
# taken off both netlists, as in make equiv.
EQUIV_PLACED_NETLIST ?= $(PNR_DIR)/3_place.v
EQUIV_PLACED_DIR ?= $(BUILD)/eqcheck_place
EQUIV_PLACED_WALL_S := 600

.PHONY: equiv-place
equiv-place: $(EQUIV_RESULT) $(EQUIV_PLACED_DIR)/passed

$(EQUIV_PLACED_DIR)/passed: $(EQUIV_PLACED_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_placed.yaml.in tools/strip_port.tcl
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	tclsh tools/strip_port.tcl $(EQUIV_PLACED_NETLIST) $(EQUIV_PLACED_DIR)/in/placed.v scan_out
	tclsh tools/strip_port.tcl $(SYNTH_NETLIST) $(EQUIV_PLACED_DIR)/in/synthesized.v scan_out
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@WALL@|$(EQUIV_PLACED_WALL_S)|" tools/eqcheck_placed.yaml.in > $(EQUIV_PLACED_DIR)/job.yaml
	@echo "job file $(EQUIV_PLACED_DIR)/job.yaml, threads $(EQUIV_THREADS)"
	@start=$$(date +%s); \
	cd $$(realpath $(EQUIV_PLACED_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
		exit $$status
	touch $@

# The placed netlist with the D input of its first register copy moved to another bit's D net must
# fail that job with a difference.
EQUIV_PLACED_CASE = $(CASES)/equiv_placed
.PHONY: equiv-place-case
check-cases: equiv-place-case

equiv-place-case: $(PNR_DIR)/3_place.v $(SYNTH_NETLIST)
	rm -rf $(EQUIV_PLACED_CASE)
	mkdir -p $(EQUIV_PLACED_CASE)
	python3 tests/cases/netlist_copy_rewired.py $(PNR_DIR)/3_place.v $(EQUIV_PLACED_CASE)/placed.v
	$(EXPECT_FAILURE) --exit 2 --says "Verdict: NOT-EQUIVALENT (exit 1)" -- \
		$(MAKE) --no-print-directory $(EQUIV_PLACED_CASE)/job/passed EQUIV_PLACED_NETLIST=$(EQUIV_PLACED_CASE)/placed.v \
		EQUIV_PLACED_DIR=$(EQUIV_PLACED_CASE)/job EQUIV_THREADS=$(CHECK_THREADS)

# GDS: the cells' layouts merged into the routed DEF
$(eval $(call pnr_sum,final_gds,$(PNR_DIR)/final.def flow/gds_merge.py flow/settings.tcl $(GRADE_SETTINGS)))
$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.sum
	$(PNR_KLAYOUT) -zz -rd layout_def=$(PNR_DIR)/final.def -rd layout_gds=$@ -r flow/gds_merge.py \
		> $(PNR_DIR)/final_gds.log 2>&1 || { tail -20 $(PNR_DIR)/final_gds.log; exit 1; }

# layout picture
$(eval $(call pnr_sum,final_png,$(PNR_DIR)/final.def flow/picture.tcl flow/settings.tcl $(GRADE_SETTINGS)))
$(PNR_DIR)/final.png: $(PNR_DIR)/final_png.sum
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(PNR_PICTURE_TOOL) -exit flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/final_picture.log; exit 1; }

# The floorplan stage stops on a pin file that leaves a port without a place: here release 1.2's
# pin file less the line of ring_out_valid, read by a copy of the flow's scripts whose settings
# name it.
PIN_CASE = $(CASES)/floorplan_pins
.PHONY: floorplan-pins-case
check-cases: floorplan-pins-case

floorplan-pins-case: $(PNR_NETLIST) $(PNR_SDC)
	rm -rf $(PIN_CASE)
	mkdir -p $(PIN_CASE)/flow $(PIN_CASE)/pnr
	cp flow/*.tcl $(PIN_CASE)/flow/
	grep -v -- "-pin_name {ring_out_valid} " flow/pins_release_1_2.tcl > $(PIN_CASE)/pins_missing_port.tcl
	sed -i 's#^set pin_places .*#set pin_places $(PIN_CASE)/pins_missing_port.tcl#' $(PIN_CASE)/flow/settings.tcl
	grep -q "^set pin_places $(PIN_CASE)/pins_missing_port.tcl" $(PIN_CASE)/flow/settings.tcl
	$(EXPECT_FAILURE) --says "pins_missing_port.tcl gives no place for the port ring_out_valid" -- \
		env PNR_DIR=$(PIN_CASE)/pnr PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
		$(PNR_TOOL) -exit $(PIN_CASE)/flow/floorplan.tcl

# The floorplan stage stops on a pin that the placer moved off its place: here the compact outline
# with the ring pins left at release 3.0's heights, where scan_in[12] takes the track of
# ring_in_data[6].
TRACK_CASE = $(CASES)/floorplan_track
.PHONY: floorplan-track-case
check-cases: floorplan-track-case

floorplan-track-case: $(PNR_NETLIST) $(PNR_SDC)
	rm -rf $(TRACK_CASE)
	mkdir -p $(TRACK_CASE)/flow $(TRACK_CASE)/pnr/reports
	cp flow/*.tcl $(TRACK_CASE)/flow/
	sed -i 's#RIGHT {x edge y -0.864}#RIGHT {x edge}#' $(TRACK_CASE)/flow/outline_compact.tcl
	grep -q "RIGHT {x edge} LEFT" $(TRACK_CASE)/flow/outline_compact.tcl
	$(EXPECT_FAILURE) --says "another pin holds its track" -- \
		env MARACAS_OUTLINE=compact PNR_DIR=$(TRACK_CASE)/pnr PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
		$(PNR_TOOL) -exit $(TRACK_CASE)/flow/floorplan.tcl
