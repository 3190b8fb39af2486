include tools/xcheck.mk

CHECK_THREADS := 2
CHECK_REPORTS := build/checks

# inputs of the placed design; after routing, make signoff passes CHECK_NETLIST=build/pnr/final.v,
# CHECK_SCAN_NETLIST=build/pnr/final.def, CHECK_TIMING_DEF=build/pnr/final.def and
# CHECK_TIMING_OPTIONS="--parasitics extract --propagated"
CHECK_NETLIST ?= build/syn/maracas.v
CHECK_BENCH_LOG ?= build/tb/verilator_test-workload.log
CHECK_SIGNOFF_REPORT ?= build/signoff/maracas/report.json
CHECK_PLACED_DEF ?= build/pnr/3_place.def
CHECK_SCAN_CHAINS ?= build/pnr/scan_chains.tsv
CHECK_SCAN_NETLIST ?= $(CHECK_PLACED_DEF)
CHECK_TIMING_DEF ?= $(CHECK_PLACED_DEF)
CHECK_TIMING_OPTIONS ?=

.PHONY: check-xcheck check-slvt check-latency check-ir check-floorplan check-scan check-timing check-cases

check-xcheck:
	python3 scripts/xcheck.py --simulator "$(XCHECK_SIMULATOR)" --failure-pattern "$(XCHECK_FAILURE)" \
		--build $(CHECK_REPORTS)/xcheck --report $(CHECK_REPORTS)/xcheck.txt

check-slvt:
	python3 scripts/slvt_share.py $(CHECK_NETLIST) --report $(CHECK_REPORTS)/slvt_share.txt

check-latency:
	python3 scripts/latency.py $(CHECK_BENCH_LOG) --report $(CHECK_REPORTS)/latency.txt

check-ir:
	python3 scripts/ir_drop.py $(CHECK_SIGNOFF_REPORT) --report $(CHECK_REPORTS)/ir_drop.txt

check-floorplan:
	python3 scripts/floorplan_check.py $(CHECK_PLACED_DEF) --chains $(CHECK_SCAN_CHAINS) \
		--report $(CHECK_REPORTS)/floorplan.txt

check-scan:
	python3 scripts/scan_shift.py $(CHECK_SCAN_NETLIST) --chains $(CHECK_SCAN_CHAINS) --threads $(CHECK_THREADS) \
		--build $(CHECK_REPORTS)/scan_shift --report $(CHECK_REPORTS)/scan_shift.txt

check-timing:
	python3 scripts/placed_timing.py $(CHECK_TIMING_DEF) $(CHECK_TIMING_OPTIONS) --threads $(CHECK_THREADS) \
		--out $(CHECK_REPORTS)/timing --reports $(CHECK_REPORTS)

# every check above, run on its bad input, must fail
CASES := $(CHECK_REPORTS)/cases
EXPECT_FAILURE := python3 scripts/expect_failure.py

check-cases:
	$(EXPECT_FAILURE) --says "of register 3" -- \
		python3 scripts/xcheck.py --simulator "$(XCHECK_SIMULATOR)" --patch tests/cases/xcheck_ring_error_reset.patch \
		--build $(CASES)/xcheck --report $(CASES)/xcheck.txt
	$(EXPECT_FAILURE) --says "SLVT share 50.0% is above 35%" -- \
		python3 scripts/slvt_share.py tests/cases/slvt_heavy.v --report $(CASES)/slvt_share.txt
	$(EXPECT_FAILURE) --says "21 cycles is above 20" -- \
		python3 scripts/latency.py tests/cases/latency_long.log --report $(CASES)/latency.txt
	$(EXPECT_FAILURE) --says "VDD drops 2.410%" -- \
		python3 scripts/ir_drop.py tests/cases/ir_drop_high.json --report $(CASES)/ir_drop.txt
	$(EXPECT_FAILURE) --says "utilization 37.3%" --says "orientation S" --says "not flush" --says "mirror images" \
		--says "inside its keep-out" --says "tpl_valid" --says "above M7" --says "spare_flop" --says "chain 3 holds" -- \
		python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def --chains tests/cases/floorplan_bad_chains.tsv \
		--report $(CASES)/floorplan.txt
	$(EXPECT_FAILURE) --says "chain 1 returns" -- \
		python3 scripts/scan_shift.py tests/cases/scan_cut.v --chains tests/cases/scan_cut_chains.tsv \
		--threads $(CHECK_THREADS) --build $(CASES)/scan_shift --report $(CASES)/scan_shift.txt
	$(EXPECT_FAILURE) --says "negative slack" --says "match no pattern" --says "has no copy" -- \
		python3 scripts/placed_timing.py $(CHECK_PLACED_DEF) --sdc tests/cases/maracas_tight.sdc \
		--stage-map tests/cases/stage_map_incomplete.tsv --threads $(CHECK_THREADS) --out $(CASES)/timing --reports $(CASES)
