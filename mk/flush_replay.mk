# Replay of the flush and echo counterexample in the top testbench
# The trace is the one that the formal check's replay task gave before its
# master followed the reset pin (that master keeps csr_req high through its
# reset, which the present harness does not do); it is driven through
# mir_top. On this tree's
# RTL the target passes only on BENCH PASS. On release 1.2's RTL the bench
# must fail with the read of ID answered with LIMIT0's data.

.PHONY: flush-replay flush-replay-old

BUILD ?= build
FLUSH_REPLAY := $(BUILD)/flush_replay
FLUSH_REPLAY_RUN := +test=flush_replay
FLUSH_REPLAY_MISS := ID block code (bits 31:8) expected 0x4d4952, read 0x000000
FLUSH_REPLAY_MISS_LOW := ID revision (bits 7:0) expected 0x02, read 0x20

include mk/bench.mk

flush-replay:
	$(call bench_run,.,$(FLUSH_REPLAY)/r13,$(FLUSH_REPLAY_RUN),flush-replay)
	! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $(FLUSH_REPLAY)/r13/run.log \
		|| { echo "flush-replay: the bench fails on this tree's RTL"; exit 1; }
	[ "$$(grep -v '^- ' $(FLUSH_REPLAY)/r13/run.log | tail -n 1)" = "BENCH PASS" ]
	@echo "flush-replay: the bench passes on this tree's RTL"

# The bench must end on BENCH FAIL with both field lines of the wrong answer
flush-replay-old:
	$(call release_1_2_rtl,$(FLUSH_REPLAY)/r12)
	$(call bench_run,$(FLUSH_REPLAY)/r12,$(FLUSH_REPLAY)/r12/bench,$(FLUSH_REPLAY_RUN),flush-replay-old)
	grep -q '^ERROR edge [0-9]*: $(FLUSH_REPLAY_MISS)$$' $(FLUSH_REPLAY)/r12/bench/run.log
	grep -q '^ERROR edge [0-9]*: $(FLUSH_REPLAY_MISS_LOW)$$' $(FLUSH_REPLAY)/r12/bench/run.log
	[ "$$(grep -v '^- ' $(FLUSH_REPLAY)/r12/bench/run.log | tail -n 1)" = "BENCH FAIL" ]
	@echo "flush-replay-old: the bench fails on release 1.2's RTL with ID answered from LIMIT0"
