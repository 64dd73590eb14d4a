# Release 1.4: release 1.3's layout with the register port's answer held
# back from a withdrawn request, put in as a metal-only change from spare
# cells on the top. Release 1.3 is rebuilt from its own commit (mk/releases.mk,
# which rebuilds release 1.2 inside it first) and checked against its
# checksums. Its partition, release 1.2's, is copied as it is; the top's
# change starts from its final top.

.PHONY: base final-part views final-top part top eco-top eco-logic eco-logic-bad eco-hand-bad

BASE := $(RELEASES)/1.3
BASE_BUILD := $(BASE)/build
BASE_CHECKED := $(BASE)/checked
base: $(BASE_CHECKED)

# Partition, as released
PART_RELEASED := 1_synth.v 3_place.odb 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 6_final.sdc \
	mir_part.lef 6_final.lef mir_part_ss.lib mir_part_tt.lib mir_part_ff.lib \
	reports/scan_chains.txt reports/scan_chains.lst reports/floorplan.txt
$(addprefix $(PART)/,$(PART_RELEASED)): $(PART)/%: $(BASE_CHECKED)
	mkdir -p $(@D)
	cp $(BASE_BUILD)/mir_part/$* $@

final-part: $(addprefix $(PART)/,$(PART_RELEASED))
views: $(PART)/mir_part.lef $(PART)/6_final.lef $(PART_VIEWS)
part: final-part

# Top, as released: its synthesis and final netlist for the logic
# difference, its final database for the change, and release 1.2's
# placement and chains, which release 1.3 kept, for the floorplan and target
# checks. Those come from release 1.2's build inside release 1.3's folder.
TOP_RELEASED := 1_synth.v 6_final.odb 6_final.v
TOP_PLACEMENT := 3_place.odb reports/scan_chains.txt reports/scan_chains.lst
$(addprefix $(TOP)/release_1.3/,$(TOP_RELEASED)): $(TOP)/release_1.3/%: $(BASE_CHECKED)
	mkdir -p $(@D)
	cp $(BASE_BUILD)/mir_top/$* $@
$(addprefix $(TOP)/release_1.3/,$(TOP_PLACEMENT)): $(TOP)/release_1.3/%: $(BASE_CHECKED)
	mkdir -p $(@D)
	cp $(BASE_BUILD)/releases/1.2/build/mir_top/$* $@
$(TOP)/reports/scan_chains.txt: $(TOP)/release_1.3/reports/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# Logic difference between the two syntheses, and its gates
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))
# The register port's answer is changed on named spares
# (eco/answer_fix.json), written from the RTL difference, because its next
# states are not cubes. The derivation leaves those points to it.
ECO := $(TOP)/eco
ECO_HAND := eco/answer_fix.json
$(ECO)/change.json:
	mkdir -p $(ECO)/reports
	python3 eco/derive_change.py --old $(TOP)/release_1.3/1_synth.v --new $(TOP)/1_synth.v --liberty $(ECO_LIBERTY) \
		--hand $(ECO_HAND) --out $@ --report $(ECO)/reports/change.txt
$(eval $(call hashed,$(ECO)/change.json,$(TOP)/1_synth.v $(TOP)/release_1.3/1_synth.v eco/derive_change.py eco/netlist_logic.py $(ECO_HAND)))
$(ECO)/patch.json:
	python3 eco/spare_map.py --change $(ECO)/change.json --final $(TOP)/release_1.3/6_final.v --liberty $(ECO_LIBERTY) \
		--out $@ --report $(ECO)/reports/patch.txt
$(eval $(call hashed,$(ECO)/patch.json,$(ECO)/change.json $(TOP)/release_1.3/6_final.v eco/spare_map.py eco/netlist_logic.py))
eco-logic: $(ECO)/patch.json

# Two equal syntheses must give no difference, and the derivation must fail
eco-logic-bad: $(TOP)/release_1.3/1_synth.v
	mkdir -p $(ECO)/bad
	python3 eco/derive_change.py --old $(TOP)/release_1.3/1_synth.v --new $(TOP)/release_1.3/1_synth.v --liberty $(ECO_LIBERTY) \
		--out $(ECO)/bad/change.json --report $(ECO)/bad/change.txt > $(ECO)/bad/change.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'derive_change: FAIL, no point differs' $(ECO)/bad/change.log \
		&& echo "eco-logic-bad: two equal syntheses gave no difference" \
		|| { echo "eco-logic-bad: two equal syntheses were not rejected"; exit 1; }
FLOW_CHECKS := eco-logic-bad eco-hand-bad

# Change on spare cells, then the route of the touched nets only, in up to
# ECO_PASSES passes of route, splice and the router's checker, as the
# spare trial runs them (mk/trial.mk). Each later pass starts from the last
# splice and routes again only the nets of the checker's markers.
ECO_PASSES := 8
# The change's steps run at a fixed thread count, so that a rebuild gives
# the same wires whatever THREADS is
ECO_THREADS := 4
ECO_FLOW := eco/spare_trial.tcl flow/config.tcl flow/common.tcl $(PLATFORM) $(SDC_TOP) $(PART_VIEWS) $(PART)/mir_part.lef
eco_step = mkdir -p $(ECO)/logs && LEVEL=mir_top TRIAL_STEP=$(1) TRIAL_DIR=$(abspath $(ECO)) THREADS=$(ECO_THREADS) $(2) \
	openroad -no_init -no_splash -exit -threads $(ECO_THREADS) eco/spare_trial.tcl 2>&1 | tee $(ECO)/logs/$(3).log > /dev/null
$(ECO)/1_change.odb:
	$(call eco_step,patch,TRIAL_SOURCE=$(abspath $(TOP)/release_1.3/6_final.odb) ECO_PATCH=$(abspath $(ECO)/patch.json) \
		ECO_HAND=$(abspath $(ECO_HAND)),1_patch)
	grep '^patch:' $(ECO)/logs/1_patch.log
$(eval $(call hashed,$(ECO)/1_change.odb,$(ECO)/patch.json $(ECO_HAND) $(TOP)/release_1.3/6_final.odb $(ECO_FLOW)))
$(ECO)/1_change.def $(ECO)/touched.txt: $(ECO)/1_change.odb ;

# The change on named spares must stop on a pin that is not where the file
# says, and on a gate that is not a spare
eco-hand-bad: $(ECO)/patch.json
	mkdir -p $(ECO)/bad
	sed 's/"old_net": "u_reg_port._77_"/"old_net": "u_reg_port._83_"/' $(ECO_HAND) > $(ECO)/bad/moved_pin.json
	sed 's/"inst": "spare_8_nand2_0"/"inst": "u_reg_port._572_"/' $(ECO_HAND) > $(ECO)/bad/not_spare.json
	for case in moved_pin not_spare; do \
	  ! cmp -s $(ECO_HAND) $(ECO)/bad/$$case.json || exit 1; \
	  LEVEL=mir_top TRIAL_STEP=patch TRIAL_DIR=$(abspath $(ECO))/bad/$$case TRIAL_SOURCE=$(abspath $(TOP)/release_1.3/6_final.odb) \
	    ECO_PATCH=$(abspath $(ECO)/patch.json) ECO_HAND=$(abspath $(ECO))/bad/$$case.json THREADS=$(ECO_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(ECO_THREADS) eco/spare_trial.tcl > $(ECO)/bad/$$case.log 2>&1; \
	done; \
	grep -q 'patch: u_reg_port._592_/B is not on u_reg_port._83_' $(ECO)/bad/moved_pin.log \
		&& grep -q 'patch: u_reg_port._572_ is not a spare cell' $(ECO)/bad/not_spare.log \
		&& ! test -e $(ECO)/bad/moved_pin/1_change.odb && ! test -e $(ECO)/bad/not_spare/1_change.odb \
		&& echo "eco-hand-bad: the moved pin and the gate that is not a spare were rejected" \
		|| { echo "eco-hand-bad: a bad change on named spares was not rejected"; exit 1; }

$(ECO)/6_trial.odb:
	rm -f $(ECO)/keepouts.txt $(ECO)/new.txt $(ECO)/neighbour_layers.txt
	cp $(ECO)/touched.txt $(ECO)/routed.txt && cp $(ECO)/touched.txt $(ECO)/dirty.txt && cp $(ECO)/1_change.def $(ECO)/base.def
	for pass in $$(seq $(ECO_PASSES)); do \
	  $(call eco_step,route,,2_route_$$pass) || exit 1; \
	  python3 eco/def_splice.py $(ECO)/base.def $(ECO)/2_route.def $(ECO)/dirty.txt $(ECO)/3_spliced.def || exit 1; \
	  $(call eco_step,final,,3_final_$$pass) || exit 1; \
	  if ! grep -q . $(ECO)/new.txt; then echo "eco: clean after pass $$pass"; exit 0; fi; \
	  cp $(ECO)/3_spliced.def $(ECO)/base.def; \
	done; \
	echo "eco: the router's checker still finds markers on the touched nets after $(ECO_PASSES) passes"; \
	rm -f $@; exit 1
$(eval $(call hashed,$(ECO)/6_trial.odb,$(ECO)/1_change.def $(ECO)/touched.txt $(PART)/6_final.gds eco/def_splice.py flow/stream_gds.py $(ECO_FLOW)))
$(ECO)/6_trial.def $(ECO)/6_trial.v $(ECO)/6_trial.gds: $(ECO)/6_trial.odb ;
eco-top: $(ECO)/6_trial.odb

# Short report of the change, committed with each release as eco/release_VERSION_change.txt
$(ECO)/reports/summary.txt: $(ECO)/6_trial.odb
	{ \
		echo "# Metal-only change of release 1.4 on release 1.3's top, written by mk/release.mk"; \
		grep '^patch: cells_added' $(ECO)/logs/1_patch.log | sed 's/^patch: //'; \
		echo "spare cells used (cell, master, island):"; sed 's/^/  /' $(ECO)/spares_used.txt; \
		grep '^patch: .* on eco_' $(ECO)/logs/1_patch.log | sed 's/^patch: /  /'; \
		echo "nets changed: $$(tr '\n' ' ' < $(ECO)/touched.txt)"; \
		echo "neighbours routed again: $$(sort $(ECO)/routed.txt $(ECO)/touched.txt | uniq -u | tr '\n' ' ')"; \
		echo "layers of the removed wires: $$(cat $(ECO)/old_layers.txt $(wildcard $(ECO)/neighbour_layers.txt) | sort -u | tr '\n' ' ')"; \
		echo "layers of the new wires: $$(tr '\n' ' ' < $(ECO)/new_layers.txt)"; \
		echo "layers with a changed shape: $$(cat $(ECO)/old_layers.txt $(wildcard $(ECO)/neighbour_layers.txt) $(ECO)/new_layers.txt | sort -u | tr '\n' ' ')"; \
		echo "free spare gates per island after the change (island, gates):"; \
		tr '\n' ';' < $(ECO)/spares_free.txt | sed 's/;/; /g; s/^/  /'; echo; \
	} > $@
	cat $@

# Final top: the change's database, DEF, netlist and GDS, then its
# parasitics and timing
$(TOP)/6_final.odb: $(ECO)/6_trial.odb
	for suffix in odb def v gds; do cp $(ECO)/6_trial.$$suffix $(TOP)/6_final.$$suffix || exit 1; done
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.gds: $(TOP)/6_final.odb ;
$(TOP)/6_final.spef:
	mkdir -p $(TOP)/logs && ROUTED=6_final LEVEL=mir_top $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/logs/6_final_extract.log > /dev/null
$(eval $(call hashed,$(TOP)/6_final.spef,$(TOP)/6_final.odb flow/extract.tcl $(FLOW_TOP)))
$(TOP)/6_final.sdc:
	mkdir -p $(TOP)/logs && LEVEL=mir_top $(OPENROAD) eco/timing.tcl 2>&1 | tee $(TOP)/logs/6_final_timing.log > /dev/null
	grep '^eco_timing:' $(TOP)/logs/6_final_timing.log
$(eval $(call hashed,$(TOP)/6_final.sdc,$(TOP)/6_final.odb $(TOP)/6_final.spef $(ECO)/spares_used.txt eco/timing.tcl $(FLOW_TOP) $(PART_VIEWS)))
$(ECO)/spares_used.txt: $(ECO)/1_change.odb ;

final-top: $(TOP)/6_final.gds $(TOP)/6_final.spef $(TOP)/6_final.sdc $(TOP)/reports/scan_chains.txt $(ECO)/reports/summary.txt
top: final-top

# The scan shift runs on the final database, whose chains are release 1.2's
SCAN_TOP_DB := $(TOP)/6_final.odb
# The withdrawn-shape check reads the build folders of releases 1.3 and 1.2,
# not the copies of their sources, whose bad cases hold the shape on purpose
WITHDRAWN_ROOTS := $(PART) $(TOP) $(BASE_BUILD)/mir_part $(BASE_BUILD)/mir_top $(BASE_BUILD)/releases/1.2/build \
	$(wildcard $(BUILD)/handoff)
TOP_PLACED := $(TOP)/release_1.3/3_place.odb
# The changes leave the top's floorplan and placement as release 1.2 made
# them, so the floorplan check reads release 1.2's placed top
FLOORPLAN_TOP_DB := $(TOP)/release_1.3/3_place.odb
FLOORPLAN_TOP_CHAINS := $(TOP)/release_1.3/reports/scan_chains.lst
PART_REPORTS := $(PART)/reports/floorplan.txt $(PART)/reports/scan_chains.txt $(PART)/reports/scan_chains.lst
