# Graffias-MIR implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

THREADS := 8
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

FLOW := flow/config.tcl flow/common.tcl $(PLATFORM)
SDC_PART := constraints/mir_part_func.sdc constraints/mir_part_shift.sdc
SDC_TOP := constraints/mir_top_func.sdc constraints/mir_top_shift.sdc
PART := $(BUILD)/mir_part
TOP := $(BUILD)/mir_top

# Run one stage: $(call stage,LEVEL,SCRIPT,LOG)
stage = mkdir -p $(BUILD)/$(1)/logs && LEVEL=$(1) $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log > /dev/null

.PHONY: picture all platform part top synth-part synth-top floorplan-part floorplan-top place-part place-top abstract \
	ci ci-place ci-top-synth check-floorplan check-floorplan-bad check-withdrawn check-withdrawn-bad clean

all: place-top

# Platform
platform: $(PLATFORM)
$(PLATFORM): flow/platform.tcl
	tclsh flow/platform.tcl $@

# Partition
synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb
part: place-part abstract

$(PART)/1_synth.v: flow/synth.tcl flow/config.tcl $(PLATFORM) $(RTL_PART)
	mkdir -p $(PART)/logs
	LEVEL=mir_part $(YOSYS) -l $(PART)/logs/1_synth.log -c flow/synth.tcl > /dev/null
$(PART)/2_1_floorplan.odb: $(PART)/1_synth.v flow/floorplan.tcl $(FLOW) $(SDC_PART)
	$(call stage,mir_part,floorplan,2_1_floorplan)
$(PART)/2_floorplan.odb: $(PART)/2_1_floorplan.odb flow/pdn.tcl
	$(call stage,mir_part,pdn,2_2_pdn)
$(PART)/3_1_global_place.odb: $(PART)/2_floorplan.odb flow/global_place.tcl
	$(call stage,mir_part,global_place,3_1_global_place)
$(PART)/3_2_scan.odb: $(PART)/3_1_global_place.odb flow/scan.tcl
	$(call stage,mir_part,scan,3_2_scan)
$(PART)/3_place.odb: $(PART)/3_2_scan.odb flow/place.tcl
	$(call stage,mir_part,place,3_3_place)

# Views of the placed partition for the top, one corner a session
abstract: $(PART)/mir_part.lef $(PART)/mir_part_ss.lib $(PART)/mir_part_tt.lib $(PART)/mir_part_ff.lib
$(PART)/mir_part.lef: $(PART)/3_place.odb flow/abstract.tcl
	mkdir -p $(PART)/logs
	LEVEL=mir_part VIEW=lef $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(PART)/logs/4_abstract_lef.log > /dev/null
$(PART)/mir_part_%.lib: $(PART)/3_place.odb flow/abstract.tcl
	mkdir -p $(PART)/logs
	LEVEL=mir_part VIEW=$* $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(PART)/logs/4_abstract_$*.log > /dev/null

# Top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
top: place-top

$(TOP)/1_synth.v: flow/synth.tcl flow/config.tcl $(PLATFORM) $(RTL_TOP)
	mkdir -p $(TOP)/logs
	LEVEL=mir_top $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/synth.tcl > /dev/null
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(PART)/mir_part.lef flow/floorplan.tcl flow/top_regions.tcl $(FLOW) $(SDC_TOP)
	$(call stage,mir_top,floorplan,2_1_floorplan)
$(TOP)/2_floorplan.odb: $(TOP)/2_1_floorplan.odb flow/pdn.tcl
	$(call stage,mir_top,pdn,2_2_pdn)
$(TOP)/3_1_global_place.odb: $(TOP)/2_floorplan.odb $(PART)/mir_part_ss.lib flow/global_place.tcl
	$(call stage,mir_top,global_place,3_1_global_place)
$(TOP)/3_2_scan.odb: $(TOP)/3_1_global_place.odb flow/scan.tcl
	$(call stage,mir_top,scan,3_2_scan)
$(TOP)/3_place.odb: $(TOP)/3_2_scan.odb flow/place.tcl
	$(call stage,mir_top,place,3_3_place)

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
	rm -rf $(PART) $(TOP) $(BUILD)/platform


# Layout picture of the placed top for the README (a generated file, committed)
picture: $(TOP)/3_place.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_DB=$(TOP)/3_place.odb PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(TOP)/logs/picture.log 2>&1
