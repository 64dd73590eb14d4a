# Hand-off views of both levels, from the final databases

.PHONY: handoff handoff-sdc handoff-sdc-bad

HANDOFF := $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF)/mir_part
HANDOFF_TOP := $(HANDOFF)/mir_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_FLOW := flow/handoff.tcl flow/config.tcl flow/common.tcl $(PLATFORM)

handoff: $(HANDOFF)/MANIFEST.txt

# Copies: $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# Partition
# Its LEF and Liberty views are the ones that flow/abstract.tcl writes from
# the routed partition, one corner a session. The top was timed and signed
# off with the same Liberty views.
$(eval $(call handoff_copy,$(HANDOFF_PART)/mir_part.gds,$(PART)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_PART)/mir_part.lef,$(PART)/6_final.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_PART)/mir_part_$(corner).lib,$(PART)/mir_part_$(corner).lib)))

# Top
# The final stage streams the top with the partitions' GDS merged in, so
# its GDS is handed off as it is.
$(eval $(call handoff_copy,$(HANDOFF_TOP)/mir_top.gds,$(TOP)/6_final.gds))

$(HANDOFF_TOP)/mir_top.lef:
	mkdir -p $(HANDOFF_LOGS)
	LEVEL=mir_top VIEW=lef $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/mir_top_lef.log > /dev/null
	test -s $@
$(eval $(call hashed,$(HANDOFF_TOP)/mir_top.lef,$(TOP)/6_final.odb $(HANDOFF_FLOW)))

define top_timing_view
$(HANDOFF_TOP)/mir_top_$(1).lib:
	mkdir -p $(HANDOFF_LOGS)
	LEVEL=mir_top VIEW=$(1) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/mir_top_$(1).log > /dev/null
	test -s $$@
$(call hashed,$(HANDOFF_TOP)/mir_top_$(1).lib,$(TOP)/6_final.odb $(TOP)/6_final.spef $(PART_VIEWS) constraints/mir_top_func.sdc $(HANDOFF_FLOW))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_timing_view,$(corner))))

# Netlists and parasitics of both levels
# ASAP7 has one set of extraction rules, so the flow extracts once and one
# SPEF serves every corner.
$(foreach level,mir_part mir_top,$(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).v,$(BUILD)/$(level)/6_final.v)))
$(foreach level,mir_part mir_top,$(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).spef,$(BUILD)/$(level)/6_final.spef)))

# Constraints of both levels, one mode a session
# constraints/ sources the sign-off script for its port budgets. The
# hand-off SDC is written from a session of the final database that has
# resolved them, so it stands without that script.
define sdc_view
$(HANDOFF)/$(1)/$(1)_$(2).sdc:
	mkdir -p $(HANDOFF_LOGS)
	LEVEL=$(1) VIEW=sdc_$(2) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_sdc_$(2).log > /dev/null
	test -s $$@
$(call hashed,$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef constraints/$(1)_$(2).sdc /opt/signoff/sdc.tcl $(HANDOFF_FLOW) $(if $(filter mir_top,$(1)),$(PART)/mir_part_ss.lib))
endef
$(foreach level,mir_part mir_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_view,$(level),$(mode)))))

HANDOFF_SUFFIXES := .gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef $(HANDOFF_MODES:%=_%.sdc)
HANDOFF_FILES := $(foreach level,mir_part mir_top,$(addprefix $(HANDOFF)/$(level)/$(level),$(HANDOFF_SUFFIXES)))

# Manifest
# A tree with uncommitted changes, untracked files included, is marked dirty.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(PART)/6_final.odb $(TOP)/6_final.odb
	commit=$$(git rev-parse --short HEAD) && changes=$$(git status --porcelain) \
	&& { [ -z "$$changes" ] || commit=$$commit-dirty; } \
	&& { \
		echo "# Graffias-MIR hand-off views, written by mk/handoff.mk"; \
		echo "commit $$commit"; \
		for level in mir_part mir_top; do \
			sum=$$(sha256sum < $(BUILD)/$$level/6_final.odb | cut -d' ' -f1) || exit 1; \
			echo "database $$level/6_final.odb sha256 $$sum"; \
		done; \
		echo "# mir_top.gds is the final stage's GDS, which holds the partitions' layout."; \
		echo "# The Liberty views are of the functional mode."; \
		echo "# One SPEF per level serves SS, TT and FF, since ASAP7 has one set of extraction rules."; \
		echo "# The SDC files are written at SS from the final databases, with the port budgets resolved."; \
		echo; \
		printf '%-9s %-22s %11s  %s\n' level file bytes sha256; \
		for file in $(HANDOFF_FILES); do \
			sum=$$(sha256sum < $$file | cut -d' ' -f1) && bytes=$$(stat -c %s $$file) || exit 1; \
			printf '%-9s %-22s %11s  %s\n' $$(basename $$(dirname $$file)) $$(basename $$file) $$bytes $$sum; \
		done; \
	} > $@

# Reading of the hand-off SDC
# Each level and mode is read in sta with /opt/signoff hidden. The slack at
# every endpoint must equal that of constraints/, read in openroad from the
# final database.
HANDOFF_SDC_CHECKS := $(BUILD)/checks/handoff_sdc
handoff-sdc: $(HANDOFF_FILES)
	failed=0; for level in mir_part mir_top; do for mode in $(HANDOFF_MODES); do \
		bash scripts/read_handoff_sdc.sh $$level $$mode || failed=1; \
	done; done; exit $$failed

# The SDC of constraints/ sources the sign-off script and must not read
# with it hidden, and a hand-off SDC with a port that the netlist lacks
# must not read cleanly. One without its reference registers reads cleanly
# but must not time as constraints/ does.
handoff-sdc-bad: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_SDC_CHECKS)/bad
	REPORT_DIR=$(HANDOFF_SDC_CHECKS)/bad bash scripts/read_handoff_sdc.sh mir_part func constraints/mir_part_func.sdc \
		> $(HANDOFF_SDC_CHECKS)/bad/sourced.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'FAIL, .* while reading .*mir_part_func.sdc, first: Error: .*/opt/signoff/sdc.tcl' $(HANDOFF_SDC_CHECKS)/bad/sourced.log \
		|| { echo "handoff-sdc-bad: an SDC that sources the sign-off script was read with it hidden"; exit 1; }
	{ cat $(HANDOFF_PART)/mir_part_func.sdc; echo 'set_load 4 [get_ports no_such_port]'; } > $(HANDOFF_SDC_CHECKS)/bad/mir_part_func_unmatched.sdc
	REPORT_DIR=$(HANDOFF_SDC_CHECKS)/bad bash scripts/read_handoff_sdc.sh mir_part func $(HANDOFF_SDC_CHECKS)/bad/mir_part_func_unmatched.sdc \
		> $(HANDOFF_SDC_CHECKS)/bad/unmatched.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q "FAIL, .* while reading .*unmatched.sdc, first: Warning.*'no_such_port' not found" $(HANDOFF_SDC_CHECKS)/bad/unmatched.log \
		|| { echo "handoff-sdc-bad: an SDC with an unmatched port was read cleanly"; exit 1; }
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_PART)/mir_part_func.sdc > $(HANDOFF_SDC_CHECKS)/bad/mir_part_func_unreferenced.sdc
	! grep -q reference_pin $(HANDOFF_SDC_CHECKS)/bad/mir_part_func_unreferenced.sdc
	REPORT_DIR=$(HANDOFF_SDC_CHECKS)/bad bash scripts/read_handoff_sdc.sh mir_part func $(HANDOFF_SDC_CHECKS)/bad/mir_part_func_unreferenced.sdc \
		> $(HANDOFF_SDC_CHECKS)/bad/unreferenced.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'FAIL, mir_part func SS [0-9]* of [0-9]* endpoints differ' $(HANDOFF_SDC_CHECKS)/bad/unreferenced.log \
		|| { echo "handoff-sdc-bad: an SDC without reference registers timed as constraints/ does"; exit 1; }
