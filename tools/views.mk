# Hand-off views of the routed block, made from the layout stages' final files: the abstract,
# and a timing model and parasitics for each corner, each written by laypnr in a session of its
# own. The netlist, the constraints and the GDS are copied beside them.

TOP ?= maracas
PNR_DIR ?= build/pnr
VIEWS_DIR ?= build/views
VIEWS_TOOL ?= laypnr
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_SCRIPTS := flow/views.tcl flow/settings.tcl
VIEWS_ENV := PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_FILES := $(VIEWS_DIR)/$(TOP).lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP).gds

.PHONY: views
views: $(VIEWS_FILES)

# one session after another, so that each has the whole thread budget
.NOTPARALLEL: views

# one laypnr session of flow/views.tcl: the abstract, or one corner's model and parasitics
define views_session
@mkdir -p $(VIEWS_DIR)/logs
@echo "views $(1)"
@start=$$(date +%s); \
$(VIEWS_ENV) VIEWS_STEP=$(1) $(VIEWS_TOOL) -exit flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(1).log; rm -f $@; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS_DIR)/logs/run_times.txt
endef

$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/final.def $(VIEWS_SCRIPTS)
	$(call views_session,abstract)

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(PNR_DIR)/final.def $(PNR_DIR)/final.sdc $(VIEWS_SCRIPTS)
	$(call views_session,$*)

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/$(TOP).%: $(PNR_DIR)/final.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
