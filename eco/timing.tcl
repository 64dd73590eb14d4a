# Timing of the metal-only change on its extracted layout
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
load_stage $build_dir/6_final.odb all
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
write_sdc -no_timestamp $build_dir/6_final.sdc

report_figures 6_final
report_corner_slacks 6_final
report_clock_skew -setup -digits 1 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/6_final_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# Paths through the spare cells in use
# A metal-only change cannot resize a cell, so a miss here needs another
# wiring of spares, not a repair.
set in [open $build_dir/eco/spares_used.txt]
set used [lmap line [split [string trim [read $in]] "\n"] {lindex $line 0}]
close $in
set out [open $reports/6_final_eco_paths.txt w]
set worst_setup ""
set worst_hold ""
foreach name $used {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach side {max min} {
    set path [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $path] == 0} {
      puts "eco_timing: FAIL, no $side path through $name"
      exit 1
    }
    set slack [get_property [lindex $path 0] slack]
    puts $out [format "%s %s slack %.1f ps, %s to %s" $name [expr {$side eq "max" ? "setup" : "hold"}] $slack \
      [get_full_name [get_property [lindex $path 0] startpoint]] [get_full_name [get_property [lindex $path 0] endpoint]]]
    if {$side eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$side eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
}
close $out
report_checks -through [get_pins -of_objects [get_cells $used] -filter "direction == output"] -path_delay max \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $reports/6_final_eco_paths.txt
puts [format "eco_timing: paths through the %d spare cells in use: setup %.1f ps, hold %.1f ps (worst over the corners)" \
  [llength $used] $worst_setup $worst_hold]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_timing: top setup %.1f ps, hold %.1f ps" $setup $hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "eco_timing: FAIL, a path through the change misses"
  exit 1
}
