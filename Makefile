# Graffias-MIR implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

THREADS := 8
export THREADS
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q
BUILD ?= build
export BUILD_ROOT := $(abspath $(BUILD))
PLATFORM := $(BUILD)/platform/platform.tcl

# A trial run can point RTL_DIR at another copy of the sources
RTL_DIR ?= rtl
export RTL_DIR := $(abspath $(RTL_DIR))
RTL_PART := $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/common/*.sv $(RTL_DIR)/part/*.v $(RTL_DIR)/part/*.sv)
RTL_TOP := $(RTL_PART) $(wildcard $(RTL_DIR)/top/*.v $(RTL_DIR)/top/*.sv)

SDC_PART := constraints/mir_part_func.sdc constraints/mir_part_shift.sdc
SDC_TOP := constraints/mir_top_func.sdc constraints/mir_top_shift.sdc
FLOW_PART := flow/config.tcl flow/common.tcl $(PLATFORM) $(SDC_PART)
FLOW_TOP := flow/config.tcl flow/common.tcl $(PLATFORM) $(SDC_TOP)
PART := $(BUILD)/mir_part
TOP := $(BUILD)/mir_top
PART_VIEWS := $(PART)/mir_part_ss.lib $(PART)/mir_part_tt.lib $(PART)/mir_part_ff.lib

# Run one stage: $(call stage,LEVEL,SCRIPT,LOG)
stage = mkdir -p $(BUILD)/$(1)/logs && LEVEL=$(1) $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log > /dev/null

# Content stamps
# A checkout laid anew has new file dates, so a stage depends on a stamp
# that holds a hash of its inputs' content instead of on the inputs
# themselves. The stamp is rewritten only when that hash changes.
STAMPS := $(BUILD)/stamps
stamp_of = $(STAMPS)/$(subst /,_,$(patsubst $(BUILD)/%,%,$(1))).hash
define hashed
$(1): $(call stamp_of,$(1))
$(call stamp_of,$(1)): $(2) FORCE
	@scripts/stamp.sh $$@ $(2)
endef

.PHONY: picture all platform part top synth-part synth-top floorplan-part floorplan-top place-part place-top \
	cts-part route-part eco-part final-part cts-top route-top eco-top final-top abstract views signoff \
	ci ci-place ci-top-synth check-floorplan check-floorplan-bad check-withdrawn check-withdrawn-bad \
	flat-timing flat-timing-bad check-targets check-targets-bad signoff-checks scan-shift xcheck macro-map macro-map-bad clean FORCE
.DELETE_ON_ERROR:
FORCE:

all: final-top

# Platform
platform: $(PLATFORM)
$(PLATFORM):
	tclsh flow/platform.tcl $@
$(eval $(call hashed,$(PLATFORM),flow/platform.tcl))

# Partition
synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb
cts-part: $(PART)/4_cts.odb
route-part: $(PART)/5_route.odb
eco-part: $(PART)/5_3_eco.odb
final-part: $(PART)/6_final.gds
part: final-part views

$(PART)/1_synth.v:
	mkdir -p $(PART)/logs
	LEVEL=mir_part $(YOSYS) -l $(PART)/logs/1_synth.log -c flow/synth.tcl > /dev/null
$(eval $(call hashed,$(PART)/1_synth.v,flow/synth.tcl flow/config.tcl $(PLATFORM) $(RTL_PART)))
$(PART)/2_1_floorplan.odb:
	$(call stage,mir_part,floorplan,2_1_floorplan)
$(eval $(call hashed,$(PART)/2_1_floorplan.odb,$(PART)/1_synth.v flow/floorplan.tcl $(FLOW_PART)))
$(PART)/2_floorplan.odb:
	$(call stage,mir_part,pdn,2_2_pdn)
$(eval $(call hashed,$(PART)/2_floorplan.odb,$(PART)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_PART)))
$(PART)/3_1_global_place.odb:
	$(call stage,mir_part,global_place,3_1_global_place)
$(eval $(call hashed,$(PART)/3_1_global_place.odb,$(PART)/2_floorplan.odb flow/global_place.tcl $(FLOW_PART)))
$(PART)/3_2_scan.odb:
	$(call stage,mir_part,scan,3_2_scan)
$(eval $(call hashed,$(PART)/3_2_scan.odb,$(PART)/3_1_global_place.odb flow/scan.tcl $(FLOW_PART)))
$(PART)/3_place.odb:
	$(call stage,mir_part,place,3_3_place)
$(eval $(call hashed,$(PART)/3_place.odb,$(PART)/3_2_scan.odb flow/place.tcl $(FLOW_PART)))
$(PART)/4_cts.odb:
	$(call stage,mir_part,cts,4_cts)
	LEVEL=mir_part CLOCK_REPORT=1 $(OPENROAD) flow/clock_report.tcl > $(PART)/logs/4_cts_clock_tt.log 2>&1 \
		|| { tail -5 $(PART)/logs/4_cts_clock_tt.log; rm -f $@; exit 1; }
	-@grep '^clock_report:' $(PART)/logs/4_cts_clock_tt.log
$(eval $(call hashed,$(PART)/4_cts.odb,$(PART)/3_place.odb flow/cts.tcl flow/clock_report.tcl $(FLOW_PART)))
$(PART)/5_1_global_route.odb:
	$(call stage,mir_part,global_route,5_1_global_route)
$(eval $(call hashed,$(PART)/5_1_global_route.odb,$(PART)/4_cts.odb flow/global_route.tcl $(FLOW_PART)))
$(PART)/5_route.odb:
	$(call stage,mir_part,detail_route,5_2_detail_route)
$(eval $(call hashed,$(PART)/5_route.odb,$(PART)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_PART)))
$(PART)/5_route.spef:
	$(call stage,mir_part,extract,5_3_extract)
$(eval $(call hashed,$(PART)/5_route.spef,$(PART)/5_route.odb flow/extract.tcl $(FLOW_PART)))
$(PART)/5_3_eco.odb:
	$(call stage,mir_part,eco,5_3_eco)
$(eval $(call hashed,$(PART)/5_3_eco.odb,$(PART)/5_route.odb $(PART)/5_route.spef flow/eco.tcl $(FLOW_PART)))
$(PART)/6_final.odb:
	$(call stage,mir_part,final,6_final)
$(eval $(call hashed,$(PART)/6_final.odb,$(PART)/5_3_eco.odb flow/final.tcl flow/stream_gds.py $(FLOW_PART)))
$(PART)/6_final.gds $(PART)/6_final.def $(PART)/6_final.v $(PART)/6_final.spef $(PART)/6_final.sdc: $(PART)/6_final.odb ;

# Views of the partition for the top
# The LEF comes from the placed partition, so that the top can be
# floorplanned early; the routed partition must give the same LEF. The
# Liberty views come from the routed partition, one corner a session.
abstract: $(PART)/mir_part.lef
views: $(PART)/mir_part.lef $(PART)/6_final.lef $(PART_VIEWS)
$(PART)/mir_part.lef:
	mkdir -p $(PART)/logs
	LEVEL=mir_part VIEW=lef $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(PART)/logs/4_abstract_lef.log > /dev/null
$(eval $(call hashed,$(PART)/mir_part.lef,$(PART)/3_place.odb flow/abstract.tcl $(FLOW_PART)))
$(PART)/6_final.lef: $(PART)/mir_part.lef
	LEVEL=mir_part VIEW=lef LEF_SOURCE=$(PART)/6_final.odb LEF_FILE=$@ $(OPENROAD) flow/abstract.tcl 2>&1 \
		| tee $(PART)/logs/6_abstract_lef.log > /dev/null
	diff <($(LEF_OUTLINE) $(PART)/mir_part.lef) <($(LEF_OUTLINE) $@) \
		|| { echo "views: the routed partition's LEF differs from the placed one"; rm -f $@; exit 1; }
$(eval $(call hashed,$(PART)/6_final.lef,$(PART)/6_final.odb flow/abstract.tcl $(FLOW_PART)))
# The SLVT clock buffers add implant obstructions, which do not change
# what the top may route, so the comparison leaves implant layers out
LEF_OUTLINE := awk '/LAYER (S?L|R)VT[NP] ;/ { implant = 1; next } implant && /RECT/ { next } { implant = 0; print }'
define part_view
$(PART)/mir_part_$(1).lib:
	mkdir -p $(PART)/logs
	LEVEL=mir_part VIEW=$(1) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(PART)/logs/6_abstract_$(1).log > /dev/null
$(call hashed,$(PART)/mir_part_$(1).lib,$(PART)/6_final.odb $(PART)/6_final.spef flow/abstract.tcl $(FLOW_PART))
endef
$(foreach corner,ss tt ff,$(eval $(call part_view,$(corner))))

# Top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.gds
top: final-top

$(TOP)/1_synth.v:
	mkdir -p $(TOP)/logs
	LEVEL=mir_top $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/synth.tcl > /dev/null
$(eval $(call hashed,$(TOP)/1_synth.v,flow/synth.tcl flow/config.tcl $(PLATFORM) $(RTL_TOP)))
$(TOP)/2_1_floorplan.odb:
	$(call stage,mir_top,floorplan,2_1_floorplan)
$(eval $(call hashed,$(TOP)/2_1_floorplan.odb,$(TOP)/1_synth.v $(PART)/mir_part.lef flow/floorplan.tcl flow/top_regions.tcl $(FLOW_TOP)))
$(TOP)/2_floorplan.odb:
	$(call stage,mir_top,pdn,2_2_pdn)
$(eval $(call hashed,$(TOP)/2_floorplan.odb,$(TOP)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_TOP)))
$(TOP)/3_1_global_place.odb:
	$(call stage,mir_top,global_place,3_1_global_place)
$(eval $(call hashed,$(TOP)/3_1_global_place.odb,$(TOP)/2_floorplan.odb $(PART_VIEWS) flow/global_place.tcl $(FLOW_TOP)))
$(TOP)/3_2_scan.odb:
	$(call stage,mir_top,scan,3_2_scan)
$(eval $(call hashed,$(TOP)/3_2_scan.odb,$(TOP)/3_1_global_place.odb flow/scan.tcl $(FLOW_TOP)))
$(TOP)/3_place.odb:
	$(call stage,mir_top,place,3_3_place)
$(eval $(call hashed,$(TOP)/3_place.odb,$(TOP)/3_2_scan.odb flow/place.tcl $(FLOW_TOP)))
$(TOP)/4_cts.odb:
	$(call stage,mir_top,cts,4_cts)
	LEVEL=mir_top CLOCK_REPORT=1 $(OPENROAD) flow/clock_report.tcl > $(TOP)/logs/4_cts_clock_tt.log 2>&1 \
		|| { tail -5 $(TOP)/logs/4_cts_clock_tt.log; rm -f $@; exit 1; }
	-@grep '^clock_report:' $(TOP)/logs/4_cts_clock_tt.log
$(eval $(call hashed,$(TOP)/4_cts.odb,$(TOP)/3_place.odb $(PART_VIEWS) flow/cts.tcl flow/cts_top.tcl flow/clock_report.tcl $(FLOW_TOP)))
$(TOP)/5_1_global_route.odb:
	$(call stage,mir_top,global_route,5_1_global_route)
$(eval $(call hashed,$(TOP)/5_1_global_route.odb,$(TOP)/4_cts.odb $(PART_VIEWS) flow/global_route.tcl $(FLOW_TOP)))
$(TOP)/5_route.odb:
	$(call stage,mir_top,detail_route,5_2_detail_route)
$(eval $(call hashed,$(TOP)/5_route.odb,$(TOP)/5_1_global_route.odb $(PART_VIEWS) flow/detail_route.tcl $(FLOW_TOP)))
$(TOP)/5_route.spef:
	$(call stage,mir_top,extract,5_3_extract)
$(eval $(call hashed,$(TOP)/5_route.spef,$(TOP)/5_route.odb flow/extract.tcl $(FLOW_TOP)))
$(TOP)/5_3_eco.odb:
	$(call stage,mir_top,eco,5_3_eco)
$(eval $(call hashed,$(TOP)/5_3_eco.odb,$(TOP)/5_route.odb $(TOP)/5_route.spef $(PART_VIEWS) flow/eco.tcl flow/eco_clock.tcl flow/clock_report.tcl $(FLOW_TOP)))
$(TOP)/5_3_eco.spef:
	mkdir -p $(TOP)/logs && ROUTED=5_3_eco LEVEL=mir_top $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/logs/5_4_extract.log > /dev/null
$(eval $(call hashed,$(TOP)/5_3_eco.spef,$(TOP)/5_3_eco.odb flow/extract.tcl $(FLOW_TOP)))
$(TOP)/5_4_eco_slew.odb:
	$(call stage,mir_top,eco_slew,5_4_eco_slew)
$(eval $(call hashed,$(TOP)/5_4_eco_slew.odb,$(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef $(PART_VIEWS) flow/eco_slew.tcl $(FLOW_TOP)))
$(TOP)/6_final.odb:
	$(call stage,mir_top,final,6_final)
$(eval $(call hashed,$(TOP)/6_final.odb,$(TOP)/5_4_eco_slew.odb $(PART_VIEWS) $(PART)/6_final.lef $(PART)/6_final.gds flow/final.tcl flow/stream_gds.py $(FLOW_TOP)))
$(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc: $(TOP)/6_final.odb ;

# Sign-off
# Every level from a clean checkout to GDS, then the sign-off command on
# the partition and the top, and the project's own checks.
# A failing verdict does not stop the project's checks; the target fails
# at the end and build/so/failed lists what failed.
signoff:
	$(MAKE) clean
	$(MAKE) final-part views final-top handoff
	mkdir -p $(BUILD)/so && rm -f $(BUILD)/so/failed
	signoff run signoff/mir_part.toml -j 7 --record --out $(BUILD)/so/mir_part || echo "signoff mir_part" >> $(BUILD)/so/failed
	signoff run signoff/mir_top.toml -j 7 --record --out $(BUILD)/so/mir_top || echo "signoff mir_top" >> $(BUILD)/so/failed
	$(MAKE) -k signoff-checks || echo "project checks" >> $(BUILD)/so/failed
	@if [ -s $(BUILD)/so/failed ]; then echo "make signoff: failed:"; cat $(BUILD)/so/failed; exit 1; fi
	@echo "make signoff: every level signed off and every project check passed"

signoff-checks: check-floorplan check-floorplan-bad check-withdrawn scan-shift xcheck flat-timing flat-timing-bad check-targets-bad check-targets macro-map-bad

scan-shift:
	bash scripts/scan_shift.sh
	! bash scripts/scan_shift.sh 1
	bash scripts/scan_shift.sh mir_top
	! bash scripts/scan_shift.sh mir_top 1

xcheck:
	bash scripts/xcheck.sh
	! bash scripts/xcheck.sh -DNO_RESET

# Flat timing across both levels, one mode and corner a session
FLAT_RUNS := func_SS func_TT func_FF shift_SS shift_FF
flat-timing: $(PART)/6_final.v $(PART)/6_final.spef $(TOP)/6_final.v $(TOP)/6_final.spef
	mkdir -p $(BUILD)/checks
	failed=0; for run in $(FLAT_RUNS); do \
		MODE=$${run%_*} CORNER=$${run#*_} sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl \
			> $(BUILD)/checks/flat_timing_$$run.log 2>&1 \
			|| { grep 'flat_timing: FAIL' $(BUILD)/checks/flat_timing_$$run.log || echo "flat-timing: $$run failed"; failed=1; }; \
	done; exit $$failed

# A partition SPEF cut short, and a scan enable left free in functional
# mode, must each stop the flat timing
flat-timing-bad: $(PART)/6_final.v $(TOP)/6_final.v $(TOP)/6_final.spef
	mkdir -p $(BUILD)/checks/bad
	PART_SPEF=tests/cases/flat_timing_short_spef.spef REPORT_DIR=$(BUILD)/checks/bad \
		sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(BUILD)/checks/bad/flat_timing_short_spef.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'flat_timing: FAIL, .* loaded drivers without parasitics' $(BUILD)/checks/bad/flat_timing_short_spef.log \
		&& echo "flat-timing-bad: the short SPEF was rejected" \
		|| { echo "flat-timing-bad: the short SPEF was not rejected"; exit 1; }
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' constraints/mir_top_func.sdc > $(BUILD)/checks/bad/scan_en_free.sdc
	SDC=$(BUILD)/checks/bad/scan_en_free.sdc REPORT_DIR=$(BUILD)/checks/bad \
		sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(BUILD)/checks/bad/flat_timing_scan_en_free.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'flat_timing: FAIL, .* endpoints behind the scan inputs are no scan input held' $(BUILD)/checks/bad/flat_timing_scan_en_free.log \
		&& echo "flat-timing-bad: the free scan enable was rejected" \
		|| { echo "flat-timing-bad: the free scan enable was not rejected"; exit 1; }

# Targets that the sign-off command does not measure, on the flat timing's
# reports (a missing report fails the items that need it)
check-targets:
	$(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(BUILD)/checks/check_targets.log | grep '^check_targets:'

# Each spoiled case must fail its own item
check-targets-bad:
	mkdir -p $(BUILD)/checks/bad
	CASE=tests/cases/targets_slvt_swap.tcl $(OPENROAD) scripts/check_targets.tcl > $(BUILD)/checks/bad/targets_slvt_swap.log 2>&1; \
	grep -q 'check_targets: fail: SLVT share of mir_part' $(BUILD)/checks/bad/targets_slvt_swap.log \
		&& echo "check-targets-bad: the SLVT swap was rejected" \
		|| { echo "check-targets-bad: the SLVT swap was not rejected"; exit 1; }
	CASE=tests/cases/targets_late_partition_pin.tcl $(OPENROAD) scripts/check_targets.tcl > $(BUILD)/checks/bad/targets_late_partition_pin.log 2>&1; \
	grep -q 'check_targets: fail: u_part3 clock pin' $(BUILD)/checks/bad/targets_late_partition_pin.log \
		&& grep -q 'check_targets: fail: partition clock pins within' $(BUILD)/checks/bad/targets_late_partition_pin.log \
		&& echo "check-targets-bad: the late partition pin was rejected" \
		|| { echo "check-targets-bad: the late partition pin was not rejected"; exit 1; }

# Continuous integration
ci:
	bash scripts/ci.sh

ci-place: $(PART)/3_place.odb

ci-top-synth: $(TOP)/1_synth.v

# The partition is checked placed, and the top at its floorplan unless it has been placed
check-floorplan: $(PART)/3_place.odb $(TOP)/2_floorplan.odb
	LEVEL=mir_part $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=mir_top DB=$$(ls $(TOP)/3_place.odb 2>/dev/null || echo $(TOP)/2_floorplan.odb) $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject each spoiled partition under tests/cases
FLOORPLAN_CASES := floorplan_flipped_macro floorplan_trigger_north
check-floorplan-bad: $(PART)/3_place.odb
	mkdir -p $(PART)/checks
	for case in $(FLOORPLAN_CASES); do \
		LEVEL=mir_part CASE=tests/cases/$$case.tcl $(OPENROAD) scripts/check_floorplan.tcl \
			> $(PART)/checks/$$case.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q 'check_floorplan: FAIL' $(PART)/checks/$$case.log; then \
			echo "check-floorplan-bad: $$case rejected: $$(grep -m1 'check_floorplan: fail' $(PART)/checks/$$case.log)"; \
		else \
			echo "check-floorplan-bad: $$case was not rejected"; exit 1; \
		fi; \
	done

# The check runs on the build and must also reject the case that holds the shape
check-withdrawn: check-withdrawn-bad
	scripts/check_no_withdrawn.sh $(BUILD)

check-withdrawn-bad:
	mkdir -p $(PART)/checks
	scripts/check_no_withdrawn.sh tests/cases/withdrawn_shape > $(PART)/checks/withdrawn_shape.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q fakeram_256x128 $(PART)/checks/withdrawn_shape.log \
		&& echo "check-withdrawn-bad: the withdrawn shape was found" \
		|| { echo "check-withdrawn-bad: the withdrawn shape was not found"; exit 1; }

clean:
	rm -rf $(PART) $(TOP) $(BUILD)/platform $(STAMPS)


# Layout picture of the routed block for the README (a generated file, committed)
picture: $(TOP)/6_final.gds $(PART)/6_final.gds scripts/picture.py
	$${PYTHON_EXE:-python3} scripts/picture.py $(TOP)/6_final.gds $(PART)/6_final.gds doc/layout.png

# Macro map of the block from both final DEFs (a generated file, committed)
macro-map: $(PART)/6_final.def $(TOP)/6_final.def scripts/macro_map.py
	python3 scripts/macro_map.py --build $(BUILD) $(if $(RUNS),--runs "$(RUNS)")

# The map must refuse a partition DEF that holds the withdrawn shape
macro-map-bad: $(TOP)/6_final.def
	mkdir -p $(BUILD)/checks/bad
	python3 scripts/macro_map.py --part-def tests/cases/withdrawn_shape/session_table.def --top-def $(TOP)/6_final.def \
		--out $(BUILD)/checks/bad/macro_map.rst > $(BUILD)/checks/bad/macro_map.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'is a fakeram_256x128' $(BUILD)/checks/bad/macro_map.log \
		&& echo "macro-map-bad: the withdrawn shape was rejected" \
		|| { echo "macro-map-bad: the withdrawn shape was not rejected"; exit 1; }

include mk/handoff.mk
