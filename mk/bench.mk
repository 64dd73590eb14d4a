# Top testbench runs outside sign-off

# One copy of the RTL: $(call bench_run,RTL_ROOT,OUT,PLUSARGS,NAME)
# The build keeps to four jobs beside the long flow runs.
define bench_run
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module mir_top_tb -Mdir $(2)/obj -o sim \
		$(1)/sim/*.v $(1)/rtl/common/*.v $(1)/rtl/part/*.v $(1)/rtl/top/*.v \
		model/mir_model_pkg.sv tb/mir_top_tb.sv > $(2)/build.log 2>&1 \
		|| { tail -n 20 $(2)/build.log; echo "$(4): the bench does not build on $(1)"; exit 1; }
	$(2)/obj/sim $(3) > $(2)/run.log 2>&1 \
		|| { tail -n 20 $(2)/run.log; echo "$(4): the simulation exited with an error on $(1)"; exit 1; }
	grep '^ERROR\|^BENCH\|^%Error\|^[a-z_]*: ' $(2)/run.log || true
endef

# Release 1.2's RTL and macro models from its commit: $(call release_1_2_rtl,DIR)
define release_1_2_rtl
	rm -rf $(1) && mkdir -p $(1)
	git archive -o $(1).tar 4b82d3c rtl sim
	tar -x -f $(1).tar -C $(1)
endef

# Release 1.3's RTL and macro models from its commit: $(call release_1_3_rtl,DIR)
define release_1_3_rtl
	rm -rf $(1) && mkdir -p $(1)
	git archive -o $(1).tar 4318261 rtl sim
	tar -x -f $(1).tar -C $(1)
endef
