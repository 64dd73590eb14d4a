# Formal check of the register port's flush and echo (SymbiYosys)

.PHONY: prove-flush prove-flush-bad prove-flush-old prove-flush-1.3 prove-flush-core prove-flush-core-ratio

BUILD ?= build
FORMAL := $(abspath $(BUILD))/formal

include mk/bench.mk

# sby reads its files relative to formal/ and exits non-zero on FAIL,
# UNKNOWN, TIMEOUT and ERROR. The register task is a bounded proof to depth
# 90 with the core reset held after power-on, and takes about 55 minutes.
prove-flush:
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/flush_echo_cover flush_echo.sby cover
	grep -q '^PASS' $(FORMAL)/flush_echo_cover/status
	cd formal && sby -f -d $(FORMAL)/flush_echo_register flush_echo.sby register
	grep -q '^PASS' $(FORMAL)/flush_echo_register/status

# Core resets free
# The port still fails this task, so it stays in as a listed miss.
prove-flush-core:
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/flush_echo_prove flush_echo.sby prove
	grep -q '^PASS' $(FORMAL)/flush_echo_prove/status

# Core resets free with three clk rises per reg_clk cycle
# Bounded proof to depth 120, about 40 minutes. The ratio task, with two
# rises per cycle, fails at step 84 and is kept in the sby file.
prove-flush-core-ratio:
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/flush_echo_core_ratio3 flush_echo.sby core_ratio3
	grep -q '^PASS' $(FORMAL)/flush_echo_core_ratio3/status

# Port without the drain term
# The register task must end in FAIL (exit code 2) with a trace.
FLUSH_BAD := $(FORMAL)/flush_echo_bad

prove-flush-bad:
	rm -rf $(FLUSH_BAD)
	mkdir -p $(FLUSH_BAD)/formal $(FLUSH_BAD)/rtl/top
	cp formal/flush_echo.sby formal/flush_echo_check.sv $(FLUSH_BAD)/formal/
	cp rtl/top/mir_sync.v rtl/top/mir_reset_sync.v rtl/top/mir_cfg_master.v $(FLUSH_BAD)/rtl/top/
	sed 's/wire ready = ~drain & /wire ready = /' rtl/top/mir_reg_port.v > $(FLUSH_BAD)/rtl/top/mir_reg_port.v
	! cmp -s rtl/top/mir_reg_port.v $(FLUSH_BAD)/rtl/top/mir_reg_port.v
	cd $(FLUSH_BAD)/formal && { sby -f -d $(FLUSH_BAD)/register flush_echo.sby register; test $$? -eq 2; }
	grep -q '^FAIL' $(FLUSH_BAD)/register/status
	test -s $(FLUSH_BAD)/register/engine_0/trace.vcd

# Release 1.2's RTL
# The same register task with this tree's model must end in FAIL with a trace.
FLUSH_OLD := $(FORMAL)/flush_echo_old

prove-flush-old:
	$(call release_1_2_rtl,$(FLUSH_OLD)/tree)
	mkdir -p $(FLUSH_OLD)/tree/formal
	cp formal/flush_echo.sby formal/flush_echo_check.sv $(FLUSH_OLD)/tree/formal/
	cd $(FLUSH_OLD)/tree/formal && { sby -f -d $(FLUSH_OLD)/register flush_echo.sby register; test $$? -eq 2; }
	grep -q '^FAIL' $(FLUSH_OLD)/register/status
	test -s $(FLUSH_OLD)/register/engine_0/trace.vcd

# Release 1.3's RTL
# The register task must end in FAIL on answer_own, with a trace.
FLUSH_1_3 := $(FORMAL)/flush_echo_1_3

prove-flush-1.3:
	$(call release_1_3_rtl,$(FLUSH_1_3)/tree)
	mkdir -p $(FLUSH_1_3)/tree/formal
	cp formal/flush_echo.sby formal/flush_echo_check.sv $(FLUSH_1_3)/tree/formal/
	cd $(FLUSH_1_3)/tree/formal && { sby -f -d $(FLUSH_1_3)/register flush_echo.sby register; test $$? -eq 2; }
	grep -q '^FAIL' $(FLUSH_1_3)/register/status
	grep -q 'failed assertion flush_echo_check.answer_own ' $(FLUSH_1_3)/register/logfile.txt
	test -s $(FLUSH_1_3)/register/engine_0/trace.vcd
