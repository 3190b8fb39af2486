# Metal revision 1 of the grade that GRADE names, on release 1.2's routed database of that grade:
# the patched RTL's synthesis (the reference of sign-off's equivalence check), the layout change
# that flow/eco.tcl makes in laypnr (the router's edit session through eco_route.tcl), its GDS,
# picture and hand-off views. A step is redone when the content of one of its inputs changes.

ECO_DIR := $(BUILD)/$(ECO_REVISION)
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_MAPPING := eco/spares_$(GRADE).tsv
# the grade's release 1.2 layout, named from BUILD so that a view step given PNR_DIR keeps it
ECO_BASE := $(BUILD)/pnr
ECO_START := $(ECO_BASE)/5_route.odb
ECO_ROUTE_HOOKS := tools/eco_route.tcl
ECO_INPUTS := $(ECO_START) $(ECO_MAPPING) flow/eco.tcl $(ECO_ROUTE_HOOKS) $(PNR_COMMON)

.PHONY: eco eco-synth eco-equiv eco-layout eco-gds eco-picture eco-views eco-masks

eco: eco-synth eco-layout eco-gds eco-picture eco-views

eco-synth: eco-sources
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv: eco-synth
	$(MAKE) equiv SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_DIR)/eqcheck

eco-layout: $(ECO_PNR_DIR)/final.def
eco-gds: $(ECO_PNR_DIR)/final.gds
eco-picture: $(ECO_PNR_DIR)/final.png

$(ECO_PNR_DIR)/eco.sum: $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO_PNR_DIR)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/5_route.odb &: $(ECO_PNR_DIR)/eco.sum
	@echo "layout stage $(ECO_REVISION) of $(GRADE)"
	@start=$$(date +%s); \
	PNR_DIR=$(ECO_PNR_DIR) ECO_START=$(ECO_START) ECO_MAPPING=$(ECO_MAPPING) ECO_ROUTE_HOOKS=$(ECO_ROUTE_HOOKS) \
		$(PNR_TOOL) -exit flow/eco.tcl > $(ECO_PNR_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/eco.log; rm -f $(ECO_PNR_DIR)/final.def; exit 1; }; \
	echo "$(ECO_REVISION) $$(( $$(date +%s) - start )) s" >> $(ECO_PNR_DIR)/run_times.txt
	cp $(ECO_BASE)/feed_points.toml $(ECO_PNR_DIR)/feed_points.toml

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/gds_merge.py
	$(PNR_KLAYOUT) -zz -rd layout_def=$(ECO_PNR_DIR)/final.def -rd layout_gds=$@ -r flow/gds_merge.py \
		> $(ECO_PNR_DIR)/final_gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/final_gds.log; exit 1; }

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(ECO_PNR_DIR)/final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(PNR_PICTURE_TOOL) -exit flow/picture.tcl > $(ECO_PNR_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/final_picture.log; exit 1; }

eco-views: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds
	$(MAKE) views PNR_DIR=$(ECO_PNR_DIR) VIEWS_DIR=$(ECO_DIR)/views

# the masks of the revision: the GDS layers that differ from release 1.2's, which may only be the
# planned V1, M2, V2 and M3 (flow/settings.tcl, metal revision)
ECO_MASKS := 21/0 20/0 25/0 30/0
eco-masks: $(ECO_PNR_DIR)/final.gds $(ECO_BASE)/final.gds
	python3 scripts/gds_layers.py $(ECO_BASE)/final.gds $(ECO_PNR_DIR)/final.gds --may-differ $(ECO_MASKS) \
		--report $(ECO_DIR)/masks.txt

# the revision's layout stage stops on a mapping that names a cell the layout does not hold; the
# placed database serves as the start, since the stage reads the mapping before it routes
.PHONY: eco-mapping-case
check-cases: eco-mapping-case

eco-mapping-case: $(PNR_DIR)/3_place.odb
	mkdir -p $(CASES)/eco
	$(EXPECT_FAILURE) --says "the mapping names spare_nowhere_inv_0, which the layout does not hold" -- \
		env PNR_DIR=$(CASES)/eco ECO_START=$(PNR_DIR)/3_place.odb ECO_MAPPING=tests/cases/eco_mapping_unknown.tsv \
		ECO_ROUTE_HOOKS=$(ECO_ROUTE_HOOKS) $(PNR_TOOL) -exit flow/eco.tcl
