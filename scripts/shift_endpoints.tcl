# Unconstrained endpoints of one level and mode, by class: LEVEL=mir_part sta -no_init -no_splash -threads 2 -exit scripts/shift_endpoints.tcl
# MODE (shift by default), CORNER (SS), BUILD_ROOT, SDC and REPORT pick the session, CLASSES the classes that may be assigned.
source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc stop {message} {
  puts "shift_endpoints: FAIL, $message"
  exit 1
}

set all_classes {gated_capture gated_launch gated_macro_input gated_output gated_scan_out bypass_reset_data}
set mode [setting MODE shift]
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
set corner [string toupper [setting CORNER SS]]
if {$corner ni {SS TT FF}} {
  stop "CORNER must be SS, TT or FF, not $corner"
}
set classes [setting CLASSES $all_classes]
foreach class $classes {
  if {$class ni $all_classes} {
    stop "no class $class, the classes are $all_classes"
  }
}
set handoff $build_root/handoff
set netlist $handoff/$level/$level.v
set spef $handoff/$level/$level.spef
set sdc [file normalize [setting SDC $flow_root/constraints/${level}_$mode.sdc]]
set report [file normalize [setting REPORT $build_root/checks/shift_endpoints/${level}_${mode}_$corner.txt]]
set inputs [list $netlist $spef $sdc]
if {$level eq "mir_top"} {
  set part_view $handoff/mir_part/mir_part_[string tolower $corner].lib
  lappend inputs $part_view
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "no file $path"
  }
}
file mkdir [file dirname $report]
file delete $report

# Output of a command, with its error
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    append log "\nError: $message"
  }
  return $log
}
proc read_clean {what script} {
  set log [captured [list uplevel 1 $script]]
  set problems [regexp -all -inline -line -nocase {^\[?(?:warning|error)\M.*$} $log]
  if {[llength $problems]} {
    stop "[llength $problems] warnings or errors while reading $what, first: [lindex $problems 0]"
  }
}

# Libraries, netlist, parasitics and constraints
# The kit's 30 warnings STA-1212 come with every session and are suppressed.
suppress_msg 1212
foreach lib [liberty_files $corner] {
  read_clean $lib {read_liberty $lib}
}
foreach name $used_macros($level) {
  read_clean $name {read_liberty [macro_view $name lib]}
}
if {$level eq "mir_top"} {
  read_clean $part_view {read_liberty $part_view}
}
read_clean $netlist {read_verilog $netlist}
read_clean "the link of $level" {link_design -no_black_boxes $level}
read_clean $spef {read_spef $spef}
set ::clock_tree_built 1
read_clean $sdc {read_sdc $sdc}
set_propagated_clock [all_clocks]

# Unconstrained endpoints from check_setup
set log [string trim [captured {check_setup -verbose -unconstrained_endpoints}]]
set endpoints {}
set expected 0
foreach line [split $log "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> expected]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend endpoints $name
    continue
  }
  if {[string trim $line] ne ""} {
    stop "unparsed line in the check_setup report: $line"
  }
}
if {[llength $endpoints] != $expected} {
  stop "check_setup counts $expected unconstrained endpoints and lists [llength $endpoints]"
}

proc pin_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      stop "check_setup names $name, which is not in the design"
    }
    set pin [sta::get_port_pin_error port $port]
  }
  return $pin
}
proc rises {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival ne "" && $arrival ne "-INF" && abs($arrival) < 1e20}]
}

# The clock gate ahead of a register clock pin, through the tree's buffers
proc gate_of {clock_pin} {
  set pin $clock_pin
  while {1} {
    set driver ""
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
          set driver [$edge from_pin]
        }
      }
      $edges finish
    }
    if {$driver eq "" || [get_property $driver is_port]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(?:BUF|INV|HB)} $master]} {
      return ""
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
}

# A register clock pin that sees no rising edge, behind a gate whose scan
# enable is held at 1. The kit's ICG Liberty has a rising CLK to GCLK arc
# only without a condition, and the timer drops that arc once a condition
# of the gate is constant true.
proc stopped_clock {clock_pin} {
  if {[rises $clock_pin]} {
    return 0
  }
  set gate [gate_of $clock_pin]
  if {$gate eq ""} {
    return 0
  }
  return [expr {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1"}]
}

# Launch points of a pin, backward through wires and enabled combinational
# arcs. Timing checks end the search, so they are passed over.
proc launches {pin} {
  set queue [list $pin]
  set seen [dict create]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set name [get_full_name $current]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[sta::pin_sim_logic_value $current] in {0 1}} {
      continue
    }
    set inward 0
    foreach vertex [$current vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge is_disabled_constant]} {
          continue
        }
        set role [$edge role]
        if {$role in {wire combinational {tristate enable} {tristate disable}}} {
          lappend queue [$edge from_pin]
        } elseif {$role eq "Reg Clk to Q"} {
          lappend found [list clock [$edge from_pin]]
        } elseif {$role in {{Reg Set/Clr} {Latch D to Q} {Latch En to Q}}} {
          lappend found [list other $role]
        } else {
          continue
        }
        incr inward
      }
      $edges finish
    }
    if {!$inward} {
      if {[get_property $current is_port]} {
        lappend found [list port [get_full_name $current]]
      } else {
        lappend found [list open $name]
      }
    }
  }
  return $found
}
proc all_stopped {found} {
  if {![llength $found]} {
    return 0
  }
  foreach item $found {
    lassign $item kind object
    if {$kind ne "clock" || ![stopped_clock $object]} {
      return 0
    }
  }
  return 1
}
proc only_async_ports {found} {
  if {![llength $found]} {
    return 0
  }
  foreach item $found {
    lassign $item kind object
    if {$kind ne "port" || $object ni $::async_inputs($::level)} {
      return 0
    }
  }
  return 1
}

# Classes
proc class_of {name} {
  set pin [pin_of $name]
  set is_port [get_property $pin is_port]
  set cell ""
  set master ""
  if {!$is_port} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
  }
  set lib_pin [expr {$is_port ? "" : [get_property $pin lib_pin_name]}]
  if {!$is_port && [string match SDF* $master] && $lib_pin in {D SI}} {
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    if {"gated_capture" in $::classes && [stopped_clock $clock_pin]} {
      return gated_capture
    }
    if {"gated_launch" in $::classes && [rises $clock_pin] && [all_stopped [launches $pin]]} {
      return gated_launch
    }
    if {"bypass_reset_data" in $::classes && $lib_pin eq "D" && [rises $clock_pin] && [only_async_ports [launches $pin]]} {
      return bypass_reset_data
    }
    return ""
  }
  set kind ""
  if {$is_port && [get_property $pin direction] eq "output"} {
    set kind [expr {[string match scan_out* $name] ? "gated_scan_out" : "gated_output"}]
  } elseif {!$is_port && $master in $::used_macros($::level)} {
    set kind gated_macro_input
  }
  if {$kind ne "" && $kind in $::classes && [all_stopped [launches $pin]]} {
    return $kind
  }
  return ""
}

set counts [dict create]
foreach class $all_classes {
  dict set counts $class 0
}
set lines {}
set unclassified {}
foreach name $endpoints {
  set class [class_of $name]
  if {$class eq ""} {
    lappend unclassified $name
    set class unclassified
  } else {
    dict incr counts $class
  }
  lappend lines "$class $name"
}

# Report
set out [open $report w]
puts $out "shift_endpoints: $level $mode $corner sdc $sdc"
puts $out [join [lsort $lines] "\n"]
close $out
dict for {class count} $counts {
  puts "shift_endpoints: $level $mode $corner $class $count"
}
puts "shift_endpoints: $level $mode $corner unconstrained [llength $endpoints], listed in $report"
if {[llength $unclassified]} {
  stop "[llength $unclassified] of [llength $endpoints] unconstrained endpoints in no class, first [lindex $unclassified 0]"
}
puts "shift_endpoints: PASS, $level $mode $corner"
