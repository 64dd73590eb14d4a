# Targets of the specification that signoff does not measure: openroad -no_init -exit scripts/check_targets.tcl
# CASE names a script that spoils the loaded databases and reports first.
if {![info exists ::env(LEVEL)]} {
  set ::env(LEVEL) mir_top
}
source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return $default
}
set part_db [setting PART_DB $build_root/mir_part/6_final.odb]
set top_db [setting TOP_DB $build_root/mir_top/6_final.odb]
set part_placed [setting PART_PLACED $build_root/mir_part/3_place.odb]
set top_placed [setting TOP_PLACED $build_root/mir_top/3_place.odb]
set flat_report [setting FLAT_REPORT $build_root/checks/flat_timing_func_SS.txt]
set signoff_runs [dict create mir_part [setting SIGNOFF_PART $build_root/so/mir_part] mir_top [setting SIGNOFF_TOP $build_root/so/mir_top]]

set counts [dict create ok 0 fail 0 {not checked} 0]
proc result {ok message} {
  set verdict [expr {$ok ? "ok" : "fail"}]
  dict incr ::counts $verdict
  puts "check_targets: $verdict: $message"
}
proc unchecked {message} {
  dict incr ::counts {not checked}
  puts "check_targets: not checked: $message"
}
proc info_line {message} {
  puts "check_targets: info: $message"
}

# Databases
proc physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
proc open_block {path} {
  if {![file exists $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set blocks [dict create]
foreach {key path} [list mir_part $part_db mir_top $top_db mir_part_placed $part_placed mir_top_placed $top_placed] {
  dict set blocks $key [open_block $path]
}

# Flat timing report and its clock arrivals
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}
set flat [dict create]
set sinks {}
set flat_problem ""
if {![file exists $flat_report]} {
  set flat_problem "no flat timing report $flat_report"
} else {
  foreach line [read_lines $flat_report] {
    set words [split $line " "]
    if {[lindex $words 0] in {partition_pin_ps input arrival_sinks arrival_max_ps arrival_min_ps arrival_spread_ps clock_skew_setup_ps clock_skew_hold_ps}} {
      dict set flat [lindex $words 0] [lindex $words 1] [lrange $words 2 end]
    } else {
      dict set flat [lindex $words 0] [lrange $words 1 end]
    }
  }
  set arrival_file [file rootname $flat_report]_arrival.txt
  if {![file exists $arrival_file]} {
    set flat_problem "no arrival list $arrival_file"
  } else {
    foreach line [read_lines $arrival_file] {
      if {[string index $line 0] eq "#"} {
        continue
      }
      if {[llength $line] != 5 || ![string is double [lindex $line 3]]} {
        set flat_problem "unparsed line in $arrival_file: $line"
        break
      }
      lassign $line pin clock level late early
      if {$clock eq "clk"} {
        lappend sinks [list $late $pin $level]
      }
    }
  }
}
# A report made on other netlists, parasitics or constraints than those now in place is stale
if {$flat_problem eq ""} {
  foreach key {mode corner arrival_sinks arrival_missing top_parasitics partition_pin_ps input} {
    if {![dict exists $flat $key]} {
      set flat_problem "no $key in $flat_report"
      break
    }
  }
}
if {$flat_problem eq ""} {
  if {[dict get $flat mode] ne "func" || [dict get $flat corner] ne "SS"} {
    set flat_problem "$flat_report is of [dict get $flat mode] at [dict get $flat corner], not func at SS"
  } elseif {![dict exists $flat arrival_sinks clk] || [dict get $flat arrival_sinks clk] != [llength $sinks]} {
    set flat_problem "the arrival list holds [llength $sinks] clk sinks, not the number in the report"
  } elseif {[lindex [dict get $flat arrival_missing] 0] != 0} {
    set flat_problem "[lindex [dict get $flat arrival_missing] 0] register clock pins have no clk arrival"
  }
  dict for {path stamp} [dict get $flat input] {
    if {![file exists $path] || [file mtime $path] != $stamp} {
      set flat_problem "$path has changed since the flat timing run"
    }
  }
  foreach db [list $part_db $top_db] {
    if {![dict exists $flat input [file normalize [file rootname $db].v]]} {
      set flat_problem "the flat timing run did not read [file rootname $db].v, the netlist of $db"
    }
  }
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_targets: spoiling the inputs with $::env(CASE)"
  source $::env(CASE)
}

# Clock insertion and skew across both levels, at SS in functional mode
# A figure within its limit from a run without the top's parasitics is
# only an estimate, so it is not taken as met.
set estimate 0
if {$flat_problem eq ""} {
  set estimate [expr {[dict get $flat top_parasitics] eq "none, estimate"}]
}
proc judged {ok message} {
  if {$::estimate && $ok} {
    unchecked "$message, without the top's parasitics (estimate)"
  } else {
    result $ok $message
  }
}
set insertion_limit 595.0
set skew_limit 100.0
set pin_budget 250.0
set pin_spread_limit 10.0
if {$flat_problem ne ""} {
  foreach item {"clock insertion" "clock skew across both levels" "partition clock pins" "partition clock pin spread"} {
    unchecked "$item: $flat_problem"
  }
} else {
  set ranked [lsort -real -index 0 $sinks]
  lassign [lindex $ranked end] latest latest_pin
  lassign [lindex $ranked 0] earliest earliest_pin
  set levels [lsort -unique [lmap sink $sinks {lindex $sink 2}]]
  judged [expr {$latest <= $insertion_limit}] [format "clock insertion %.1f ps from clk at %s, at most %.0f ps (%d register and macro clock pins of %s)" \
    $latest $latest_pin $insertion_limit [llength $sinks] [join $levels {, }]]
  set spread [expr {$latest - $earliest}]
  judged [expr {$spread <= $skew_limit}] [format "clock skew across both levels %.1f ps (%.1f ps at %s to %.1f ps at %s), at most %.0f ps" \
    $spread $earliest $earliest_pin $latest $latest_pin $skew_limit]
  set pin_times {}
  dict for {instance entry} [dict get $flat partition_pin_ps] {
    lassign $entry time load
    judged [expr {$time <= $pin_budget}] [format "%s clock pin %.1f ps from clk (at %s), budget %.0f ps" $instance $time $load $pin_budget]
    lappend pin_times $time
  }
  set pin_spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
  judged [expr {[llength $pin_times] == 4 && $pin_spread <= $pin_spread_limit}] \
    [format "partition clock pins within %.1f ps of each other (%d pins), at most %.0f ps" $pin_spread [llength $pin_times] $pin_spread_limit]
  foreach check {setup hold} {
    if {[dict exists $flat clock_skew_${check}_ps clk]} {
      info_line "worst $check skew on timed clk paths [dict get $flat clock_skew_${check}_ps clk] ps (report_clock_skew, uncertainty and CRPR included), for information"
    }
  }
}

# Cells by threshold voltage
# Taps, fillers and decaps are left out, as are macros and the partitions.
proc vt_counts {block} {
  set counts [dict create SL 0 L 0 R 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}
set slvt_limit 35.0
proc slvt_share {what counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [dict get $counts SL]
  if {[dict get $counts other]} {
    unchecked "SLVT share of $what: [dict get $counts other] standard cells without a threshold suffix"
    return
  }
  result [expr {100.0 * $slvt / $total <= $::slvt_limit}] [format "SLVT share of %s %.1f%% (%d of %d standard cells, %d LVT, %d RVT), at most %.0f%%" \
    $what [expr {100.0 * $slvt / $total}] $slvt $total [dict get $counts L] [dict get $counts R] $::slvt_limit]
}
set level_vts [dict create]
foreach level {mir_part mir_top} {
  set block [dict get $blocks $level]
  if {$block eq ""} {
    unchecked "SLVT share of $level: no database [expr {$level eq "mir_part" ? $part_db : $top_db}]"
    continue
  }
  dict set level_vts $level [vt_counts $block]
  slvt_share $level [dict get $level_vts $level]
}
if {[dict size $level_vts] == 2} {
  set block_counts [dict create]
  foreach vt {SL L R other} {
    dict set block_counts $vt [expr {4 * [dict get $level_vts mir_part $vt] + [dict get $level_vts mir_top $vt]}]
  }
  slvt_share "the block (4 partitions and the top)" $block_counts
} else {
  unchecked "SLVT share of the block: both levels' databases are needed"
}

# Utilization
# Standard cells without taps, fillers and decaps. A region or the strip
# is measured over the rows inside it (the rows leave out the macros and
# their halos), and a partition over its core less its macros, as the
# floorplan step states its starting figure. The placed figures are those
# that check_floorplan judges; they are repeated here beside the final ones.
proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}
proc fill {block boxes} {
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box xl yl xh yh
      set width [expr {min($xh, [$row_box xMax]) - max($xl, [$row_box xMin])}]
      set height [expr {min($yh, [$row_box yMax]) - max($yl, [$row_box yMin])}]
      if {$width > 0 && $height > 0} {
        set rows [expr {$rows + [microns $block $width] * [microns $block $height]}]
      }
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box xl yl xh yh
      if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
        set cells [expr {$cells + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        break
      }
    }
  }
  return [list [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] $cells $rows]
}
proc partition_fill {block} {
  set core [$block getCoreArea]
  set free [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } elseif {![physical $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list [expr {100.0 * $cells / $free}] $cells $free]
}
proc strip_box {block} {
  set strip_bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::part_master} {
      set top_edge [[$inst getBBox] yMax]
      set strip_bottom [expr {$strip_bottom eq "" ? $top_edge : max($strip_bottom, $top_edge)}]
    }
  }
  if {$strip_bottom eq ""} {
    return ""
  }
  set core [$block getCoreArea]
  return [list [$core xMin] $strip_bottom [$core xMax] [$core yMax]]
}
foreach {key stage} {mir_part final mir_part_placed placed} {
  set block [dict get $blocks $key]
  if {$block eq ""} {
    unchecked "partition utilization, $stage: no database"
    continue
  }
  lassign [partition_fill $block] percent cells free
  info_line [format "partition utilization, %s: %.1f%% (%.0f um2 of cells in %.0f um2 of core outside the macros), starting target %.0f%%" \
    $stage $percent $cells $free [expr {100 * $part_target_util}]]
}
foreach {key stage} {mir_top final mir_top_placed placed} {
  set block [dict get $blocks $key]
  if {$block eq ""} {
    unchecked "top utilization, $stage: no database"
    continue
  }
  set regions [$block getRegions]
  if {![llength $regions]} {
    unchecked "top utilization, $stage: no regions"
  }
  foreach region $regions {
    set name [$region getName]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lassign [fill $block $boxes] percent cells rows
    info_line [format "top region %s, %s: %.1f%% (%.0f um2 of cells in %.0f um2 of rows), starting target %.0f%%" \
      $name $stage $percent $cells $rows [expr {100 * $top_region_util}]]
  }
  set strip [strip_box $block]
  if {$strip eq ""} {
    unchecked "top utilization over the strip, $stage: no partition instance"
    continue
  }
  lassign [fill $block [list $strip]] percent cells rows
  info_line [format "top strip above the partitions (y from %.2f um), %s: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
    [microns $block [lindex $strip 1]] $stage $percent $cells $rows]
}
set floorplan_report $build_root/mir_part/reports/floorplan.txt
if {[file exists $floorplan_report]} {
  set file [open $floorplan_report]
  if {[regexp -line {^utilization_free_core ([\d.]+)} [read $file] -> start]} {
    info_line [format "partition starting utilization %.1f%% from %s" [expr {100 * $start}] $floorplan_report]
  }
  close $file
}
info_line "check_floorplan judges the starting figures on the placed databases (make check-floorplan)"

# Channels and pin edges, by check_floorplan on the final top
# Its pin, order and channel checks hold on any database with the pins
# placed. Its other lines are not taken here.
proc floorplan_lines {db} {
  catch {exec env -u CASE LEVEL=mir_top DB=$db openroad -no_init -no_splash -exit -threads 4 $::flow_root/scripts/check_floorplan.tcl 2>@1} log
  return [regexp -all -inline -line {^check_floorplan: (?:ok|fail): .*$} $log]
}
set wanted {
  channels {channel west of u_part}
  "partition order" {partitions u_part0 to u_part3 west to east}
  "trigger pins" {pipeline \d triggers}
  "mirror pins" {mirror \d}
  "register port pins" {register port: }
}
if {[dict get $blocks mir_top] eq ""} {
  dict for {item pattern} $wanted {
    unchecked "$item: no database $top_db"
  }
} else {
  set lines [floorplan_lines $top_db]
  dict for {item pattern} $wanted {
    set found 0
    foreach line $lines {
      if {[regexp "^check_floorplan: (ok|fail): (.*$pattern.*)$" $line -> verdict text]} {
        result [expr {$verdict eq "ok"}] "$item: $text (check_floorplan on [file tail $top_db])"
        incr found
      }
    }
    if {!$found} {
      unchecked "$item: check_floorplan gave no such line on $top_db"
    }
  }
}

# Static drop summed over both levels, per rail, from signoff's own runs
# Each run must have been made on the final database in place now.
set drop_limit 2.5
proc report_value {path pattern} {
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line $pattern $text -> value]} {
    return ""
  }
  return $value
}
proc drop_of {level net} {
  set run [dict get $::signoff_runs $level]
  set json $run/report.json
  set log $run/ir/$net.log
  if {![file exists $json] || ![file exists $log]} {
    return [list "" "no signoff run with an IR report at $run"]
  }
  set file [open $json]
  set text [read $file]
  close $file
  set db [expr {$level eq "mir_part" ? $::part_db : $::top_db}]
  if {![file exists $db]} {
    return [list "" "no database $db"]
  }
  set hash [lindex [exec sha256sum $db] 0]
  if {![regexp "\"build/$level/6_final.odb\": \"(\[0-9a-f\]+)\"" $text -> run_hash] || $run_hash ne $hash} {
    return [list "" "the signoff run at $run was not made on $db"]
  }
  # The ground net's report gives a supply of 0 V, so every drop counts
  # against the supply in the power net's report
  set drop [report_value $log {^Worstcase IR drop\s*:\s*(\S+) V}]
  set supply [report_value $run/ir/VDD.log {^Supply voltage\s*:\s*(\S+) V}]
  if {$drop eq "" || $supply eq "" || $supply <= 0} {
    return [list "" "no worst drop in $log or no supply in $run/ir/VDD.log"]
  }
  return [list [expr {100.0 * $drop / $supply}] $log]
}
foreach net {VDD VSS} {
  set parts {}
  set problem ""
  foreach level {mir_part mir_top} {
    lassign [drop_of $level $net] percent source
    if {$percent eq ""} {
      set problem "$level: $source"
      break
    }
    lappend parts $percent
  }
  if {$problem ne ""} {
    unchecked "static drop on $net summed over both levels: $problem"
    continue
  }
  set total [tcl::mathop::+ {*}$parts]
  result [expr {$total <= $drop_limit}] [format "static drop on %s %.3f%% in the partition and %.3f%% in the top, %.3f%% summed, at most %.1f%%" \
    $net {*}$parts $total $drop_limit]
}

# Withdrawn macro
set withdrawn_roots [expr {[info exists ::env(WITHDRAWN_ROOTS)] && $::env(WITHDRAWN_ROOTS) ne "" ? $::env(WITHDRAWN_ROOTS) : $build_root}]
set status [catch {exec bash $flow_root/scripts/check_no_withdrawn.sh {*}$withdrawn_roots} log]
result [expr {$status == 0}] "withdrawn macro: [lindex [split [string trim $log] \n] end]"

puts "check_targets: not measured here: signal and supply routing layers, which signoff's routing check judges against top_layer and top_supply_layer of each level's limits"

set problems [expr {[dict get $counts fail] + [dict get $counts {not checked}]}]
set summary "[dict get $counts ok] ok, [dict get $counts fail] failed, [dict get $counts {not checked}] not checked"
if {$problems} {
  puts "check_targets: FAIL, $summary"
  exit 1
}
puts "check_targets: PASS, $summary"
