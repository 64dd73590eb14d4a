# Pins without an access point on a routed database: PROBE_DB=<odb> LEVEL=mir_top openroad -no_init -exit scripts/probe_pin_access.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(PROBE_DB)] || ![file exists $::env(PROBE_DB)]} {
  puts "probe_pin_access: fail: PROBE_DB names no database"
  exit 1
}
set database [file normalize $::env(PROBE_DB)]
set stops_allowed [expr {[info exists ::env(PROBE_STOPS)] ? $::env(PROBE_STOPS) : 2}]
read_db $database
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_routing_layers -clock $clock_routing_layers($level)
set report $reports/probe_pin_access.txt
set out [open $report w]
puts $out "database $database"

# Pin access of the masters
# The counts are those of the unique instances, as the router prints them.
utl::teeStringBegin
set failed [catch {pin_access -verbose 1} message]
set access_log [utl::teeStringEnd]
if {$failed} {
  puts "probe_pin_access: fail: pin_access stopped: $message"
  exit 1
}
foreach key {stdCellPinCnt stdCellPinNoAp macroNoAp} {
  if {![regexp "#$key\\s*=\\s*(\\d+)" $access_log -> count]} {
    puts "probe_pin_access: fail: no #$key line in the pin access log"
    exit 1
  }
  puts $out "pin_access_$key $count"
  set counts($key) $count
}

# Detailed route of iteration 0 only, nothing changed
# The router stops on the first pin that it cannot reach (DRT-1231). That
# net loses its wire in this session only, never in the database, and the
# route starts again to find the next one.
set missing {}
set stops 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 1 -verbose 1 -output_drc $reports/probe_pin_access_drc.rpt} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name pin_name]} {
    puts "probe_pin_access: fail: detailed route stopped: $message"
    exit 1
  }
  lappend missing $inst_name/$pin_name
  puts $out "no_access_point $inst_name/$pin_name"
  incr stops
  if {$stops >= $stops_allowed} {
    puts "probe_pin_access: stopped after $stops pins without an access point; later pins were not probed"
    puts $out "probe_incomplete 1"
    break
  }
  set inst [$block findInst [string map {\\ ""} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    puts "probe_pin_access: fail: no net found for $inst_name/$pin_name"
    exit 1
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "probe_pin_access: $inst_name/$pin_name has no access point; net [$net getName] is freed for the next try"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {!$failed} {
  puts $out "iteration0_violations [detailed_route_num_drvs]"
}
puts $out "pins_without_access_point [llength $missing]"
close $out

puts "probe_pin_access: [llength $missing] pins without an access point, see $report"
foreach pin $missing {
  puts "probe_pin_access: no access point: $pin"
}
if {[llength $missing] || $counts(stdCellPinNoAp) || $counts(macroNoAp)} {
  exit 2
}
