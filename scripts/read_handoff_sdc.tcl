# One mode of a level's hand-off read in sta, or with DATABASE in openroad from that database: scripts/read_handoff_sdc.sh runs it
# LEVEL, MODE and CORNER (SS by default) pick the session, SDC another constraints file and HANDOFF another hand-off folder.
source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc stop {message} {
  puts "read_handoff_sdc: FAIL, $message"
  exit 1
}

set mode [setting MODE func]
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
set corner [string toupper [setting CORNER SS]]
if {$corner ni {SS TT FF}} {
  stop "CORNER must be SS, TT or FF, not $corner"
}
set handoff [file normalize [setting HANDOFF $build_root/handoff]]
set netlist $handoff/$level/$level.v
set spef $handoff/$level/$level.spef
set sdc [file normalize [setting SDC $handoff/$level/${level}_$mode.sdc]]
set report [file normalize [setting REPORT $build_root/checks/handoff_sdc/${level}_$mode.txt]]
set database [setting DATABASE ""]
set inputs [list $spef $sdc [expr {$database eq "" ? $netlist : $database}]]
if {$level eq "mir_top"} {
  set part_view $handoff/mir_part/mir_part_[string tolower $corner].lib
  lappend inputs $part_view
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "no file $path"
  }
}
set slack_file [file rootname $report]_endpoints.txt
file mkdir [file dirname $report]
file delete $report $slack_file [file rootname $report]_check_setup.txt

# Output of a command, with its error
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    regsub {^Error: } $message "" message
    append log "\nError: $message"
  }
  return $log
}
set warnings 0
proc read_clean {what script} {
  set log [captured [list uplevel 1 $script]]
  set problems [regexp -all -inline -line -nocase {^\[?(?:warning|error)\M.*$} $log]
  incr ::warnings [llength $problems]
  if {[llength $problems]} {
    stop "[llength $problems] warnings or errors while reading $what, first: [lindex $problems 0]"
  }
}

# Libraries of one corner
# The kit's SIMPLE libraries give 30 warnings STA-1212 (timing group from
# an output port), which come with every session of the kit and are
# suppressed here so that any other warning stops the reading.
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

# Netlist and parasitics
if {$database eq ""} {
  read_clean $netlist {read_verilog $netlist}
  read_clean "the link of $level" {link_design -no_black_boxes $level}
} else {
  read_clean $database {read_db $database}
}
read_clean $spef {read_spef $spef}

# Constraints
# Read after the SPEF, as sign-off reads them. The flag only matters to an
# SDC that sources the sign-off script, which then resolves the budgets on
# the propagated clocks.
set ::clock_tree_built 1
read_clean $sdc {read_sdc $sdc}

set out [open $report w]
puts $out "read_handoff_sdc: $level $mode $corner"
puts $out "sdc $sdc"
puts $out "warnings $warnings"
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_full_name $clock]
  if {![$clock is_propagated]} {
    stop "[get_full_name $clock] is not propagated by $sdc"
  }
}
puts $out "clocks [lsort $clock_names]"
puts $out [captured {report_units}]
puts $out [captured {report_clock_properties}]

# check_setup, item by item for the comparison of two sessions
set log [string trim [captured {check_setup -verbose}]]
puts $out "check_setup:\n$log"
set items {}
set section ""
foreach line [split $log "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {$section eq ""} {
    stop "unparsed line in the check_setup report: $line"
  }
  lappend items "$section: $item"
}
set items_file [file rootname $report]_check_setup.txt
set items_out [open $items_file w]
puts $items_out [join [lsort $items] "\n"]
close $items_out

# Worst paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out [captured {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2}]
puts $out [captured {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2}]
close $out

# Slack at every endpoint, for the comparison of two sessions
set lines {}
foreach pin [sta::endpoints] {
  set line [get_full_name $pin]
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      append line " none"
    } else {
      append line [format " %.2f" $slack]
    }
  }
  lappend lines $line
}
set out [open $slack_file w]
puts $out [join [lsort $lines] "\n"]
close $out

puts [format "read_handoff_sdc: %s %s %s warnings %d clocks %s endpoints %d setup_ps %.2f hold_ps %.2f check_setup_items %d" \
  $level $mode $corner $warnings [join [lsort $clock_names] ,] [llength $lines] $setup $hold [llength $items]]
