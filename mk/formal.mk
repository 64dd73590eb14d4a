# Formal check of the register port's flush and echo (SymbiYosys)

.PHONY: prove-flush prove-flush-bad

BUILD ?= build
FORMAL := $(abspath $(BUILD))/formal

# sby reads its files relative to formal/ and exits non-zero on FAIL,
# UNKNOWN, TIMEOUT and ERROR. The cover run shows that the model reaches a
# second register reset while the first echo is still high.
prove-flush:
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/flush_echo_cover flush_echo.sby cover
	grep -q '^PASS' $(FORMAL)/flush_echo_cover/status
	cd formal && sby -f -d $(FORMAL)/flush_echo_prove flush_echo.sby prove
	grep -q '^PASS' $(FORMAL)/flush_echo_prove/status

# The same proof on a copy of the register port that no longer waits for
# the echo to fall. It must end in FAIL (exit code 2) with a trace.
FLUSH_BAD := $(FORMAL)/flush_echo_bad

prove-flush-bad:
	rm -rf $(FLUSH_BAD)
	mkdir -p $(FLUSH_BAD)/formal $(FLUSH_BAD)/rtl/top
	cp formal/flush_echo.sby formal/flush_echo_check.sv $(FLUSH_BAD)/formal/
	cp rtl/top/mir_sync.v rtl/top/mir_reset_sync.v rtl/top/mir_cfg_master.v $(FLUSH_BAD)/rtl/top/
	sed 's/ & ~echo_seen & / \& /' rtl/top/mir_reg_port.v > $(FLUSH_BAD)/rtl/top/mir_reg_port.v
	! cmp -s rtl/top/mir_reg_port.v $(FLUSH_BAD)/rtl/top/mir_reg_port.v
	cd $(FLUSH_BAD)/formal && { sby -f -d $(FLUSH_BAD)/prove flush_echo.sby prove; test $$? -eq 2; }
	grep -q '^FAIL' $(FLUSH_BAD)/prove/status
	test -s $(FLUSH_BAD)/prove/engine_0/trace.vcd
