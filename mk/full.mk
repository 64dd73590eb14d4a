# From RTL to GDS at both levels, the flow that release 1.0 was built with.
# CI runs it up to the partition's placement and the top's floorplan.

# The full flow has no base release and no checks of its own
base:
FLOW_CHECKS :=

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
$(PART)/3_1_spares.odb:
	$(call stage,mir_part,spares,3_1_spares)
$(eval $(call hashed,$(PART)/3_1_spares.odb,$(PART)/3_1_global_place.odb flow/spares.tcl $(FLOW_PART)))
$(PART)/3_2_scan.odb:
	$(call stage,mir_part,scan,3_2_scan)
$(eval $(call hashed,$(PART)/3_2_scan.odb,$(PART)/3_1_spares.odb flow/scan.tcl $(FLOW_PART)))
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

# Top stages after synthesis
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.gds
top: final-top

$(TOP)/2_1_floorplan.odb:
	$(call stage,mir_top,floorplan,2_1_floorplan)
$(eval $(call hashed,$(TOP)/2_1_floorplan.odb,$(TOP)/1_synth.v $(PART)/mir_part.lef flow/floorplan.tcl flow/top_regions.tcl $(FLOW_TOP)))
$(TOP)/2_floorplan.odb:
	$(call stage,mir_top,pdn,2_2_pdn)
$(eval $(call hashed,$(TOP)/2_floorplan.odb,$(TOP)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_TOP)))
$(TOP)/3_1_global_place.odb:
	$(call stage,mir_top,global_place,3_1_global_place)
$(eval $(call hashed,$(TOP)/3_1_global_place.odb,$(TOP)/2_floorplan.odb $(PART_VIEWS) flow/global_place.tcl $(FLOW_TOP)))
$(TOP)/3_1_spares.odb:
	$(call stage,mir_top,spares,3_1_spares)
$(eval $(call hashed,$(TOP)/3_1_spares.odb,$(TOP)/3_1_global_place.odb flow/spares.tcl $(FLOW_TOP)))
$(TOP)/3_2_scan.odb:
	$(call stage,mir_top,scan,3_2_scan)
$(eval $(call hashed,$(TOP)/3_2_scan.odb,$(TOP)/3_1_spares.odb flow/scan.tcl $(FLOW_TOP)))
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
$(TOP)/5_4_eco_slew.spef: $(TOP)/5_4_eco_slew.odb ;
$(TOP)/5_5_eco_slew.odb:
	$(call stage,mir_top,eco_slew_again,5_5_eco_slew)
$(eval $(call hashed,$(TOP)/5_5_eco_slew.odb,$(TOP)/5_4_eco_slew.odb $(TOP)/5_4_eco_slew.spef $(PART_VIEWS) flow/eco_slew.tcl flow/eco_slew_again.tcl $(FLOW_TOP)))
$(TOP)/5_5_eco_slew.spef: $(TOP)/5_5_eco_slew.odb ;
$(TOP)/5_6_eco_hold.odb:
	$(call stage,mir_top,eco_hold,5_6_eco_hold)
$(eval $(call hashed,$(TOP)/5_6_eco_hold.odb,$(TOP)/5_5_eco_slew.odb $(TOP)/5_5_eco_slew.spef $(PART_VIEWS) flow/eco_slew.tcl flow/eco_hold.tcl $(FLOW_TOP)))
$(TOP)/6_final.odb:
	mkdir -p $(TOP)/logs && FINAL_SOURCE=5_6_eco_hold LEVEL=mir_top $(OPENROAD) flow/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log > /dev/null
$(eval $(call hashed,$(TOP)/6_final.odb,$(TOP)/5_6_eco_hold.odb $(PART_VIEWS) $(PART)/6_final.lef $(PART)/6_final.gds flow/final.tcl flow/stream_gds.py $(FLOW_TOP)))
$(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc: $(TOP)/6_final.odb ;

SCAN_TOP_DB := $(TOP)/3_place.odb
WITHDRAWN_ROOTS := $(PART) $(TOP) $(wildcard $(BUILD)/handoff)
TOP_PLACED := $(TOP)/3_place.odb
FLOORPLAN_TOP_DB := $(TOP)/2_floorplan.odb
PART_REPORTS :=
FLOORPLAN_TOP_CHAINS :=
