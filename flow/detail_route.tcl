# Detailed route and filler cells
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $build_dir/5_1_global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_routing_layers -clock $clock_routing_layers($level)
if {![grt::have_routes]} {
  error "flow: $build_dir/5_1_global_route.odb holds no global route"
}

# Route
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $droute_end_iter($level) -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: detailed route left $violations violations"

# Fill
# Plain fillers only. Decap cells placed after routing can break spacing
# to the wires already drawn.
fill_routed

report_route_figures 5_route $violations
# Where the ECO destroys and reroutes every signal wire, this route only
# has to be good enough to extract, and the ECO's own route is judged
if {$violations > 0 && !$eco_full_route($level)} {
  write_stage 5_route_failed
  error "flow: detailed route left $violations violations, see $reports/5_2_route_drc.rpt"
}
if {$violations > 0} {
  puts "flow: $violations violations left for the ECO's full reroute, see $reports/5_2_route_drc.rpt"
}
write_stage 5_route
