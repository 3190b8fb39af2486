# ring-level bench of the core reset report, at both grades' core periods and with each synchronizer
# model: the RTL's two-flop synchronizer, and the bench's model in which half of the input changes
# resolve a cycle late (three) or every change in the last quarter period before an edge does (near)
RING_BUILD := build/ring
RING_EVENTS ?= 10000
RING_SEED ?= 1
RING_PERIODS := 943 833
RING_MODELS := two three near
RING_LATE_two :=
RING_LATE_three := +late_share=50 +late_window=100
RING_LATE_near := +late_share=100 +late_window=25

RING_BENCH := tb/maracas_ring_tb.sv
RING_SLOW_SYNC := tb/maracas_sync_slow.sv
RING_TWO_FILES := rtl/maracas_ring.sv rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(RING_BENCH)
RING_SLOW_FILES := rtl/maracas_ring.sv rtl/maracas_reset_sync.sv $(RING_SLOW_SYNC) $(RING_BENCH)

# Release 3.0's ring bench, the patched copy in $(BENCH_DIR), adds the checks of ERROR bit 7 and
# runs two more models, in which only the report's or only the toggle's synchronizer takes three
# cycles, so that the two resolve a cycle apart.
FLAG_BUILD := $(RING_BUILD)/flag
FLAG_BENCH := $(BENCH_DIR)/$(RING_BENCH)
FLAG_SLOW_SYNC := $(BENCH_DIR)/$(RING_SLOW_SYNC)
FLAG_MODELS := $(RING_MODELS) report_late toggle_late
RING_LATE_report_late := +late_share=100 +late_window=100 +late_only=reset_report_sync
RING_LATE_toggle_late := +late_share=100 +late_window=100 +late_only=toggle_sync

RING_BUILD_THREADS := 4

# $(1) build folder, $(2) defines and sources, $(3) top module if not maracas_ring_tb
ring_verilate = rm -rf $(1) && mkdir -p $(1) && \
	verilator --binary --timing -j $(RING_BUILD_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	--top-module $(or $(3),maracas_ring_tb) -Mdir $(1) -o $(or $(3),maracas_ring_tb) $(2) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }

# $(1) build folder, $(2) model, $(3) core period in ps; the shell variable failed collects the verdict
ring_sweep = log=$(1)/$(2)-$(3).run.log; \
	$(1)/$(if $(filter two,$(2)),two,slow)/maracas_ring_tb +clock_ps=$(3) +seed=$(RING_SEED) \
		+events=$(RING_EVENTS) $(RING_LATE_$(2)) > $$log 2>&1; \
	status=$$?; \
	{ echo "$(2) $(3) ps: exit $$status"; grep "^RING \|^MISMATCH" $$log; } >> $(1)/sweeps.txt; \
	if [ $$status -ne 0 ] || ! grep -q "^RING PASS" $$log; then failed=1; echo "ring sweep $(2) at $(3) ps failed, see $$log"; fi;

# The report bench places a second core reset on a fine grid around the first one's renewed
# snapshot and runs software's clear of ERROR bit 7 around a reset, with the models of release
# 3.0's ring bench.
REPORT_BUILD := $(RING_BUILD)/report
REPORT_BENCH := tb/maracas_report_tb.sv
REPORT_LINES := ^REPORT \(RUN\|EXACT\|SWEEP\|GAP\|SHORT\|BESIDE\|FLAG\|MISMATCHES\|PASS\|FAIL\)

# $(1) build folder, $(2) model, $(3) core period in ps; the shell variable failed collects the verdict
report_run = log=$(1)/$(2)-$(3).run.log; \
	$(1)/$(if $(filter two,$(2)),two,slow)/maracas_report_tb +clock_ps=$(3) +seed=$(RING_SEED) $(RING_LATE_$(2)) > $$log 2>&1; \
	status=$$?; \
	{ echo "$(2) $(3) ps: exit $$status"; grep "$(REPORT_LINES)\|^MISMATCH" $$log; } >> $(1)/runs.txt; \
	if [ $$status -ne 0 ] || ! grep -q "^REPORT PASS" $$log; then failed=1; echo "report bench $(2) at $(3) ps failed, see $$log"; fi;

REPORT_RUNS = $(foreach model,$(FLAG_MODELS),$(foreach period,$(RING_PERIODS),$(call report_run,$(REPORT_BUILD),$(model),$(period))))
REPORT_SUMMARY = grep "^[a-z_]* [0-9]* ps\|^REPORT EXACT\|^REPORT SWEEP\|^REPORT GAP\|^REPORT SHORT\|^REPORT BESIDE\|^REPORT FLAG\|^REPORT MISMATCHES" $(REPORT_BUILD)/runs.txt;

.PHONY: check-ring check-ring-case ring-flag-case ring-flag-mutant-cases check-report check-report-case

$(RING_BUILD)/two/maracas_ring_tb: $(RING_TWO_FILES)
	$(call ring_verilate,$(RING_BUILD)/two,$(RING_TWO_FILES))

$(RING_BUILD)/slow/maracas_ring_tb: $(RING_SLOW_FILES)
	$(call ring_verilate,$(RING_BUILD)/slow,-DRING_SLOW_SYNC $(RING_SLOW_FILES))

$(FLAG_BUILD)/two/maracas_ring_tb: rtl/maracas_ring.sv rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(BENCH_DIR)/applied
	$(call ring_verilate,$(FLAG_BUILD)/two,rtl/maracas_ring.sv rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(FLAG_BENCH))

$(FLAG_BUILD)/slow/maracas_ring_tb: rtl/maracas_ring.sv rtl/maracas_reset_sync.sv $(BENCH_DIR)/applied
	$(call ring_verilate,$(FLAG_BUILD)/slow,-DRING_SLOW_SYNC rtl/maracas_ring.sv rtl/maracas_reset_sync.sv $(FLAG_SLOW_SYNC) $(FLAG_BENCH))

$(REPORT_BUILD)/two/maracas_report_tb: rtl/maracas_ring.sv rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(REPORT_BENCH)
	$(call ring_verilate,$(REPORT_BUILD)/two,rtl/maracas_ring.sv rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(REPORT_BENCH),maracas_report_tb)

$(REPORT_BUILD)/slow/maracas_report_tb: rtl/maracas_ring.sv rtl/maracas_reset_sync.sv $(REPORT_BENCH) $(BENCH_DIR)/applied
	$(call ring_verilate,$(REPORT_BUILD)/slow,-DRING_SLOW_SYNC rtl/maracas_ring.sv rtl/maracas_reset_sync.sv $(FLAG_SLOW_SYNC) \
		$(REPORT_BENCH),maracas_report_tb)

# release 2.0's bench with its three models, then release 3.0's with five, then the report bench
# with the same five; every run comes before the verdict, so that one failure does not hide another
check-ring: $(RING_BUILD)/two/maracas_ring_tb $(RING_BUILD)/slow/maracas_ring_tb
check-ring: $(FLAG_BUILD)/two/maracas_ring_tb $(FLAG_BUILD)/slow/maracas_ring_tb
check-ring: $(REPORT_BUILD)/two/maracas_report_tb $(REPORT_BUILD)/slow/maracas_report_tb
	rm -f $(RING_BUILD)/*.run.log $(RING_BUILD)/sweeps.txt $(FLAG_BUILD)/*.run.log $(FLAG_BUILD)/sweeps.txt
	rm -f $(REPORT_BUILD)/*.run.log $(REPORT_BUILD)/runs.txt
	@failed=0; \
	$(foreach model,$(RING_MODELS),$(foreach period,$(RING_PERIODS),$(call ring_sweep,$(RING_BUILD),$(model),$(period)))) \
	$(foreach model,$(FLAG_MODELS),$(foreach period,$(RING_PERIODS),$(call ring_sweep,$(FLAG_BUILD),$(model),$(period)))) \
	$(REPORT_RUNS) \
	echo "release 2.0's ring bench"; \
	grep "^RING WORST\|^RING SHORTEST\|^RING LONGEST\|^[a-z]* [0-9]* ps" $(RING_BUILD)/sweeps.txt; \
	echo "release 3.0's ring bench"; \
	grep "^RING WORST\|^RING SHORTEST\|^RING LONGEST\|^RING FLAG\|^[a-z_]* [0-9]* ps" $(FLAG_BUILD)/sweeps.txt; \
	echo "report bench"; \
	$(REPORT_SUMMARY) \
	exit $$failed

# the report bench alone
check-report: $(REPORT_BUILD)/two/maracas_report_tb $(REPORT_BUILD)/slow/maracas_report_tb
	rm -f $(REPORT_BUILD)/*.run.log $(REPORT_BUILD)/runs.txt
	@failed=0; \
	$(REPORT_RUNS) \
	$(REPORT_SUMMARY) \
	exit $$failed

# the ring of commit d697396, before the reset report's two fixes: a short reset that shows in
# bit 0 and then reads 00 with the fields from before it, and with a synchronizer that takes three
# cycles, a core reset ending inside the handshake reset that leaves bit 1 stuck
RING_CASE := $(CASES)/ring
RING_CASE_RING := tests/cases/maracas_ring_before_report_fixes.sv

check-ring-case:
	$(call ring_verilate,$(RING_CASE)/two,$(RING_CASE_RING) rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(RING_BENCH))
	$(call ring_verilate,$(RING_CASE)/slow,-DRING_SLOW_SYNC $(RING_CASE_RING) rtl/maracas_reset_sync.sv $(RING_SLOW_SYNC) $(RING_BENCH))
	$(EXPECT_FAILURE) --says "after that reset showed" --says "bit 1 reads 1 again after bits 1:0 read 00" -- \
		$(RING_CASE)/two/maracas_ring_tb +clock_ps=943 +seed=$(RING_SEED) +events=$(RING_EVENTS)
	$(EXPECT_FAILURE) --says "after that reset showed" --says "STATUS bit 1 still reads 1" -- \
		$(RING_CASE)/slow/maracas_ring_tb +clock_ps=943 +seed=$(RING_SEED) +events=$(RING_EVENTS) $(RING_LATE_three)

# release 2.0's ring module, which reads ERROR bit 7 as 0, must fail the flag's checks, the check
# beside bits 1:0 among them, with the two-cycle model and with the report's synchronizer a cycle late
RING_FLAG_CASE := $(CASES)/ring_flag
RING_FLAG_CASE_RING := tests/cases/maracas_ring_release_2_0.sv
RING_FLAG_SAYS := --says "RING MISMATCHES flag late" --says "RING MISMATCHES flag bound" \
	--says "after STATUS showed the report of core reset" --says "RING MISMATCHES flag beside bit 1"

ring-flag-case: $(BENCH_DIR)/applied
	$(call ring_verilate,$(RING_FLAG_CASE)/two,$(RING_FLAG_CASE_RING) rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(FLAG_BENCH))
	$(call ring_verilate,$(RING_FLAG_CASE)/slow,-DRING_SLOW_SYNC $(RING_FLAG_CASE_RING) rtl/maracas_reset_sync.sv \
		$(FLAG_SLOW_SYNC) $(FLAG_BENCH))
	$(EXPECT_FAILURE) $(RING_FLAG_SAYS) -- \
		$(RING_FLAG_CASE)/two/maracas_ring_tb +clock_ps=943 +seed=$(RING_SEED) +events=$(RING_EVENTS)
	$(EXPECT_FAILURE) $(RING_FLAG_SAYS) -- \
		$(RING_FLAG_CASE)/slow/maracas_ring_tb +clock_ps=943 +seed=$(RING_SEED) +events=$(RING_EVENTS) $(RING_LATE_report_late)

# Hand mutants of the flag and the report (tests/cases/ring_flag_mutant_N.patch on a copy of the
# ring module). Mutants 1 to 4 change bit 7 for one ring cycle, next to a read of bit 1, so the
# second ring of a bench must catch them. Mutant 1 shows only at 833 ps, where the report level of
# a reset of four cycles can span two ring edges, and only when its synchronizer resolves the rise a
# cycle late and the fall on time; mutant 3 only when the report's synchronizer resolves a cycle
# after the reset's. Mutant 2 (the load of a snapshot taken in the reset left out of bit 7's set
# terms) is not run: the same load sets the renewing flag, and the report level that bit 7 reads is
# seen at most a ring cycle after that load, so no read of bit 7 can differ.
RING_MUTANTS := $(CASES)/ring_flag_mutants
ring_mutant_files_two = $(1) rtl/maracas_reset_sync.sv rtl/maracas_sync.sv $(if $(2),$(REPORT_BENCH),$(FLAG_BENCH))
ring_mutant_files_slow = -DRING_SLOW_SYNC $(1) rtl/maracas_reset_sync.sv $(FLAG_SLOW_SYNC) $(if $(2),$(REPORT_BENCH),$(FLAG_BENCH))
RING_MUTANT_BESIDE := --says "RING MISMATCHES flag beside bit 1" --says "in the ring cycle in which STATUS reads"

# $(1) mutant, $(2) synchronizer model, $(3) messages that the run must print, $(4) report to run
# the report bench in place of release 3.0's ring bench, $(5) core period in ps if not 943
define ring_flag_mutant
	rm -rf $(RING_MUTANTS)/$(1)
	mkdir -p $(RING_MUTANTS)/$(1)/rtl
	cp rtl/maracas_ring.sv $(RING_MUTANTS)/$(1)/rtl/
	patch -s -p1 --batch --forward -d $(RING_MUTANTS)/$(1) < tests/cases/ring_flag_mutant_$(1).patch
	$(call ring_verilate,$(RING_MUTANTS)/$(1)/obj,$(call ring_mutant_files_$(if $(filter two,$(2)),two,slow),$(RING_MUTANTS)/$(1)/rtl/maracas_ring.sv,$(4)),$(if $(4),maracas_report_tb))
	$(EXPECT_FAILURE) $(3) --says "$(if $(4),REPORT,RING) FAIL" -- $(RING_MUTANTS)/$(1)/obj/$(if $(4),maracas_report_tb,maracas_ring_tb) \
		+clock_ps=$(or $(5),943) +seed=$(RING_SEED) $(if $(4),,+events=$(RING_EVENTS)) $(RING_LATE_$(2))
endef

.PHONY: ring-flag-mutant-1 ring-flag-mutant-3 ring-flag-mutant-4 ring-flag-mutant-5 ring-flag-mutant-6
ring-flag-mutant-cases: ring-flag-mutant-1 ring-flag-mutant-3 ring-flag-mutant-4 ring-flag-mutant-5 ring-flag-mutant-6

ring-flag-mutant-1: $(BENCH_DIR)/applied
	$(call ring_flag_mutant,1,three,--says "REPORT MISMATCHES flag beside bit 1" --says "in the ring cycle in which STATUS read",report,833)

ring-flag-mutant-3: $(BENCH_DIR)/applied
	$(call ring_flag_mutant,3,report_late,$(RING_MUTANT_BESIDE) --says "bit 0 for core reset")

ring-flag-mutant-4: $(BENCH_DIR)/applied
	$(call ring_flag_mutant,4,two,--says "RING MISMATCHES flag after a clear" --says "after a clear served at")

# the two repairs: the renewed snapshot ends the report on both lines, and a clear is not held off
ring-flag-mutant-5: $(BENCH_DIR)/applied
	$(call ring_flag_mutant,5,two,--says "REPORT MISMATCHES bit 1 after bit 0" --says "after bit 0 showed core reset",report)

ring-flag-mutant-6: $(BENCH_DIR)/applied
	$(call ring_flag_mutant,6,two,--says "RING MISMATCHES flag lost" --says "falling after the last ERROR read before it")

# The ring of releases 3.0 to 5.0 (commit 74912ea), before the report's two repairs: a reset that
# shows in bit 0 just before the earlier reset's renewed snapshot loads reads 00 for a ring cycle,
# and a clear served after a report that began after the last ERROR read takes effect.
REPORT_CASE := $(CASES)/report
REPORT_CASE_RING := tests/cases/maracas_ring_release_3_0.sv
REPORT_CASE_SAYS := --says "REPORT MISMATCHES bit 1 after bit 0" --says "after bit 0 showed core reset" \
	--says "REPORT MISMATCHES flag lost" --says "fell after the last ERROR read"

check-report-case: $(BENCH_DIR)/applied
	$(call ring_verilate,$(REPORT_CASE)/two,$(REPORT_CASE_RING) rtl/maracas_reset_sync.sv rtl/maracas_sync.sv \
		$(REPORT_BENCH),maracas_report_tb)
	$(call ring_verilate,$(REPORT_CASE)/slow,-DRING_SLOW_SYNC $(REPORT_CASE_RING) rtl/maracas_reset_sync.sv $(FLAG_SLOW_SYNC) \
		$(REPORT_BENCH),maracas_report_tb)
	$(EXPECT_FAILURE) $(REPORT_CASE_SAYS) --says "REPORT FAIL" -- $(REPORT_CASE)/two/maracas_report_tb +clock_ps=943 +seed=$(RING_SEED)
	$(EXPECT_FAILURE) $(REPORT_CASE_SAYS) --says "REPORT FAIL" -- $(REPORT_CASE)/slow/maracas_report_tb +clock_ps=833 \
		+seed=$(RING_SEED) $(RING_LATE_three)

check-cases: check-ring-case ring-flag-case ring-flag-mutant-cases check-report-case

# the cases' builds run beside each other, so each takes the checks' share of threads
check-ring-case ring-flag-case ring-flag-mutant-1 ring-flag-mutant-3 ring-flag-mutant-4 ring-flag-mutant-5 \
	ring-flag-mutant-6 check-report-case: RING_BUILD_THREADS = $(CHECK_THREADS)
