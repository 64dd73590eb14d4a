# Flat timing of the top with the partitions' own netlists: sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
# MODE (func or shift) and CORNER (SS, TT or FF) pick the run, one corner per session.
set ::env(LEVEL) mir_top
source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc stop {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

set mode [setting MODE func]
set corner [string toupper [setting CORNER SS]]
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
if {$corner ni {SS TT FF}} {
  stop "CORNER must be SS, TT or FF, not $corner"
}
set part_netlist [file normalize [setting PART_NETLIST $build_root/mir_part/6_final.v]]
set part_spef [file normalize [setting PART_SPEF $build_root/mir_part/6_final.spef]]
set top_netlist [file normalize [setting TOP_NETLIST $build_root/mir_top/6_final.v]]
# TOP_SPEF=none times the top without wire parasitics, for a top that is not routed yet
set top_spef [setting TOP_SPEF $build_root/mir_top/6_final.spef]
set top_estimate [expr {$top_spef eq "none"}]
if {!$top_estimate} {
  set top_spef [file normalize $top_spef]
}
set sdc [setting SDC $flow_root/constraints/mir_top_$mode.sdc]
set report_dir [file normalize [setting REPORT_DIR $build_root/checks]]
set partitions {u_part0 u_part1 u_part2 u_part3}

set inputs [list $part_netlist $part_spef $top_netlist $sdc]
if {!$top_estimate} {
  lappend inputs $top_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "no file $path"
  }
}
file mkdir $report_dir
set stem $report_dir/flat_timing_${mode}_$corner
file delete $stem.txt ${stem}_arrival.txt ${stem}_paths.txt

# Output of a command, with its warnings counted
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    append log "\nError: $message"
  }
  return $log
}
proc warnings_in {log} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
}

# Libraries
# The partitions' netlists stand in for their timing views, so the view
# mir_part_*.lib must not be read.
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach name [concat $used_macros(mir_part) $used_macros(mir_top)] {
  read_liberty [macro_view $name lib]
}
if {[llength [get_lib_cells -quiet */$part_master]]} {
  stop "a Liberty view of $part_master is loaded"
}

# Netlists
read_verilog $part_netlist
read_verilog $top_netlist
set log [captured {link_design -no_black_boxes mir_top}]
if {[llength [warnings_in $log]]} {
  stop "mir_top does not link: [lindex [warnings_in $log] 0]"
}
set part_instances {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq $part_master} {
    lappend part_instances [get_full_name $cell]
  }
}
if {[lsort $part_instances] ne $partitions} {
  stop "the top holds [llength $part_instances] partitions ([join [lsort $part_instances] {, }]), not $partitions"
}
proc level_of {name} {
  set level [lindex [split $name /] 0]
  return [expr {$level in $::partitions ? $level : "top"}]
}
set level_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  dict incr level_cells [level_of [get_full_name $cell]]
}
foreach instance $partitions {
  if {![dict exists $level_cells $instance]} {
    stop "$instance has no cells, so the partition netlist did not bind to it"
  }
}

# Parasitics
proc read_parasitics {args} {
  set log [captured [list read_spef {*}$args]]
  set problems [warnings_in $log]
  if {[llength $problems]} {
    stop "[llength $problems] warnings while reading [lindex $args end] ([join $args { }]), first: [lindex $problems 0]"
  }
}
if {!$top_estimate} {
  read_parasitics $top_spef
}
foreach instance $partitions {
  read_parasitics -path $instance $part_spef
}

# Drivers without parasitics
# The report lists each driver with one space before it, and under a
# partly annotated one the loads that lack parasitics with two. A driver
# whose net has no load carries none in any SPEF and is counted apart.
# Without the top's parasitics, a net that reaches a partition's port is
# left without them too, so only the nets within a partition must all be
# annotated.
# The net on a pin, or "" where the pin has none. An output left open, as a
# spare cell's output is from release 1.2 on, gives "NULL" here, not an
# empty list.
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}
proc port_net {pin} {
  set level [level_of [get_full_name $pin]]
  set net [pin_net $pin]
  if {$level eq "top" || $net eq ""} {
    return 0
  }
  set local [string range [get_full_name $net] [string length $level/] end]
  return [expr {[get_pins -quiet $level/$local] ne ""}]
}
set log [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set missing {}
set unloaded {}
set sections 0
set top_without 0
foreach line [split $log "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    incr sections
    continue
  }
  if {[string trim $line] eq "" || [string match "  *" $line]} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    stop "unparsed line in the annotation report: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    stop "the annotation report names $name, which is not in the design"
  }
  if {$pin ne "" && ![port_net $pin]} {
    set net [pin_net $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      lappend unloaded $name
      continue
    }
  }
  if {$top_estimate && ([level_of $name] eq "top" || [port_net $pin])} {
    incr top_without
    continue
  }
  lappend missing "$section $name"
}
if {$sections != 2} {
  stop "the annotation report has $sections of its 2 sections"
}
if {[llength $missing]} {
  stop "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}

# Constraints
# As in the flow after the tree: port budgets from the propagated clocks
set ::clock_tree_built 1
set log [captured {read_sdc $sdc}]
if {[llength [warnings_in $log]]} {
  stop "[llength [warnings_in $log]] warnings while reading $sdc, first: [lindex [warnings_in $log] 0]"
}
set_propagated_clock [all_clocks]

# Scan inputs in functional mode
# The functional constraints give every path from the scan inputs a second
# cycle, which holds only while each ends at a flop's scan input with its
# enable at 0.
if {$mode eq "func"} {
  set scan_endpoints 0
  set wrong {}
  set queue [get_pins -of_objects [get_nets scan_in*] -filter "direction == input"]
  set seen [dict create]
  set endpoints {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set onward 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend queue [$edge to_pin]
          incr onward
        }
      }
      $edges finish
    }
    if {!$onward} {
      lappend endpoints $pin
    }
  }
  foreach pin $endpoints {
    incr scan_endpoints
    set enable [get_pins -quiet [get_full_name [get_cells -quiet -of_objects $pin]]/SE]
    if {[get_property $pin lib_pin_name] ne "SI" || $enable eq "" || [sta::pin_sim_logic_value $enable] ne "0"} {
      lappend wrong [get_full_name $pin]
    }
  }
  if {!$scan_endpoints} {
    stop "no endpoint behind the scan inputs"
  }
  if {[llength $wrong]} {
    stop "[llength $wrong] of $scan_endpoints endpoints behind the scan inputs are no scan input held by its enable, first [lindex $wrong 0]"
  }
}
# The partitions' session and bucket macros have only a typical view. Their
# own SDC gives them the 10% derate, which the top's SDC does not name.
set part_macros [get_lib_cells [lmap name $used_macros(mir_part) {string cat */ $name}]]
set_timing_derate -early 0.90 -cell_delay $part_macros
set_timing_derate -late 1.10 -cell_delay $part_macros

# Slack by level
sta::worst_slack_cmd max
set worst [dict create]
set violations [dict create setup 0 hold 0]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set level [level_of $name]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$slack < 0} {
      dict incr violations $check
    }
    if {![dict exists $worst $check $level] || $slack < [lindex [dict get $worst $check $level] 0]} {
      dict set worst $check $level [list $slack $name]
    }
  }
}

# Clock arrival at every register and macro clock pin, rising source edge
proc arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock $side] || ($side eq "max" ? $time > [dict get $found $clock $side] : $time < [dict get $found $clock $side])} {
          dict set found $clock $side $time
        }
      }
      $paths finish
    }
  }
  return $found
}
set arrival_file [open ${stem}_arrival.txt w]
puts $arrival_file "# pin clock level late_ps early_ps, $mode at $corner"
set sinks [dict create]
set missing_arrival {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [level_of $name]
  set times [arrivals $pin]
  if {![dict size $times]} {
    lappend missing_arrival $name
  }
  dict for {clock sides} $times {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
      continue
    }
    set late [dict get $sides max]
    puts $arrival_file [format "%s %s %s %.1f %.1f" $name $clock $level $late [dict get $sides min]]
    dict lappend sinks $clock [list $late $name]
  }
}
close $arrival_file

# Partition clock pins, read at the cell inside each that the pin drives
set pin_arrivals {}
foreach instance $partitions {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set times [arrivals $pin]
      if {[dict exists $times clk max]} {
        lappend loads [list [dict get $times clk max] [get_full_name $pin]]
      }
    }
  }
  if {![llength $loads]} {
    stop "no clk arrival at the cells behind $instance/clk"
  }
  lappend pin_arrivals [list $instance {*}[lindex [lsort -real -index 0 $loads] 0]]
}

# Report
set out [open $stem.txt w]
proc line {args} {
  puts $::out [join $args " "]
  puts "flat_timing: [join $args { }]"
}
line mode $mode
line corner $corner
foreach path $inputs {
  line input $path [file mtime $path]
}
line part_parasitics $part_spef [join $partitions ,]
if {$top_estimate} {
  line top_parasitics none, estimate
} else {
  line top_parasitics $top_spef
}
dict for {level count} $level_cells {
  line cells $level $count
}
line unannotated_drivers 0
if {$mode eq "func"} {
  line scan_input_endpoints $scan_endpoints "every one a scan input with its enable at 0"
}
if {$top_estimate} {
  line top_drivers_without_parasitics $top_without
}
line unloaded_drivers [llength $unloaded] [lrange $unloaded 0 2]
foreach {check side} {setup max hold min} {
  line ${check}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  line ${check}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  line ${check}_violations [dict get $violations $check]
  dict for {level entry} [dict get $worst $check] {
    line ${check}_worst_ps $level [format %.1f [lindex $entry 0]] [lindex $entry 1]
  }
  set rank 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 10} {
      break
    }
    set clock [get_property $path_end endpoint_clock]
    line ${check}_path $rank [format %.1f [get_property $path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [expr {$clock eq "" ? "none" : [get_name $clock]}]
  }
}
foreach clock [lsort [dict keys $sinks]] {
  set ranked [lsort -real -index 0 [dict get $sinks $clock]]
  set low [lindex $ranked 0]
  set high [lindex $ranked end]
  line arrival_sinks $clock [llength $ranked]
  line arrival_max_ps $clock [format %.1f [lindex $high 0]] [lindex $high 1]
  line arrival_min_ps $clock [format %.1f [lindex $low 0]] [lindex $low 1]
  line arrival_spread_ps $clock [format %.1f [expr {[lindex $high 0] - [lindex $low 0]}]]
}
line arrival_missing [llength $missing_arrival] [lrange $missing_arrival 0 2]
foreach entry $pin_arrivals {
  lassign $entry instance time load
  line partition_pin_ps $instance [format %.1f $time] $load
}
# report_clock_skew of this OpenSTA fails with -clocks, so every clock is
# reported and the section of clk is picked out.
foreach check {setup hold} {
  set log [captured {report_clock_skew -$check -digits 1}]
  if {![regexp "Clock clk\n(?:\[^\n\]+\n)*?\\s*(-?\[\\d.\]+) $check skew" $log -> skew]} {
    stop "no $check skew of clk in report_clock_skew"
  }
  line clock_skew_${check}_ps clk $skew
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin_name
    set times [arrivals $::clock_arrival::chosen($key)]
    line port_reference $clock $pin_name [format %.1f [expr {([dict get $times $clock max] + [dict get $times $clock min]) / 2}]]
    line port_reference_mean_ps $clock [format %.1f [mean_clock_arrival $clock]]
  }
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > ${stem}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> ${stem}_paths.txt
puts "flat_timing: wrote $stem.txt, ${stem}_arrival.txt and ${stem}_paths.txt"

# Verdict
# A setup or hold miss anywhere fails the run, after the reports are written
set misses [expr {[dict get $violations setup] + [dict get $violations hold]}]
if {$misses} {
  stop "[dict get $violations setup] setup and [dict get $violations hold] hold violations in $mode at $corner"
}
puts "flat_timing: PASS, $mode at $corner"
