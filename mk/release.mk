# Release 1.1: release 1.0's layout with the register port ECO on the top.
# Release 1.0 is rebuilt from its own commit in a folder of its own, and
# its final databases must match the checksums of its hand-off manifest.
# The partition is release 1.0's, copied as it is. The top's ECO starts
# from release 1.0's final top.

.PHONY: release-1.0 final-part views final-top part top eco-top

RELEASE_1_0 := 34b3405
BASE := $(BUILD)/release-1.0
BASE_BUILD := $(BASE)/build
BASE_CHECKED := $(BASE)/checked

# Release 1.0, from its commit: the build runs in the copy with its own
# make, with nothing of this tree's environment
release-1.0: $(BASE_CHECKED)
$(BASE_CHECKED): eco/release_1.0.sha256
	mkdir -p $(BASE)
	git archive $(RELEASE_1_0) | tar -x -C $(BASE)
	cd $(BASE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u RTL_DIR -u BUILD_ROOT -u FLOW -u BUILD \
		$(MAKE) THREADS=$(THREADS) final-part views final-top > $(abspath $(BASE))/make.log 2>&1 \
		|| { tail -20 $(BASE)/make.log; echo "release-1.0: the build failed"; exit 1; }
	cd $(BASE_BUILD) && sha256sum -c $(abspath eco/release_1.0.sha256)
	touch $@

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

# Top, as released: its synthesis and final netlist for the netlist
# difference, its placement for the floorplan and target checks
TOP_RELEASED := 1_synth.v 3_place.odb 6_final.v reports/scan_chains.lst
$(addprefix $(TOP)/release_1.0/,$(TOP_RELEASED)): $(TOP)/release_1.0/%: $(BASE_CHECKED)
	mkdir -p $(@D)
	cp $(BASE_BUILD)/mir_top/$* $@

# Netlist difference between the two syntheses
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))
$(TOP)/eco_patch.json:
	mkdir -p $(TOP)/reports
	python3 eco/netlist_diff.py --old $(TOP)/release_1.0/1_synth.v --new $(TOP)/1_synth.v \
		--final $(TOP)/release_1.0/6_final.v --liberty $(ECO_LIBERTY) \
		--patch $@ --report $(TOP)/reports/eco_netlist_diff.txt
$(eval $(call hashed,$(TOP)/eco_patch.json,$(TOP)/1_synth.v $(TOP)/release_1.0/1_synth.v $(TOP)/release_1.0/6_final.v eco/netlist_diff.py))

# ECO stages on the released top
ECO_FLOW := $(FLOW_TOP) $(PART_VIEWS) $(PART)/mir_part.lef
$(TOP)/7_1_eco_netlist.odb:
	mkdir -p $(TOP)/logs
	LEVEL=mir_top ECO_BASE=$(abspath $(BASE_BUILD))/mir_top/6_final.odb $(OPENROAD) eco/netlist.tcl 2>&1 \
		| tee $(TOP)/logs/7_1_eco_netlist.log > /dev/null
$(eval $(call hashed,$(TOP)/7_1_eco_netlist.odb,$(TOP)/eco_patch.json $(BASE_CHECKED) eco/netlist.tcl $(ECO_FLOW)))
$(TOP)/7_2_eco_route.odb:
	LEVEL=mir_top $(OPENROAD) eco/route.tcl 2>&1 | tee $(TOP)/logs/7_2_eco_route.log > /dev/null
$(eval $(call hashed,$(TOP)/7_2_eco_route.odb,$(TOP)/7_1_eco_netlist.odb eco/route.tcl $(ECO_FLOW)))
$(TOP)/7_2_eco_route.spef:
	ROUTED=7_2_eco_route LEVEL=mir_top $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/logs/7_2_eco_extract.log > /dev/null
$(eval $(call hashed,$(TOP)/7_2_eco_route.spef,$(TOP)/7_2_eco_route.odb flow/extract.tcl $(FLOW_TOP)))
$(TOP)/7_3_eco_timing.odb:
	LEVEL=mir_top $(OPENROAD) eco/timing.tcl 2>&1 | tee $(TOP)/logs/7_3_eco_timing.log > /dev/null
$(eval $(call hashed,$(TOP)/7_3_eco_timing.odb,$(TOP)/7_2_eco_route.odb $(TOP)/7_2_eco_route.spef eco/timing.tcl $(ECO_FLOW)))
$(TOP)/6_final.odb:
	FINAL_SOURCE=7_3_eco_timing LEVEL=mir_top $(OPENROAD) flow/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log > /dev/null
$(eval $(call hashed,$(TOP)/6_final.odb,$(TOP)/7_3_eco_timing.odb $(PART_VIEWS) $(PART)/mir_part.lef $(PART)/6_final.lef $(PART)/6_final.gds flow/final.tcl flow/stream_gds.py $(FLOW_TOP)))
$(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc: $(TOP)/6_final.odb ;

eco-top: $(TOP)/7_3_eco_timing.odb
final-top: $(TOP)/6_final.gds
top: final-top

# The top's shift simulation runs on the final database, whose chains hold
# the new registers
SCAN_TOP_DB := $(TOP)/6_final.odb

# The withdrawn-shape check reads release 1.0's build folder, not the
# copy of its sources, whose bad cases hold the shape on purpose
WITHDRAWN_ROOTS := $(PART) $(TOP) $(BASE_BUILD) $(BUILD)/handoff
TOP_PLACED := $(TOP)/release_1.0/3_place.odb
# The ECO leaves the top's floorplan as release 1.0 placed it, so the
# floorplan check reads release 1.0's placed top with its own chains; the
# new chains are traced by the ECO and shifted on the final database
FLOORPLAN_TOP_DB := $(TOP)/release_1.0/3_place.odb
FLOORPLAN_TOP_CHAINS := $(TOP)/release_1.0/reports/scan_chains.lst
# The partition's own reports, which the floorplan check and the shift
# simulation read
PART_REPORTS := $(PART)/reports/floorplan.txt $(PART)/reports/scan_chains.txt $(PART)/reports/scan_chains.lst
