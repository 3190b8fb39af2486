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

# $(1) build folder, $(2) defines and sources
ring_verilate = rm -rf $(1) && mkdir -p $(1) && \
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	--top-module maracas_ring_tb -Mdir $(1) -o maracas_ring_tb $(2) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }

# $(1) model, $(2) core period in ps; the shell variable failed collects the verdict
ring_sweep = log=$(RING_BUILD)/$(1)-$(2).run.log; \
	$(RING_BUILD)/$(if $(filter two,$(1)),two,slow)/maracas_ring_tb +clock_ps=$(2) +seed=$(RING_SEED) \
		+events=$(RING_EVENTS) $(RING_LATE_$(1)) > $$log 2>&1; \
	status=$$?; \
	{ echo "$(1) $(2) ps: exit $$status"; grep "^RING \|^MISMATCH" $$log; } >> $(RING_BUILD)/sweeps.txt; \
	if [ $$status -ne 0 ] || ! grep -q "^RING PASS" $$log; then failed=1; echo "ring sweep $(1) at $(2) ps failed, see $$log"; fi;

.PHONY: check-ring check-ring-case

$(RING_BUILD)/two/maracas_ring_tb: $(RING_TWO_FILES)
	$(call ring_verilate,$(RING_BUILD)/two,$(RING_TWO_FILES))

$(RING_BUILD)/slow/maracas_ring_tb: $(RING_SLOW_FILES)
	$(call ring_verilate,$(RING_BUILD)/slow,-DRING_SLOW_SYNC $(RING_SLOW_FILES))

# every sweep runs before the verdict, so that one failure does not hide another
check-ring: $(RING_BUILD)/two/maracas_ring_tb $(RING_BUILD)/slow/maracas_ring_tb
	rm -f $(RING_BUILD)/*.run.log $(RING_BUILD)/sweeps.txt
	@failed=0; \
	$(foreach model,$(RING_MODELS),$(foreach period,$(RING_PERIODS),$(call ring_sweep,$(model),$(period)))) \
	grep "^RING WORST\|^RING SHORTEST\|^RING LONGEST\|^[a-z]* [0-9]* ps" $(RING_BUILD)/sweeps.txt; \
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

check-cases: check-ring-case
