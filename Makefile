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

# The stages read only the functional constraints; the shift mode's are
# read by the hand-off views, the checks and sign-off
SDC_PART := constraints/mir_part_func.sdc
SDC_TOP := constraints/mir_top_func.sdc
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
	cts-part route-part eco-part final-part cts-top route-top eco-top final-top abstract views signoff base \
	ci ci-place ci-top-synth check-spares check-spares-bad shift-endpoints shift-endpoints-bad check-floorplan check-floorplan-bad check-withdrawn check-withdrawn-bad \
	flat-timing flat-timing-bad check-targets check-targets-bad signoff-checks scan-shift xcheck macro-map macro-map-bad clean FORCE
.DELETE_ON_ERROR:
FORCE:

all: final-top

# Platform
platform: $(PLATFORM)
$(PLATFORM):
	tclsh flow/platform.tcl $@
$(eval $(call hashed,$(PLATFORM),flow/platform.tcl))

# Which flow builds the levels: release (the default) rebuilds release 1.3
# from its commit, checks it against its checksums and puts the change of
# release 1.4 on its top from spare cells (mk/release.mk); full runs every
# stage from RTL, as release 1.2 was built (mk/full.mk). Earlier releases
# are rebuilt from their own commits (mk/releases.mk).
FLOW ?= release
include mk/releases.mk
ifeq ($(FLOW),full)
include mk/full.mk
else ifeq ($(FLOW),release)
include mk/release.mk
else
$(error FLOW must be release or full, not $(FLOW))
endif

# Top synthesis
synth-top: $(TOP)/1_synth.v

$(TOP)/1_synth.v:
	mkdir -p $(TOP)/logs
	LEVEL=mir_top $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/synth.tcl > /dev/null
$(eval $(call hashed,$(TOP)/1_synth.v,flow/synth.tcl flow/config.tcl $(PLATFORM) $(RTL_TOP)))

# Sign-off
# Every level from a clean checkout to GDS, then the sign-off command on
# the partition and the top, and the project's own checks. The release
# flow's base, release 1.3 rebuilt from its commit, is made first.
# A failing verdict does not stop the project's checks; the target fails
# at the end and build/so/failed lists what failed.
signoff:
	$(MAKE) clean
	$(MAKE) base
	$(MAKE) final-part views final-top handoff
	mkdir -p $(BUILD)/so && rm -f $(BUILD)/so/failed
	signoff run signoff/mir_part.toml -j 7 --record --out $(BUILD)/so/mir_part || echo "signoff mir_part" >> $(BUILD)/so/failed
	signoff run signoff/mir_top.toml -j 7 --record --out $(BUILD)/so/mir_top || echo "signoff mir_top" >> $(BUILD)/so/failed
	$(MAKE) -k signoff-checks || echo "project checks" >> $(BUILD)/so/failed
	@if [ -s $(BUILD)/so/failed ]; then echo "make signoff: failed:"; cat $(BUILD)/so/failed; exit 1; fi
	@echo "make signoff: every level signed off and every project check passed"

signoff-checks: check-floorplan check-floorplan-bad check-withdrawn scan-shift xcheck flat-timing flat-timing-bad check-targets-bad check-targets macro-map-bad handoff-sdc handoff-sdc-bad check-spares check-spares-bad shift-endpoints shift-endpoints-bad id-revision id-revision-old \
	prove-flush prove-flush-bad prove-flush-old prove-flush-1.3 prove-flush-core prove-flush-core-ratio flush-replay flush-replay-old reset-pairs reset-pairs-old reset-pairs-bad \
	reset-short reset-short-old $(FLOW_CHECKS)

scan-shift: $(PART)/3_place.odb $(SCAN_TOP_DB) $(PART_REPORTS)
	bash scripts/scan_shift.sh
	! bash scripts/scan_shift.sh 1 > $(BUILD)/scan/part_off_by_one.log 2>&1
	grep -q '^SCAN FAIL in [0-9]* chains' $(BUILD)/scan/part_off_by_one.log
	SCAN_TOP_DB=$(SCAN_TOP_DB) bash scripts/scan_shift.sh mir_top
	! SCAN_TOP_DB=$(SCAN_TOP_DB) bash scripts/scan_shift.sh mir_top 1 > $(BUILD)/scan/top_off_by_one.log 2>&1
	grep -q '^SCAN FAIL in [0-9]* chains' $(BUILD)/scan/top_off_by_one.log
	mkdir -p $(BUILD)/scan && awk -f scripts/verilator_warnings.awk tests/cases/verilator_pinmissing_logic.log > $(BUILD)/scan/verilator_warnings_bad.log; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'not allowed: .*missing pin: .B.' $(BUILD)/scan/verilator_warnings_bad.log \
		&& echo "scan-shift: a logic cell's missing pin was rejected" \
		|| { echo "scan-shift: a logic cell's missing pin was not rejected"; exit 1; }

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

# Spare islands of both levels: coverage, area share and hookup
SPARE_DB_PART ?= $(PART)/6_final.odb
SPARE_DB_TOP ?= $(TOP)/6_final.odb
check-spares:
	LEVEL=mir_part DB=$(SPARE_DB_PART) $(OPENROAD) scripts/spare_coverage.tcl 2>&1 | grep '^spare_coverage:'
	LEVEL=mir_top DB=$(SPARE_DB_TOP) $(OPENROAD) scripts/spare_coverage.tcl 2>&1 | grep '^spare_coverage:'

# Islands removed from the west half must fail coverage and area
check-spares-bad:
	mkdir -p $(BUILD)/checks/bad
	LEVEL=mir_part DB=$(SPARE_DB_PART) CASE=tests/cases/spare_islands_west_removed.tcl $(OPENROAD) scripts/spare_coverage.tcl \
		> $(BUILD)/checks/bad/spare_islands_west_removed.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'spare_coverage: fail: fence none: .* logic cells beyond' $(BUILD)/checks/bad/spare_islands_west_removed.log \
		&& grep -q 'spare_coverage: fail: spare area is' $(BUILD)/checks/bad/spare_islands_west_removed.log \
		&& echo "check-spares-bad: the missing islands were found" \
		|| { echo "check-spares-bad: the missing islands were not found"; exit 1; }

# Unconstrained endpoints in shift mode, on the hand-off views: only the
# reset bypass's D pins may stand. Scan enable held at the port instead of
# at the scan flops must bring back the flops behind the clock gates.
SHIFT_ALLOWED := bypass_reset_data
shift-endpoints: handoff
	for level in mir_part mir_top; do \
		LEVEL=$$level CLASSES="$(SHIFT_ALLOWED)" sta -no_init -no_splash -threads 4 -exit scripts/shift_endpoints.tcl \
			| grep '^shift_endpoints:' || exit 1; \
	done

shift-endpoints-bad: handoff
	mkdir -p $(BUILD)/checks/bad
	sed 's/^set_case_analysis 1 \[get_pins .*SDF.*$$/set_case_analysis 1 [get_ports scan_en]/' constraints/mir_part_shift.sdc \
		> $(BUILD)/checks/bad/scan_en_at_port.sdc
	LEVEL=mir_part CLASSES="$(SHIFT_ALLOWED)" SDC=$(BUILD)/checks/bad/scan_en_at_port.sdc REPORT=$(BUILD)/checks/bad/scan_en_at_port.txt \
		sta -no_init -no_splash -threads 4 -exit scripts/shift_endpoints.tcl > $(BUILD)/checks/bad/scan_en_at_port.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'shift_endpoints: FAIL, .* in no class' $(BUILD)/checks/bad/scan_en_at_port.log \
		&& echo "shift-endpoints-bad: scan enable held at the port was rejected" \
		|| { echo "shift-endpoints-bad: scan enable held at the port was not rejected"; exit 1; }

# Targets that the sign-off command does not measure, on the flat timing's
# reports (a missing report fails the items that need it)
check-targets:
	TOP_PLACED=$(TOP_PLACED) WITHDRAWN_ROOTS="$(WITHDRAWN_ROOTS)" $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(BUILD)/checks/check_targets.log | grep '^check_targets:'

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
# The flow's stages run from RTL, with no release build
ci:
	FLOW=full bash scripts/ci.sh

ci-place: $(PART)/3_place.odb

ci-top-synth: $(TOP)/1_synth.v

# The partition is checked placed, and the top at its floorplan unless it has been placed
check-floorplan: $(PART)/3_place.odb $(FLOORPLAN_TOP_DB) $(FLOORPLAN_TOP_CHAINS) $(PART_REPORTS)
	LEVEL=mir_part $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=mir_top DB=$$(ls $(TOP)/3_place.odb 2>/dev/null || echo $(FLOORPLAN_TOP_DB)) CHAIN_LIST=$(FLOORPLAN_TOP_CHAINS) \
		$(OPENROAD) scripts/check_floorplan.tcl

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
	scripts/check_no_withdrawn.sh $(WITHDRAWN_ROOTS)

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
picture: $(TOP)/6_final.gds $(PART)/6_final.gds $(TOP)/6_final.def $(PART)/6_final.def scripts/picture.py
	$${PYTHON_EXE:-python3} scripts/picture.py $(TOP)/6_final.gds $(PART)/6_final.gds doc/layout.png $(TOP)/6_final.def $(PART)/6_final.def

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
include mk/trial.mk
include mk/id_revision.mk
include mk/formal.mk
include mk/flush_replay.mk
include mk/reset_pairs.mk
include mk/reset_short.mk
