# Register port fix for the flush and echo
# eco/flush_fix.patch changes the register port and the configuration master.
# It is applied to a copy of this tree, where the formal check, the top
# testbench and the four-state check run on it. The layout does not have it
# yet, so this tree's RTL stays as the layout is.

.PHONY: flush-fix prove-flush-fixed prove-flush-fixed-bad flush-replay-fixed bench-fixed xcheck-fixed \
	reset-pairs reset-pairs-fixed reset-pairs-bad

BUILD ?= build
FLUSH_FIX := $(abspath $(BUILD))/flush_fix
FIXED := $(FLUSH_FIX)/tree

include mk/bench.mk

# The copy, with the patch applied
$(FIXED)/applied: eco/flush_fix.patch $(wildcard rtl/*/*.v) $(wildcard formal/*) $(wildcard tb/*) $(wildcard model/*) $(wildcard tests/xcheck/*) scripts/xcheck.sh
	rm -rf $(FIXED) && mkdir -p $(FIXED)/scripts
	cp -r rtl sim formal tb model tests $(FIXED)/
	cp scripts/xcheck.sh $(FIXED)/scripts/
	patch -d $(FIXED) -p1 --no-backup-if-mismatch < eco/flush_fix.patch
	! cmp -s rtl/top/mir_reg_port.v $(FIXED)/rtl/top/mir_reg_port.v
	touch $@
flush-fix: $(FIXED)/applied

# Register resets, with the core reset held after power-on, in a bounded
# proof; the cover run shows that the model reaches a register reset with
# an echo on its way
prove-flush-fixed: $(FIXED)/applied
	cd $(FIXED)/formal && sby -f -d $(FLUSH_FIX)/cover flush_echo.sby cover
	grep -q '^PASS' $(FLUSH_FIX)/cover/status
	cd $(FIXED)/formal && sby -f -d $(FLUSH_FIX)/register flush_echo.sby register
	grep -q '^PASS' $(FLUSH_FIX)/register/status

# The same proof with the drain left out of the request condition must fail
FLUSH_FIX_BAD := $(FLUSH_FIX)/bad
prove-flush-fixed-bad: $(FIXED)/applied
	rm -rf $(FLUSH_FIX_BAD) && mkdir -p $(FLUSH_FIX_BAD)/rtl/top
	cp -r $(FIXED)/formal $(FLUSH_FIX_BAD)/
	cp $(FIXED)/rtl/top/mir_sync.v $(FIXED)/rtl/top/mir_reset_sync.v $(FIXED)/rtl/top/mir_cfg_master.v $(FLUSH_FIX_BAD)/rtl/top/
	sed 's/wire ready = ~drain & /wire ready = /' $(FIXED)/rtl/top/mir_reg_port.v > $(FLUSH_FIX_BAD)/rtl/top/mir_reg_port.v
	! cmp -s $(FIXED)/rtl/top/mir_reg_port.v $(FLUSH_FIX_BAD)/rtl/top/mir_reg_port.v
	cd $(FLUSH_FIX_BAD)/formal && { sby -f -d $(FLUSH_FIX_BAD)/register flush_echo.sby register; test $$? -eq 2; }
	grep -q '^FAIL' $(FLUSH_FIX_BAD)/register/status
	test -s $(FLUSH_FIX_BAD)/register/engine_0/trace.vcd

# The replay of the counterexample must pass on the fixed RTL
flush-replay-fixed: $(FIXED)/applied
	$(call bench_run,$(FIXED),$(FLUSH_FIX)/replay,+test=flush_replay,flush-replay-fixed)
	! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $(FLUSH_FIX)/replay/run.log
	[ "$$(grep -v '^- ' $(FLUSH_FIX)/replay/run.log | tail -n 1)" = "BENCH PASS" ]
	@echo "flush-replay-fixed: the bench passes on the fixed RTL"

# Every run of the design's bench, and the flush and echo run, on one build
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/mir_top.json'))['bench']['plusargs']))") \
	+test=flush_echo,+seed=1
bench-fixed: $(FIXED)/applied
	$(call bench_run,$(FIXED),$(FLUSH_FIX)/bench,+test=csr,bench-fixed)
	failed=0; for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
		$(FLUSH_FIX)/bench/obj/sim $$(echo $$run | tr ',' ' ') > $(FLUSH_FIX)/bench/$$name.log 2>&1; \
		last=$$(grep -v '^- ' $(FLUSH_FIX)/bench/$$name.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR\|^%Error' $(FLUSH_FIX)/bench/$$name.log; then \
			echo "bench-fixed: $$run passed"; \
		else echo "bench-fixed: $$run FAILED"; failed=1; fi; \
	done; exit $$failed

# Four-state reset check on the fixed RTL
xcheck-fixed: $(FIXED)/applied
	bash $(FIXED)/scripts/xcheck.sh
	! bash $(FIXED)/scripts/xcheck.sh -DNO_RESET

# Register resets with periodic clocks over a sweep of ratios and phases
# (tb/mir_reset_pairs_tb.sv). This tree's RTL fails with clk slower than
# about 0.7 times reg_clk, so reset-pairs is a listed miss; the fixed RTL
# must pass, and a copy of it without the drain term must fail.
RESET_PAIRS_ALL := +seed=11 +trials=20000 +ratios=all
RESET_PAIRS_SPEC := +seed=12 +trials=40000 +ratios=spec
reset-pairs:
	PROBE_NAME=tree_all bash scripts/reset_pairs.sh rtl $(RESET_PAIRS_ALL)

reset-pairs-fixed: $(FIXED)/applied
	PROBE_NAME=fixed_all bash scripts/reset_pairs.sh $(FIXED)/rtl $(RESET_PAIRS_ALL)
	PROBE_NAME=fixed_spec bash scripts/reset_pairs.sh $(FIXED)/rtl $(RESET_PAIRS_SPEC)

reset-pairs-bad: $(FIXED)/applied
	rm -rf $(FLUSH_FIX)/pairs_bad && mkdir -p $(FLUSH_FIX)/pairs_bad/rtl
	cp -r $(FIXED)/rtl/top $(FLUSH_FIX)/pairs_bad/rtl/
	sed -i 's/wire ready = ~drain & /wire ready = /' $(FLUSH_FIX)/pairs_bad/rtl/top/mir_reg_port.v
	! cmp -s $(FIXED)/rtl/top/mir_reg_port.v $(FLUSH_FIX)/pairs_bad/rtl/top/mir_reg_port.v
	! PROBE_NAME=bad_spec bash scripts/reset_pairs.sh $(FLUSH_FIX)/pairs_bad/rtl +seed=12 +trials=2000 +ratios=spec
	grep -q '^PROBE FAIL' build/reset_pairs/bad_spec/run.log
