# Revision field of the identification word
# The top testbench's csr run reads ID twice. On this tree's RTL it must
# pass. On release 1.2's RTL, extracted from its commit, it must fail, and
# only on the revision field.

.PHONY: id-revision id-revision-old

BUILD ?= build
ID_REVISION := $(BUILD)/id_revision
ID_REVISION_COMMIT := 4b82d3c
ID_REVISION_RUN := +test=csr +seed=1
ID_REVISION_MISS := ID revision (bits 7:0) expected 0x02, read 0x01

# Build and run the bench on one copy of the RTL: $(call id_revision_run,RTL_ROOT,OUT)
# The build keeps to four jobs beside the long flow runs.
define id_revision_run
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module mir_top_tb -Mdir $(2)/obj -o sim \
		$(1)/sim/*.v $(1)/rtl/common/*.v $(1)/rtl/part/*.v $(1)/rtl/top/*.v \
		model/mir_model_pkg.sv tb/mir_top_tb.sv > $(2)/build.log 2>&1 \
		|| { tail -n 20 $(2)/build.log; echo "id-revision: the bench does not build on $(1)"; exit 1; }
	$(2)/obj/sim $(ID_REVISION_RUN) > $(2)/run.log 2>&1 \
		|| { tail -n 20 $(2)/run.log; echo "id-revision: the simulation exited with an error on $(1)"; exit 1; }
	grep '^ERROR\|^BENCH\|^%Error' $(2)/run.log || true
endef

id-revision:
	$(call id_revision_run,.,$(ID_REVISION)/r13)
	! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $(ID_REVISION)/r13/run.log
	[ "$$(grep -v '^- ' $(ID_REVISION)/r13/run.log | tail -n 1)" = "BENCH PASS" ]
	@echo "id-revision: the bench passes on this tree's RTL"

# The bench must fail, with the revision line and no other error
id-revision-old:
	rm -rf $(ID_REVISION)/r12 && mkdir -p $(ID_REVISION)/r12
	git archive -o $(ID_REVISION)/r12.tar $(ID_REVISION_COMMIT) rtl sim
	tar -x -f $(ID_REVISION)/r12.tar -C $(ID_REVISION)/r12
	$(call id_revision_run,$(ID_REVISION)/r12,$(ID_REVISION)/r12/bench)
	grep -q '^ERROR edge [0-9]*: $(ID_REVISION_MISS)$$' $(ID_REVISION)/r12/bench/run.log
	! grep '^ERROR\|^%Error' $(ID_REVISION)/r12/bench/run.log | grep -v '^ERROR edge [0-9]*: $(ID_REVISION_MISS)$$'
	[ "$$(grep -v '^- ' $(ID_REVISION)/r12/bench/run.log | tail -n 1)" = "BENCH FAIL" ]
	@echo "id-revision-old: the bench fails on release 1.2's RTL, on the revision field only"
