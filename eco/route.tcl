# Functional ECO of the top, detailed route of the touched nets
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
load_stage $build_dir/7_1_eco_netlist.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_routing_layers -clock $clock_routing_layers($level)
if {![grt::have_routes]} {
  error "eco: $build_dir/7_1_eco_netlist.odb holds no global route"
}

# Clock nets in a violation are routed again as well: the new registers
# already put new pins on two leaf nets
set violations [detailed_route_eco $reports/7_2_eco_route_drc.rpt eco_route 1]
fill_routed
report_route_figures 7_2_eco_route $violations
if {$violations != 0} {
  write_stage 7_2_eco_route_failed
  error "eco: detailed route left $violations violations (-1: it stopped), see $reports/7_2_eco_route_drc.rpt"
}
write_stage 7_2_eco_route
