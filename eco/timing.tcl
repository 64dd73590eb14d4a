# Functional ECO of the top, timing on the routed ECO's extracted parasitics
# The routed database goes on unchanged when setup, hold, slew and
# capacitance are met at both corners. Otherwise cells are sized in place,
# and the stage stops where that would need new wires, because only the
# netlist stage may add cells.
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
load_stage $build_dir/7_2_eco_route.odb all
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/7_2_eco_route.spef
}
report_figures 7_3_eco_timing
report_corner_slacks 7_3_eco_timing

proc electrical_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)} $log]
}

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [electrical_violations]
puts [format "eco_timing: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" $worst_setup $worst_hold $electrical]
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew capacitance fanout} > $reports/7_3_eco_timing_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/7_3_eco_timing_hold.txt

set out [open $reports/7_3_eco_timing_figures.txt a]
if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical == 0} {
  puts $out "timing_repair_applied 0"
  close $out
  puts "eco_timing: met on the routed ECO's parasitics, so no cell is sized and the routed database goes on as it is"
  write_stage 7_3_eco_timing
  exit
}
close $out
error [format "eco_timing: setup %.1f ps, hold %.1f ps, %d electrical violations after the ECO's route; no sizing step is written for this yet" \
  $worst_setup $worst_hold $electrical]
