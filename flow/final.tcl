# Final database, DEF, netlist, parasitics, constraints and GDS
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
# The top's last ECO repairs slew on its rerouted layout
set last_stage [expr {$level eq "mir_top" ? "5_4_eco_slew" : "5_3_eco"}]
# Release 1.1's top comes from the register port ECO's stages instead
if {[info exists ::env(FINAL_SOURCE)]} {
  set last_stage $::env(FINAL_SOURCE)
}
load_stage $build_dir/$last_stage.odb all
set_propagated_clock [all_clocks]

# Database, DEF and netlist
# Written ahead of extraction, which drops the router's patches.
write_stage 6_final
write_def $build_dir/6_final.def
set physical_cells {}
foreach master {TAPCELL FILLER FILLERxp5} {
  foreach vt $cell_vts {
    lappend physical_cells ${master}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# Parasitics
# The kit has one set of extraction rules. The SPEF is read back for each
# corner, since the extraction alone annotates only one of them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
write_sdc -no_timestamp $build_dir/6_final.sdc

report_figures 6_final
report_corner_slacks 6_final
report_clock_skew -setup -digits 1 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/6_final_skew.txt
report_clock_latency -clocks clk -digits 1 > $reports/6_final_latency.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# GDS
# Streamed by KLayout with the platform's layer map. The fakeram and
# fakeregfile macros ship no layout and stay empty cells, as signoff's
# black boxes.
set lefs [list $tech_lef]
foreach vt $cell_vts {
  lappend lefs [dict get $cell_lefs $vt]
}
foreach name $used_macros($level) {
  lappend lefs [macro_view $name lef]
}
set gds_files {}
foreach vt $cell_vts {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {$level eq "mir_top"} {
  lappend lefs [part_view ss lef]
  lappend gds_files $build_root/mir_part/6_final.gds
}
exec klayout -zz \
  -rd design=$level \
  -rd def_file=$build_dir/6_final.def \
  -rd lef_files=[join $lefs " "] \
  -rd gds_files=[join $gds_files " "] \
  -rd template=$platform_dir/KLayout/asap7.lyt \
  -rd tech_copy=$build_root/platform/klayout_$level.lyt \
  -rd {allow_empty=^fake(ram|regfile).*} \
  -rd out_file=$build_dir/6_final.gds \
  -r $flow_root/flow/stream_gds.py >@ stdout 2>@ stderr
puts "flow: wrote $build_dir/6_final.gds"
