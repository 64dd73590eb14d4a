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
# repeater, and only their few nets are routed again.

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
report_corner_slacks 5_4_eco_slew_before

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

# Only the nets of the changed cells are routed again. A resized cell's
# nets have already lost their wires with its old master.
set touched [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] 1
  }
}
puts "eco_slew: [dict size $touched] nets to reroute"
global_route -end_incremental -allow_congestion
set violations 0
if {[llength $changed_insts] > 0} {
  set violations [detailed_route_eco $reports/5_4_eco_slew_drc.rpt eco_slew]
}

fill_routed

# A route that does not come out clean is kept for its report, and the
# timing ECO's database goes on unchanged, so that sign-off judges its slew
report_route_figures 5_4_eco_slew $violations
if {$violations != 0} {
  write_stage 5_4_eco_slew_failed
  puts "eco_slew: detailed route left $violations violations (-1: it stopped), see\
    $reports/5_4_eco_slew_drc.rpt; the timing ECO's database is passed on without the slew repair"
  set out [open $reports/5_4_eco_slew_figures.txt a]
  puts $out "slew_repair_applied 0"
  close $out
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_4_eco_slew.odb
  # The copy keeps the timing ECO's date, older than this stage's stamp, and
  # make would then redo the stage on every later call (clean-19's checks)
  file mtime $build_dir/5_4_eco_slew.odb [clock seconds]
  exit
}
set out [open $reports/5_4_eco_slew_figures.txt a]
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
