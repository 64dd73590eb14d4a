# Register resets with periodic clocks over a sweep of ratios and phases
# (tb/mir_reset_pairs_tb.sv). scripts/reset_pairs.sh always writes its
# probe under build/reset_pairs, whatever BUILD is.

.PHONY: reset-pairs reset-pairs-old reset-pairs-bad

BUILD ?= build
RESET_PAIRS := $(abspath $(BUILD))/reset_pairs_rtl
RESET_PAIRS_ALL := +seed=11 +trials=20000 +ratios=all
RESET_PAIRS_SPEC := +seed=12 +trials=40000 +ratios=spec

include mk/bench.mk

# This tree's RTL
reset-pairs:
	PROBE_NAME=tree_all bash scripts/reset_pairs.sh rtl $(RESET_PAIRS_ALL)
	PROBE_NAME=tree_spec bash scripts/reset_pairs.sh rtl $(RESET_PAIRS_SPEC)

# Release 1.2's RTL
# It misses with clk slower than about 0.7 times reg_clk, so the probe must
# end on PROBE FAIL. Its ID revision (0x01) alone fails every read of ID,
# so we also ask for a miss of a write given only under reset.
reset-pairs-old:
	$(call release_1_2_rtl,$(RESET_PAIRS)/r12)
	! PROBE_NAME=old_all bash scripts/reset_pairs.sh $(RESET_PAIRS)/r12/rtl $(RESET_PAIRS_ALL)
	grep -v '^- ' build/reset_pairs/old_all/run.log | tail -n 1 | grep -q '^PROBE FAIL [0-9]* misses'
	grep -q '^MISS .* (a write given only under reset)$$' build/reset_pairs/old_all/run.log

# Port without the drain term
# It must fail at the specified periods as well.
reset-pairs-bad:
	rm -rf $(RESET_PAIRS)/bad && mkdir -p $(RESET_PAIRS)/bad/rtl
	cp -r rtl/top $(RESET_PAIRS)/bad/rtl/
	sed -i 's/wire ready = ~drain & /wire ready = /' $(RESET_PAIRS)/bad/rtl/top/mir_reg_port.v
	! cmp -s rtl/top/mir_reg_port.v $(RESET_PAIRS)/bad/rtl/top/mir_reg_port.v
	! PROBE_NAME=bad_spec bash scripts/reset_pairs.sh $(RESET_PAIRS)/bad/rtl +seed=12 +trials=2000 +ratios=spec
	grep -v '^- ' build/reset_pairs/bad_spec/run.log | tail -n 1 | grep -q '^PROBE FAIL [0-9]* misses'
