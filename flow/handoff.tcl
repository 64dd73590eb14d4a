# Hand-off views of a level from its final database: LEF, Liberty at one corner (VIEW = lef, ss, tt or ff), or SDC of one mode (sdc_func, sdc_shift)
source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
if {$view ni {lef ss tt ff sdc_func sdc_shift}} {
  error "handoff: VIEW must be lef, ss, tt, ff, sdc_func or sdc_shift, not $view"
}
set handoff_dir $build_root/handoff
set out_dir $handoff_dir/$level
file mkdir $out_dir

proc require_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff: $path was not written"
  }
  puts "handoff: wrote $path"
}

read_db $build_dir/6_final.odb

# Abstract
if {$view eq "lef"} {
  set lef_file $out_dir/$level.lef
  file delete -force $lef_file
  write_abstract_lef -bloat_occupied_layers $lef_file
  require_written $lef_file
  exit
}

# Constraints
# The SPEF is read ahead of the SDC, as sign-off reads them, so the
# sign-off script picks each budget's reference register on the final
# parasitics at SS. write_sdc names that register in every port delay
# (-reference_pin), so the written file needs no script. Unlike the
# Liberty views, it keeps the port drivers.
if {[string match sdc_* $view]} {
  set mode [string range $view 4 end]
  read_libraries SS
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]

  # write_sdc gives no units, and a reader takes those of its first
  # library. The set_units line makes a tool with other units warn instead
  # of reading every budget in them.
  if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1) > 1e-6} {
    error "handoff: the session does not time in ps and fF"
  }
  set sdc_file $out_dir/${level}_$mode.sdc
  set written $handoff_dir/run/${level}_$mode.sdc
  file mkdir [file dirname $written]
  file delete -force $sdc_file $written
  write_sdc -no_timestamp $written
  set body [open $written]
  set out [open $sdc_file w]
  puts $out "set_units -time ps -capacitance fF"
  puts -nonewline $out [read $body]
  close $body
  close $out
  require_written $sdc_file
  exit
}

# Timing view
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
read_libraries [string toupper $view]

# The SDC is read from a copy without its port drivers, because
# write_timing_model counts the clock port's driver into every arc (about
# 25 ps at ASAP7).
set sdc $flow_root/constraints/${level}_func.sdc
set sdc_copy $handoff_dir/run/${level}_func_${view}_undriven.sdc
file mkdir [file dirname $sdc_copy]
set original [open $sdc]
set kept {}
set dropped 0
foreach line [split [read $original] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string match {*\\} [string trimright $line]]} {
      error "handoff: a set_driving_cell in $sdc runs on to the next line"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
close $original
set copy [open $sdc_copy w]
puts -nonewline $copy [join $kept "\n"]
close $copy
puts "handoff: $dropped set_driving_cell lines of $sdc left out of $sdc_copy"

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_copy
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $log]
if {[llength $warnings]} {
  error "handoff: [llength $warnings] warnings while reading $sdc_copy, first [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set lib_file $out_dir/${level}_$view.lib
file delete -force $lib_file
write_timing_model -library_name ${level}_$view -cell_name $level $lib_file
require_written $lib_file
