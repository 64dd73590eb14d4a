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
report_corner_slacks 5_3_eco_before

# Nets of the clock network: every net from a register, macro or clock
# gate clock pin back through buffers, inverters and clock gates
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set todo {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : ([regexp {^(BUF|INV)} $master] ? "A" : "")}]
    if {$input ne "" && [$inst findITerm $input] ne "NULL" && [[$inst findITerm $input] getNet] ne "NULL"} {
      lappend todo [[$inst findITerm $input] getNet]
    }
  }
  return $nets
}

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

# Drivers sized for the rerouted wires
# repair_design reads the extracted parasitics only for the slews it starts
# from and judges its own changes on no wire (EST-0027): on clean-10's top
# it left place1793/A at 345 ps against the 320 ps limit at SS, and the
# full reroute below then lengthened other nets. Load pin slews of u_queue0
# rose from 251-266 ps on the first route to 300-316 ps after it, up to
# 1.20 times. At the top, every driver with a load pin above three
# quarters of the limit on the extracted parasitics is given the next
# larger drive of its kind, or where it has the largest, the next faster
# threshold-voltage flavour; then the loads are read again, up to four
# passes. Clock network nets are left to the clock steps above.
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
  for {set pass 1} {$pass <= 4} {incr pass} {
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
          puts "eco: $name ([$master getName]) has no larger drive or faster flavour of its kind"
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr sized
    }
    puts [format "eco: slew pass %d: %d load pins above %.0f ps (worst %.1f ps), %d drivers sized up" \
      $pass [llength $slow] $threshold [expr {[llength $slow] ? [lindex $slow 0 1] : 0.0}] $sized]
    if {$sized == 0} {
      break
    }
  }
  # What is left above the threshold, for the run's log
  foreach row [lrange [slow_load_pins $threshold] 0 9] {
    set driver [driver_of [[lindex $row 2] getNet]]
    set from [expr {$driver eq "" ? "a port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    puts [format "eco: left above the threshold: %s %.1f ps from %s" [lindex $row 0] [lindex $row 1] $from]
  }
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
if {$eco_full_route($level)} {
  upsize_for_slew [expr {0.75 * $max_slew_limit}]
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -max_passes 100
free_hold_cells hold
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
set_dont_use $hold_cells

set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_insts $inst
  }
}
join_regions
detailed_placement -max_displacement {200 20}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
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

detailed_route -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

set fillers {}
foreach vt $cell_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
require_supplies

report_figures 5_3_eco
set out [open $reports/5_3_eco_figures.txt a]
puts $out "router_violations $violations"
close $out
if {$violations > 0} {
  write_stage 5_3_eco_failed
  error "eco: detailed route left $violations violations, see $reports/5_3_eco_drc.rpt"
}
write_stage 5_3_eco
