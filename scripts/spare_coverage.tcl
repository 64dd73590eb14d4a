# Spare islands of one level: coverage, area share and hookup
source [file join [file dirname [info script]] .. flow config.tcl]

set reports $build_dir/reports
file mkdir $reports
set db_file $build_dir/6_final.odb
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set db_file $::env(DB)
}
if {![file exists $db_file]} {
  puts "spare_coverage: FAIL, no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A bad case spoils the database before the check
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "spare_coverage: fail: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc fence_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "none" : [$group getName]}]
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# A spare gate that a metal-only change has taken drives a load or has an
# input off the tie cells, and counts as a logic cell from then on. A spare
# flop always drives the next flop of its scan chain, so only its D input
# tells.
proc in_use {inst} {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    return 0
  }
  if {[$master isSequential]} {
    set data [[$inst findITerm D] getNet]
    return [expr {$data ne "NULL" && ![string match TIE* [driver_master $data]]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match TIE* [driver_master $net]]} {
      return 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Islands and logic cells
set islands [dict create]
set logic_cells {}
set logic_area 0.0
set spare_area 0.0
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set spare [regexp {^spare_(\d+)_} [$inst getName] -> island]
  if {$spare && [in_use $inst]} {
    lappend taken [$inst getName]
  } elseif {$spare} {
    dict lappend islands $island $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lappend logic_cells $inst
  set logic_area [expr {$logic_area + $area}]
}
puts "spare_coverage: [llength $taken] spare cells in use, counted as logic cells: [lsort $taken]"
if {[dict size $islands] == 0} {
  puts "spare_coverage: FAIL, no spare islands in $db_file"
  exit 1
}
if {[llength $logic_cells] == 0} {
  puts "spare_coverage: FAIL, no logic cells in $db_file"
  exit 1
}

# Hookup: every gate input and flop D on a tie cell, gate outputs open,
# flops clocked and in a chain, gates and ties dont_touch, all in one fence
set centres [dict create]
set flops_total 0
dict for {island insts} $islands {
  set fences [lsort -unique [lmap inst $insts {fence_of $inst}]]
  if {[llength $fences] != 1} {
    fail "island $island spans fences $fences"
  }
  set flops 0
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    if {[$master isSequential]} {
      incr flops
      foreach pin {CLK SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          fail "$name/$pin is not connected"
        }
      }
      set data [[$inst findITerm D] getNet]
      if {$data eq "NULL" || ![string match TIELO* [driver_master $data]]} {
        fail "$name/D is not tied low"
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    if {[string match TIE* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match TIE* [driver_master $net]])} {
        fail "$name/[[$iterm getMTerm] getName] is not tied"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        fail "$name/[[$iterm getMTerm] getName] drives a load"
      }
    }
  }
  if {$flops < 2} {
    fail "island $island has $flops scan flops"
  }
  incr flops_total $flops
  set count [llength $insts]
  dict lappend centres [lindex $fences 0] [list $island [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Coverage: every logic cell within the goal of an island of its own fence
set report [open $reports/spare_coverage.txt w]
set worst_all 0.0
set fence_cells [dict create]
foreach inst $logic_cells {
  dict lappend fence_cells [fence_of $inst] $inst
}
dict for {fence insts} $fence_cells {
  if {![dict exists $centres $fence]} {
    fail "fence $fence has [llength $insts] logic cells and no island"
    continue
  }
  set worst 0.0
  set worst_cell ""
  set beyond 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set nearest 1e30
    foreach item [dict get $centres $fence] {
      lassign $item island cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $spare_coverage_goal} {
      incr beyond
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  set worst_all [expr {max($worst_all, $worst)}]
  set line [format "fence %s islands %d logic_cells %d farthest_um %.1f (%s) beyond_goal %d" $fence \
    [llength [dict get $centres $fence]] [llength $insts] $worst $worst_cell $beyond]
  puts "spare_coverage: $line"
  puts $report $line
  if {$beyond} {
    fail [format "fence %s: %d logic cells beyond %.0f um of an island, farthest %.1f um (%s)" $fence $beyond \
      $spare_coverage_goal $worst $worst_cell]
  }
}

# Area share of the level's standard cells, spares included
set share [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]
set line [format "islands %d spare_cells %d spare_flops %d spare_area_um2 %.1f cell_area_um2 %.1f share_percent %.2f farthest_um %.1f" \
  [dict size $islands] [tcl::mathop::+ {*}[lmap {island insts} $islands {llength $insts}]] $flops_total \
  $spare_area [expr {$logic_area + $spare_area}] $share $worst_all]
puts "spare_coverage: $line"
puts $report $line
close $report
if {$share < 1.0 || $share > 2.0} {
  fail [format "spare area is %.2f%% of the standard-cell area, outside 1 to 2%%" $share]
}

if {[llength $failures]} {
  puts "spare_coverage: FAIL, [llength $failures] items failed in $level"
  exit 1
}
puts "spare_coverage: pass, $level"
