# Register resets shorter than one reg_clk period in the top testbench
# The pulse falls and rises between two reg_clk edges while an older read's
# answer is on its way, and the master, reset at the same pin, raises its
# next access on LIMIT0 at the first edge after the release. On this tree's
# RTL the target passes only on BENCH PASS. On release 1.3's RTL the bench
# must fail with that access answered with the ID word, and with a lost write.

.PHONY: reset-short reset-short-old

BUILD ?= build
RESET_SHORT := $(BUILD)/reset_short
RESET_SHORT_RUN := +test=reg_reset_short +seed=5
RESET_SHORT_MISS := read of 0x8002 returned 0x4d495202, expected 0x000000[0-9a-f]*
RESET_SHORT_LOST := write of 0x000000[0-9a-f]* to 0x8002 lost, read back 0x000000[0-9a-f]*

include mk/bench.mk

reset-short:
	$(call bench_run,.,$(RESET_SHORT)/tree,$(RESET_SHORT_RUN),reset-short)
	! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $(RESET_SHORT)/tree/run.log \
		|| { echo "reset-short: the bench fails on this tree's RTL"; exit 1; }
	[ "$$(grep -v '^- ' $(RESET_SHORT)/tree/run.log | tail -n 1)" = "BENCH PASS" ]
	@echo "reset-short: the bench passes on this tree's RTL"

reset-short-old:
	$(call release_1_3_rtl,$(RESET_SHORT)/r13)
	$(call bench_run,$(RESET_SHORT)/r13,$(RESET_SHORT)/r13/bench,$(RESET_SHORT_RUN),reset-short-old)
	grep -q '^ERROR edge [0-9]*: $(RESET_SHORT_MISS)$$' $(RESET_SHORT)/r13/bench/run.log
	grep -q '^ERROR edge [0-9]*: $(RESET_SHORT_LOST)$$' $(RESET_SHORT)/r13/bench/run.log
	[ "$$(grep -v '^- ' $(RESET_SHORT)/r13/bench/run.log | tail -n 1)" = "BENCH FAIL" ]
	@echo "reset-short-old: the bench fails on release 1.3's RTL with LIMIT0 answered from ID and a write lost"
