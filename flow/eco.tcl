# Timing ECO on the routed database, with the extracted parasitics
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $build_dir/5_route.odb all
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_routing_layers -clock $clock_routing_layers($level)
set block [ord::get_db_block]

# Parasitics
# Extracted from the routed database in a session of its own, read once
# for each corner.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
# The port budgets follow the mean clock arrival at the port registers when
# the constraints are read (at_mean_arrival), and load_stage reads them with
# ideal clocks and no parasitics. They are read again here, with the tree
# propagated on the extracted wires, as sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]
report_corner_slacks 5_3_eco_before

# Nets and cells before the repair
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Clock leaf buffers
# Sign-off holds the slew at clock pins to 60 ps at the typical corner. A
# leaf buffer whose sinks see more than 55 ps at the slow corner gets the
# largest buffer of its flavour.
set leaf_drivers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 55.0} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    lappend leaf_drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
foreach name [lsort -unique $leaf_drivers] {
  set inst [$block findInst $name]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(S?L|R)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
  puts "eco: $name is now BUFx16f_ASAP7_75t_$vt"
}

# Repair
# Fillers come out so that new buffers find sites. Unchanged cells are
# locked, so legalization moves only what the repair added or resized.
remove_fillers
global_route -start_incremental

# Partition clock branch, balanced again on these parasitics. It runs
# inside the incremental route, so that the nets it adds are routed: run
# ahead of it, a delay buffer's new net got no route and no parasitics.
if {$level eq "mir_top"} {
  source [file join [file dirname [info script]] eco_clock.tcl]
}

# The top's ECO routes every signal net again. Repaired to +5 ps, its
# final setup WNS at SS, extracted, came out at +0.7 ps in clean-4 and at
# -4.5 ps on clean-3's first route with commit 3d3aea0 (skid request to the
# output queue's room counter), so the top repairs to a wider margin.
set eco_setup_margin [expr {$level eq "mir_top" ? 15 : 5}]
set eco_hold_margin 8
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_$primary_vt]
free_hold_cells repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -max_passes 100
free_hold_cells hold
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
set_dont_use $hold_cells

set changed_insts [legalize_changed $masters_before]
puts "eco: [llength $changed_insts] cells added or resized"

# Wires of every net whose pins changed are redrawn
set touched 0
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets to reroute"
global_route -end_incremental -allow_congestion

# At the top the router stopped on scan enable pins that the repair had not
# touched (DRT-1231, no access point), also with free sites beside every
# changed cell. There every signal wire is redrawn from the global route.
# The clock network's nets that the ECO left alone keep their wires: on
# clean-4's top, routed again from its guides, a leaf buffer's feed came
# out about 90 ps slower and put a port register 57 ps from the port
# registers' mean, against 45.5 ps at sign-off.
if {$eco_full_route($level)} {
  set clock_nets [clock_network_nets]
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: every signal net rerouted but $kept untouched clock nets of [dict size $clock_nets]"
}

set violations [detailed_route_eco $reports/5_3_eco_drc.rpt eco]

fill_routed

report_route_figures 5_3_eco $violations
if {$violations != 0} {
  write_stage 5_3_eco_failed
  error "eco: detailed route left $violations violations (-1: it stopped), see $reports/5_3_eco_drc.rpt"
}
write_stage 5_3_eco
