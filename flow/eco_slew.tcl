# Slew and setup ECO on the routed top, on its own extracted parasitics
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $build_dir/5_3_eco.odb all
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_routing_layers -clock $clock_routing_layers($level)
set block [ord::get_db_block]

# The top's ECO repairs slew on the first route's parasitics and then routes
# every signal net again. On clean-10 that left place1793/A at 326.5 ps
# against the 320 ps limit at SS: repair_design judges its own changes on no
# wire (EST-0027) and had not mended the pin (345.3 ps on the first route),
# and the reroute drew u_queue0's nets up to 1.20 times slower. Sizing
# drivers ahead of the reroute made it worse on the same database (15 pins
# up to 378 ps): the nets of 130 sized cells were routed again in the
# queues' crowded channels, with up to three times their wire capacitance.
# So the slew is read here on the rerouted layout. The drivers of pins above
# nine tenths of the limit are sized, a net that is still slow gets a
# repeater, and only their few nets and the wires next to them are routed
# again.

# Larger drive of the same cell, or "" where there is none
proc larger_master {name {any_use 0}} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> family drive f vt]} {
    return ""
  }
  set current [expr {$drive + ($f eq "f" ? 0.5 : 0.0)}]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $candidate -> cfamily cdrive cf cvt]} {
        continue
      }
      if {$cfamily ne $family || $cvt ne $vt} {
        continue
      }
      set dont 0
      foreach pattern $::dont_use {
        if {[string match $pattern $candidate]} {
          set dont 1
        }
      }
      set value [expr {$cdrive + ($cf eq "f" ? 0.5 : 0.0)}]
      if {(!$dont || $any_use) && $value > $current && ($best eq "" || $value < $best_value)} {
        set best $candidate
        set best_value $value
      }
    }
  }
  return $best
}

# The same cell in the next faster threshold-voltage flavour
proc faster_master {name} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $name -> cell vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq "" || [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next] eq "NULL"} {
    return ""
  }
  return ${cell}_ASAP7_75t_$next
}

# Wire and via boxes of a net, each {layer xMin yMin xMax yMax}
proc wire_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend boxes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Nets with a wire or via within margin (dbu) of any box given, on its
# layer or, for a layer of "", on any layer. Supply nets are left out.
proc nets_near {boxes margin} {
  set bin 2000
  set bins [dict create]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set box [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lassign $box layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $i,$j $box
      }
    }
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach shape [wire_boxes $net] {
      lassign $shape layer x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {!$near && $i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {!$near && $j <= $y1 / $bin} {incr j} {
          if {![dict exists $bins $i,$j]} {
            continue
          }
          foreach box [dict get $bins $i,$j] {
            lassign $box region_layer bx0 by0 bx1 by1
            if {($region_layer eq "" || $region_layer eq $layer) && $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

# Load pins of the standard cells above a slew, worst first: pin, slew, iterm
proc slow_load_pins {threshold} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $threshold} {
        lappend rows [list [get_full_name $pin] $slew $iterm]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $rows]
}

proc upsize_for_slew {threshold} {
  set block [ord::get_db_block]
  set clock_nets [clock_network_nets]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set slow [slow_load_pins $threshold]
    set drivers [dict create]
    foreach row $slow {
      set net [[lindex $row 2] getNet]
      set driver [driver_of $net]
      if {$driver ne "" && ![dict exists $clock_nets [$net getName]]} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    set sized 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      # A register is sized within its own kind: the scan flops are kept
      # from the repairs, which would put them where scan did not.
      set register [$master isSequential]
      if {$register && ![regexp {^(SDFH|DFFHQN)x} [$master getName]]} {
        continue
      }
      set larger [larger_master [$master getName] $register]
      if {$larger eq ""} {
        set larger [faster_master [$master getName]]
      }
      if {$larger eq ""} {
        if {$pass == 1} {
          puts "eco_slew: $name ([$master getName]) has no larger drive or faster flavour of its kind"
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr sized
    }
    puts [format "eco_slew: pass %d: %d load pins above %.0f ps (worst %.1f ps), %d drivers sized up" \
      $pass [llength $slow] $threshold [expr {[llength $slow] ? [lindex $slow 0 1] : 0.0}] $sized]
    if {$sized == 0} {
      break
    }
  }
  # What is left above the threshold, for the run's log
  foreach row [lrange [slow_load_pins $threshold] 0 9] {
    set driver [driver_of [[lindex $row 2] getNet]]
    set from [expr {$driver eq "" ? "a port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    puts [format "eco_slew: left above the threshold: %s %.1f ps from %s" [lindex $row 0] [lindex $row 1] $from]
  }
}

# A repeater halfway along a net whose driver has no larger drive left. It
# takes the loads nearer to the slow pin than to the driver.
proc add_repeater {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$iterm getInst] getLocation] load_x load_y
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::slew_repeater] $name]
  $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $repeater setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  set moved 0
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    set to_load [expr {abs($x - $load_x) + abs($y - $load_y)}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$to_load <= $to_driver} {
      $load disconnect
      $load connect $output
      incr moved
    }
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  return $moved
}

# Parasitics of the rerouted layout, extracted in a session of their own
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
# The port budgets follow the mean clock arrival at the port registers when
# the constraints are read, so they are read again on the extracted wires
# with the tree propagated (on clean-22's top, mirror0_credit to
# u_queue0.outstanding[7] read +286.9 ps at SS without this, -4.9 ps with
# it, and sign-off -5.2 ps).
read_constraints
set_propagated_clock [all_clocks]
report_corner_slacks 5_4_eco_slew_before

# Wires as routed, to find the neighbours of the nets that the repair frees
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] [wire_boxes $net]
  }
}

# Sizing
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
upsize_for_slew [expr {0.9 * $max_slew_limit}]
set slew_repeater BUFx6f_ASAP7_75t_$primary_vt
set clock_nets [clock_network_nets]
set repeated [dict create]
set repeaters 0
foreach row [slow_load_pins [expr {0.9 * $max_slew_limit}]] {
  set net [[lindex $row 2] getNet]
  if {[dict exists $repeated [$net getName]] || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set name slew_repeater_$repeaters
  incr repeaters
  set moved [add_repeater [lindex $row 2] $name]
  # One repeater a net: on clean-16's top the repeater's own net, which
  # took the slow pin's loads, got the next one, nine in a row on a scan
  # enable net whose pins were at 302 ps and below, under the limit.
  dict set repeated [$net getName] 1
  dict set repeated ${name}_net 1
  puts [format "eco_slew: %s on net %s for %s (%.1f ps), %d loads" $name [$net getName] [lindex $row 0] [lindex $row 1] $moved]
}

# Setup, on the same parasitics. The timing ECO repairs on the first
# route's parasitics and then routes every signal net again; on clean-16's
# top that left the credit port path from mirror1_credit to
# u_queue1.outstanding[7] at -46.6 ps at SS (it had been repaired to
# +16.4 ps on the first route's parasitics). Repaired here, only the
# changed cells' nets are routed again. Their new wires are not known to
# the repair (EST-0027), so the margin is the timing ECO's.
set eco_setup_margin 15
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -max_passes 100

# Faster drivers can bring hold below its margin on the paths through them
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_$primary_vt]
free_hold_cells hold
repair_timing -hold -hold_margin 3 -max_buffer_percent 2
set_dont_use $hold_cells

set changed_insts [legalize_changed $masters_before]
puts "eco_slew: [llength $changed_insts] cells added or resized"

# Nothing changed: the input goes on as it is
if {[llength $changed_insts] == 0} {
  puts "eco_slew: nothing to repair; the timing ECO's database is passed on unchanged"
  set out [open $reports/5_4_eco_slew_figures.txt w]
  puts $out "slew_repair_applied 0"
  puts $out "slew_repair_reason nothing to repair"
  close $out
  # The extraction goes on with it, since the next pass reads it (dev-25's
  # hold pass stopped on the missing file after a second pass that had
  # nothing to repair)
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_4_eco_slew.odb
  file copy -force $build_dir/5_3_eco.spef $build_dir/5_4_eco_slew.spef
  # The copy keeps the timing ECO's date, older than this stage's stamp, and
  # make would then redo the stage on every later call (clean-19's checks)
  file mtime $build_dir/5_4_eco_slew.odb [clock seconds]
  file mtime $build_dir/5_4_eco_slew.spef [clock seconds]
  exit
}

# Nets of the changed cells
# A resized cell's nets have already lost their wires with its old master.
set touched [dict create]
set cell_boxes {}
set path_boxes {}
foreach inst $changed_insts {
  set box [$inst getBBox]
  lappend cell_boxes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $wires_before [$net getName]]} {
      lappend path_boxes {*}[dict get $wires_before [$net getName]]
    }
    dict set touched [$net getName] 1
  }
}
puts "eco_slew: [dict size $touched] nets of the changed cells to reroute"

# Neighbours
# The router keeps every wire that it is not given. On release 1.0's top
# the nets of a resized AO21 (a 46-pin input net) and of a resized scan
# flop (its clock leaf and 58-pin scan enable nets) were routed again
# between kept wires and left 46 violations against them and the supply.
# Every net near a changed cell, or on the same layer next to the old
# wires of a rerouted net, is therefore routed again too, clock nets
# included. Their guides are the ones the timing ECO routed by.
set cell_margin 0.5
set path_margin 0.1
set dbu [$block getDbUnitsPerMicron]
set neighbours [dict create]
# At the top (eco_full_route) every other signal net is routed again, and
# the clock nets that the repair left alone keep their wires, as in the
# timing ECO. In dev24c's top the route of the changed nets and their
# 3,019 neighbours stood at 291 violations from its 5th iteration to its
# 64th, in the strip's bottom rows, most of them against the supply, and
# each of two rounds that freed the 204 signal nets named in them ended at
# the same 291, its last iterations taking no time.
if {$eco_full_route($level)} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      incr kept
      continue
    }
    dict set neighbours [$net getName] $net
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_slew: every signal net rerouted: [dict size $neighbours] besides the changed cells' nets; $kept untouched clock nets keep their wires"
} else {
  foreach {boxes margin} [list $cell_boxes $cell_margin $path_boxes $path_margin] {
    foreach net [nets_near $boxes [expr {round($margin * $dbu)}]] {
      dict set neighbours [$net getName] $net
    }
  }
  set clock_neighbours 0
  dict for {name net} $neighbours {
    if {[dict exists $clock_nets $name]} {
      incr clock_neighbours
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_slew: [dict size $neighbours] neighbouring nets to reroute ($clock_neighbours of them clock nets)"
}
global_route -end_incremental -allow_congestion

set route_start [clock seconds]
set violations [detailed_route_eco $reports/5_4_eco_slew_drc.rpt eco_slew 1]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
puts [format "eco_slew: detailed route took %.1f min and left %d violations (-1: it stopped)" $route_minutes $violations]

fill_routed

report_route_figures 5_4_eco_slew $violations
set out [open $reports/5_4_eco_slew_figures.txt a]
puts $out "eco_changed_cells [llength $changed_insts]"
puts $out "eco_changed_nets [dict size $touched]"
puts $out "eco_neighbour_nets [dict size $neighbours]"
puts $out [format "eco_route_min %.1f" $route_minutes]

# A route that is not clean fails the stage. Passing the timing ECO's
# database on instead would drop the repair without a trace in the flow.
if {$violations != 0} {
  puts $out "slew_repair_applied 0"
  close $out
  write_stage 5_4_eco_slew_failed
  file delete -force $build_dir/5_4_eco_slew.odb
  error "eco_slew: detailed route left $violations violations (-1: it stopped), see $reports/5_4_eco_slew_drc.rpt"
}
puts $out "slew_repair_applied 1"
close $out
write_stage 5_4_eco_slew

# Slew as routed now, for the log (sign-off judges it). Extraction drops
# the router's patches, so it runs once the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco_slew.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_4_eco_slew.spef
}
report_corner_slacks 5_4_eco_slew
foreach row [lrange [slow_load_pins [expr {0.9 * $max_slew_limit}]] 0 9] {
  puts [format "eco_slew: after the reroute %s %.1f ps" [lindex $row 0] [lindex $row 1]]
}
