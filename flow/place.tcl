# Port buffers, electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_2_scan.odb
require_constrained
estimate_parasitics -placement

# Port buffers
# buffer_ports skips inputs under case analysis, so scan enable and test
# mode get theirs from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_$primary_vt \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# Tie cells
# Synthesis maps each constant value to one tie cell for the whole level.
# At the top that tie-high net (266 pins) reached both reset synchronizers,
# and sign-off read 0.89 ns of slew at their D and SETN pins against 0.32 ns
# (clean-4). Each tie load gets a tie cell of its own beside it.
if {$level eq "mir_top"} {
  foreach {cell port} [list TIEHIx1_ASAP7_75t_$primary_vt H TIELOx1_ASAP7_75t_$primary_vt L] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
  }
}

# Electrical repair
# repair_design leaves nets under case analysis alone, but scan enable
# reaches every scan flop and at the top test mode runs the length of the
# strip. Their case is lifted for the repair so that they get buffers like
# any other net.
unset_case_analysis [get_ports $repaired_case_inputs($level)]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports $repaired_case_inputs($level)]

# Legalize
# The wider search lets the densest fence channels spill along the rows.
legalize_placement

# Setup repair on legal places, then legalize what it added or resized
estimate_parasitics -placement
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp -max_passes 200
  legalize_placement
}
check_placement -verbose

# Mirroring
# optimize_mirroring gives the partition the same placement run after run.
# At the top, two runs on one scan-stitched database at 8 threads gave two
# placements (HPWL 247,707.2 and 247,706.7 um, runs top-10 and clean-18),
# and every later stage differed: global route met setup by 10.2 ps in one
# and missed by 77.2 ps in the other. The top is not mirrored, so that a
# build repeats; it gave 0.5% of the wire length.
if {$level eq "mir_part"} {
  optimize_mirroring
}

# Supplies
global_connect
require_supplies
require_legal_macros
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_figures 3_place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_tns -digits 1
report_wns -digits 1
report_design_area
write_stage 3_place
write_def $build_dir/3_place.def
