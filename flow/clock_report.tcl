# Clock sinks: arrival, slew and leaf load, for the tree stage and at the typical corner

proc clock_pin_arrival {pin {clock clk}} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> path_clock] || $path_clock ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Mean clock arrival over the registers of clk
proc register_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set time [clock_pin_arrival $pin clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Writes the report and returns the number of clock pins over the slew limit
proc report_clock_sinks {file slew_limit} {
  report_checks -path_delay max -format end > /dev/null
  set kinds [dict create]
  set worst_slew {0 none}
  set over {}
  set unclocked {}
  set pins [all_registers -clock_pins]
  foreach inst [block_instances] {
    foreach name {clk rclk wclk} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  set seen [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master eq "mir_part" ? "partition" : ([string match fake* $master] ? "sram" : "register")}]
    set clock [lindex [get_property [get_property $pin clocks] full_name] 0]
    set arrival [expr {$clock eq "" ? "" : [clock_pin_arrival $pin $clock]}]
    if {$arrival eq ""} {
      lappend unclocked $name
      continue
    }
    dict lappend kinds "$clock $kind" [list $arrival [get_full_name $pin]]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    if {$slew > $slew_limit} {
      lappend over [get_full_name $pin]
    }
  }

  set out [open $file w]
  puts $out [format "%-18s %6s %8s %8s %8s %8s %8s  %s" sinks pins min p5 p50 p95 max latest]
  set all {}
  dict for {kind entries} $kinds {
    set sorted [lsort -real -index 0 $entries]
    set times [lmap entry $sorted {lindex $entry 0}]
    if {[lindex $kind 0] eq "clk"} {
      lappend all {*}$times
    }
    puts $out [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $kind [llength $times] [lindex $times 0] \
      [percentile $times 0.05] [percentile $times 0.5] [percentile $times 0.95] [lindex $times end] [lindex $sorted end 1]]
  }
  set all [lsort -real $all]
  puts $out [format "clk arrival spread at this level: %.1f ps" [expr {[lindex $all end] - [lindex $all 0]}]]
  if {[dict exists $kinds "clk partition"]} {
    set times [lmap entry [dict get $kinds "clk partition"] {lindex $entry 0}]
    set times [lsort -real $times]
    puts $out [format "partition clock pins: %s, spread %.1f ps" [join [lmap t $times {format %.1f $t}] " "] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
  }

  # Leaf load: pin capacitance on each buffer that drives clock pins
  set worst_load {0 none 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set load 0.0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set lib_pin [lindex [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {$lib_pin ne ""} {
        set load [expr {$load + [get_property $lib_pin capacitance]}]
      }
      incr sinks
    }
    if {$load > [lindex $worst_load 0]} {
      set worst_load [list $load [$inst getName] $sinks]
    }
  }
  puts $out [format "worst leaf load: %.1f fF of pins on %s (%d pins)" {*}$worst_load]
  puts $out [format "worst clock pin slew: %.1f ps at %s" {*}$worst_slew]
  puts $out "clock pins without an arrival: [llength $unclocked] [lrange $unclocked 0 4]"
  puts $out [format "clock pins over %.0f ps of slew: %d %s" $slew_limit [llength $over] [lrange $over 0 4]]
  close $out
  return [expr {[llength $over] + [llength $unclocked]}]
}

# On its own: the tree stage's database at the typical corner
if {[info exists ::env(CLOCK_REPORT)]} {
  source [file join [file dirname [info script]] common.tcl]
  load_stage $build_dir/4_cts.odb TT
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer($level)
  estimate_parasitics -placement
  set over [report_clock_sinks $reports/4_cts_clock_tt.txt $clock_slew_limit_tt]
  puts [read [set file [open $reports/4_cts_clock_tt.txt]]][close $file]
  if {$over} {
    puts "clock_report: $over clock pins over $clock_slew_limit_tt ps of slew or without an arrival at TT (placement parasitics)"
  }
}
