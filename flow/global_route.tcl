# Global route, repair on its parasitics, and the gate before detailed routing
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb all
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_routing_layers -clock $clock_routing_layers($level)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) 0.25

# Total overflow from the router's verbose table; no table is an error
proc route_overflow {log} {
  foreach line [split $log "\n"] {
    if {[regexp {^\s*Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      return $total
    }
  }
  error "flow: no overflow table in the global router's output"
}

# Route
# With congestion allowed the router finishes and writes its map, and the
# overflow is judged below instead of stopping the run without a map.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow [route_overflow $route_log]
puts "flow: global route overflow $overflow"

# Repair on global route parasitics
estimate_parasitics -global_routing
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_$primary_vt]
free_hold_cells repair
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing

# Setup and hold repair, legalization and an incremental route of the
# changes; returns the route's overflow
proc repair_timing_and_reroute {congestion_report} {
  repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp -max_passes 200
  free_hold_cells hold
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 30
  set_dont_use $::hold_cells
  global_route -start_incremental
  legalize_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report
  return [route_overflow [utl::teeStringEnd]]
}
set overflow [repair_timing_and_reroute $reports/5_1_congestion_repaired.rpt]
puts "flow: global route overflow after repair $overflow"
# The incremental route can leave a little overflow where the repairs
# moved cells (clean-5's top: 1), which a full route of the same placement
# removes (0 there, in 69 s)
if {$overflow > 0} {
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/5_1_congestion_again.rpt
  set overflow [route_overflow [utl::teeStringEnd]]
  puts "flow: global route overflow after a full route of the repaired placement $overflow"
}

# Repair again after the reroute
# The hold repair, the fence legalization and the incremental route change
# the parasitics that the repair above worked on. In clean-18's top they
# left 15 slew misses (up to 435 ps against 320 ps, on a configuration
# write data buffer chain whose first net got a longer route) and setup at
# -77.2 ps on that chain, where the same cells had routed to +58.2 ps in
# top-10. While the reroute leaves a slew, capacitance or setup miss, the
# stage repairs on the new parasitics and routes the changes again, twice
# at most.
for {set round 1} {$round <= 2 && $overflow == 0} {incr round} {
  estimate_parasitics -global_routing
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$slew_misses == 0 && $cap_misses == 0 && $setup_wns >= 0} {
    break
  }
  puts [format "flow: repair round %d after the reroute: %d slew and %d capacitance misses, setup WNS %.1f ps" \
    $round $slew_misses $cap_misses $setup_wns]
  repair_design -slew_margin 20 -cap_margin 20
  set overflow [repair_timing_and_reroute $reports/5_1_congestion_round$round.rpt]
  puts "flow: global route overflow after repair round $round $overflow"
}
check_placement -verbose

# Antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and there is no diode cell to repair with. It runs so that a changed LEF
# would show.
check_antennas -report_file $reports/5_1_antennas.txt

global_connect
require_supplies
estimate_parasitics -global_routing
report_figures 5_1_global_route
report_corner_slacks 5_1_global_route
set out [open $reports/5_1_global_route_figures.txt a]
puts $out "overflow $overflow"
close $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_1_global_route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_1_global_route_hold.txt

# Gate
# Detailed routing only starts from a clean global route that nearly meets
# timing. A failed route is kept under another name for its map and paths.
set route_wns_limit 30
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow > 0 || $setup_wns < -$route_wns_limit} {
  write_stage 5_1_global_route_failed
  error [format "flow: global route stopped with overflow %d and setup WNS %.1f ps (limit -%s ps)" \
    $overflow $setup_wns $route_wns_limit]
}
write_guides $build_dir/5_1_route.guide
write_stage 5_1_global_route
