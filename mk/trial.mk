# Metal-only trial change from spare cells at both levels, on the final
# databases. A trial, not a release: make signoff does not build it.

.PHONY: trial-part trial-top

# Control net of each level that the trial leads through two spare inverters
TRIAL_NET_mir_part := u_ig.gen_ig_bucket.u_ig_bucket.write_enable
TRIAL_NET_mir_top := u_skid_eg1.request
# The trial runs beside long builds, so it keeps to two threads
TRIAL_THREADS := 2
TRIAL_OPENROAD := openroad -no_init -no_splash -exit -threads $(TRIAL_THREADS)
TRIAL_FLOW := eco/spare_trial.tcl flow/config.tcl flow/common.tcl $(PLATFORM)
# The top reads the partition's views, and its GDS takes the partition's in
TRIAL_VIEWS_mir_part :=
TRIAL_VIEWS_mir_top := $(PART)/mir_part.lef $(PART)/mir_part_ss.lib $(PART)/6_final.gds

# One step: $(call trial_step,LEVEL,STEP,LOG)
trial_step = mkdir -p $(BUILD)/$(1)/trial/logs && LEVEL=$(1) TRIAL_STEP=$(2) TRIAL_NET='$(TRIAL_NET_$(1))' THREADS=$(TRIAL_THREADS) \
	$(TRIAL_OPENROAD) eco/spare_trial.tcl 2>&1 | tee $(BUILD)/$(1)/trial/logs/$(3).log > /dev/null

# Route, splice and final step, in up to TRIAL_PASSES passes: the final
# step runs the router's checker on the routed nets, and each marker that
# it finds adds its neighbour to the next pass's route or becomes a
# keep-out there (eco/spare_trial.tcl).
TRIAL_PASSES := 4

define trial
$(BUILD)/$(1)/trial/1_change.odb:
	$(call trial_step,$(1),change,change)
$(call hashed,$(BUILD)/$(1)/trial/1_change.odb,$(BUILD)/$(1)/6_final.odb $(TRIAL_VIEWS_$(1)) $(TRIAL_FLOW))
$(BUILD)/$(1)/trial/1_change.def $(BUILD)/$(1)/trial/touched.txt: $(BUILD)/$(1)/trial/1_change.odb ;

$(BUILD)/$(1)/trial/6_trial.odb:
	rm -f $(BUILD)/$(1)/trial/keepouts.txt $(BUILD)/$(1)/trial/new.txt $(BUILD)/$(1)/trial/neighbour_layers.txt
	cp $(BUILD)/$(1)/trial/touched.txt $(BUILD)/$(1)/trial/routed.txt
	cp $(BUILD)/$(1)/trial/touched.txt $(BUILD)/$(1)/trial/dirty.txt
	cp $(BUILD)/$(1)/trial/1_change.def $(BUILD)/$(1)/trial/base.def
	for pass in $$$$(seq $(TRIAL_PASSES)); do \
	  $(call trial_step,$(1),route,route_$$$$pass) || exit 1; \
	  python3 eco/def_splice.py $(BUILD)/$(1)/trial/base.def $(BUILD)/$(1)/trial/2_route.def $(BUILD)/$(1)/trial/dirty.txt \
	    $(BUILD)/$(1)/trial/3_spliced.def || exit 1; \
	  $(call trial_step,$(1),final,final_$$$$pass) || exit 1; \
	  if ! grep -q . $(BUILD)/$(1)/trial/new.txt; then echo "trial: clean after pass $$$$pass"; exit 0; fi; \
	  cp $(BUILD)/$(1)/trial/3_spliced.def $(BUILD)/$(1)/trial/base.def; \
	done; \
	echo "trial: the router's checker still finds markers on the touched nets after $(TRIAL_PASSES) passes"; \
	rm -f $$@; exit 1
$(call hashed,$(BUILD)/$(1)/trial/6_trial.odb,$(BUILD)/$(1)/trial/1_change.def $(BUILD)/$(1)/trial/touched.txt $(TRIAL_VIEWS_$(1)) eco/def_splice.py flow/stream_gds.py $(TRIAL_FLOW))
$(BUILD)/$(1)/trial/6_trial.def $(BUILD)/$(1)/trial/6_trial.v $(BUILD)/$(1)/trial/6_trial.gds: $(BUILD)/$(1)/trial/6_trial.odb ;
endef
$(foreach level,mir_part mir_top,$(eval $(call trial,$(level))))

trial-part: $(PART)/trial/6_trial.odb
trial-top: $(TOP)/trial/6_trial.odb
