# Hand-off views of the routed block, made from the layout stages' final files, each step in a
# session of its own: laypnr writes the abstract and a timing model for each corner (entered through
# views_model.tcl, which times each input of a gate alone, as sign-off does), and OpenROAD,
# the extractor and timer that sign-off runs, extracts the parasitics once for the three corners and
# writes the constraints of each mode. The netlist and the GDS are copied beside them.

TOP ?= maracas
PNR_DIR ?= $(BUILD)/pnr
VIEWS_DIR ?= $(BUILD)/views
VIEWS_TOOL ?= laypnr
VIEWS_TIMER ?= openroad -no_splash -no_init
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_SCRIPTS := flow/views.tcl flow/settings.tcl $(GRADE_SETTINGS)
VIEWS_SDC ?= constraints/maracas.sdc
VIEWS_KEEP_DRIVERS ?= 0
VIEWS_MODEL_SCRIPT ?= tools/views_model.tcl
VIEWS_MODEL_SCRIPTS := $(VIEWS_SCRIPTS) $(filter-out flow/views.tcl,$(VIEWS_MODEL_SCRIPT))
VIEWS_ENV := PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) PNR_SDC=$(VIEWS_SDC) \
	VIEWS_KEEP_DRIVERS=$(VIEWS_KEEP_DRIVERS)
VIEWS_FILES := $(VIEWS_DIR)/$(TOP).lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds

.PHONY: views
views: $(VIEWS_FILES)

# one session after another, so that each has the whole thread budget
.NOTPARALLEL: views

# one session of flow/views.tcl: step, tool, and the script that enters it if not flow/views.tcl
define views_session
@mkdir -p $(VIEWS_DIR)/logs
@echo "views $(1)"
@start=$$(date +%s); \
$(VIEWS_ENV) VIEWS_STEP=$(1) $(2) -exit $(or $(3),flow/views.tcl) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(1).log; rm -f $@; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS_DIR)/logs/run_times.txt
endef

$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/final.def $(VIEWS_SCRIPTS)
	$(call views_session,abstract,$(VIEWS_TOOL))

$(VIEWS_DIR)/$(TOP)_SS.spef: $(PNR_DIR)/final.def $(VIEWS_SCRIPTS)
	$(call views_session,parasitics,$(VIEWS_TIMER))

$(VIEWS_DIR)/$(TOP)_TT.spef $(VIEWS_DIR)/$(TOP)_FF.spef: $(VIEWS_DIR)/$(TOP)_SS.spef
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(PNR_DIR)/final.def $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_SDC) $(VIEWS_MODEL_SCRIPTS)
	$(call views_session,$*,$(VIEWS_TOOL),$(VIEWS_MODEL_SCRIPT))

$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/$(TOP)_%.sdc: \
		$(PNR_DIR)/final.def $(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_SDC) $(VIEWS_SCRIPTS)
	$(call views_session,$*,$(VIEWS_TIMER))

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/$(TOP).%: $(PNR_DIR)/final.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
