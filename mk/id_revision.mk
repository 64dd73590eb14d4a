# Revision field of the identification word
# The top testbench's csr run reads ID twice. On this tree's RTL it must
# pass. On release 1.2's RTL, extracted from its commit, it must fail, and
# only on the revision field.

.PHONY: id-revision id-revision-old

BUILD ?= build
ID_REVISION := $(BUILD)/id_revision
ID_REVISION_RUN := +test=csr +seed=1
ID_REVISION_MISS := ID revision (bits 7:0) expected 0x02, read 0x01

include mk/bench.mk

id-revision:
	$(call bench_run,.,$(ID_REVISION)/r13,$(ID_REVISION_RUN),id-revision)
	! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $(ID_REVISION)/r13/run.log
	[ "$$(grep -v '^- ' $(ID_REVISION)/r13/run.log | tail -n 1)" = "BENCH PASS" ]
	@echo "id-revision: the bench passes on this tree's RTL"

# The bench must fail, with the revision line and no other error
id-revision-old:
	$(call release_1_2_rtl,$(ID_REVISION)/r12)
	$(call bench_run,$(ID_REVISION)/r12,$(ID_REVISION)/r12/bench,$(ID_REVISION_RUN),id-revision-old)
	grep -q '^ERROR edge [0-9]*: $(ID_REVISION_MISS)$$' $(ID_REVISION)/r12/bench/run.log
	! grep '^ERROR\|^%Error' $(ID_REVISION)/r12/bench/run.log | grep -v '^ERROR edge [0-9]*: $(ID_REVISION_MISS)$$'
	[ "$$(grep -v '^- ' $(ID_REVISION)/r12/bench/run.log | tail -n 1)" = "BENCH FAIL" ]
	@echo "id-revision-old: the bench fails on release 1.2's RTL, on the revision field only"
