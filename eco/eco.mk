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
