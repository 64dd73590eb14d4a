# Spare cell islands, after global placement
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc nearest {x y centres} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Cells by fence
# Points to cover are the cells and, outside the fences, the ports too,
# since the port buffers are placed beside them later.
set points [dict create]
set weights [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set group [$inst getGroup]
  set fence [expr {$group eq "NULL" ? "none" : [$group getName]}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict lappend points $fence [centre $inst]
  dict lappend weights $fence $area
  set cell_area [expr {$cell_area + $area}]
}
set port_points {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend port_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Free rows: repair strings repeaters up the west and east edges of the
# core and along the south margin, where global placement left no cell, so
# the free rows within spare_edge_band of those edges (at the top, every
# free row outside the fences and macros, spare_free_rows) are covered too,
# every 8 um along every fifteenth row
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set fence_boxes [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend fence_boxes [[lindex [$region getGroups] 0] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}
set row_points [dict create]
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % 15 != 1} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  for {set x [expr {[um [$box xMin]] + 1.0}]} {$x < [um [$box xMax]]} {set x [expr {$x + 8.0}]} {
    if {[inside $x $y $blocked]} {
      continue
    }
    set fence none
    dict for {name boxes} $fence_boxes {
      if {[inside $x $y $boxes]} {
        set fence $name
      }
    }
    if {!($fence eq "none" && $spare_free_rows($level))
        && min($x - [um [$core xMin]], [um [$core xMax]] - $x, $y - [um [$core yMin]]) > $spare_edge_band} {
      continue
    }
    dict lappend row_points $fence [list $x $y]
  }
}

# Island contents
# A full island goes where the logic is; a small one covers a sparse edge,
# where the cells are mostly port buffers.
set island_gates(full) [island_gates $spare_gates]
set island_gates(small) [island_gates $spare_small_gates]
set flop_master [$db findMaster [spare_flop_master]]
set tie_master [$db findMaster [spare_tie_master]]

proc uncovered {points centres} {
  set left {}
  foreach point $points {
    if {[lindex [nearest {*}$point $centres] 1] > $::spare_reach($::level)} {
      lappend left $point
    }
  }
  return $left
}

# Island places
# A fence's full islands start from a weighted k-means of its cells, each
# moved onto its nearest cell so that it stands where cells can be placed.
# Outside the fences, small islands then cover the ports along each edge,
# swept from one end. Small islands are last added on the farthest cell or
# row sample until all are within reach.
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set anchors {}
foreach {fence clocks} $spare_clocks($level) {
  if {![dict exists $points $fence]} {
    error "spares: no cells in fence $fence"
  }
  set cells [dict get $points $fence]
  set cell_weights [dict get $weights $fence]
  set fence_area [tcl::mathop::+ {*}$cell_weights]
  set count [expr {int(round($spare_area_share($level) * $fence_area / [island_area full $clocks]))}]
  if {$count == 0 && $fence ne "none"} {
    set count 1
  }

  set sorted [lsort -real -index 0 [lsort -real -index 1 $cells]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set pass 0} {$count > 0 && $pass < 12} {incr pass} {
    set sums [lrepeat $count {0.0 0.0 0.0}]
    foreach point $cells weight $cell_weights {
      set index [lindex [nearest {*}$point $centres] 0]
      lassign [lindex $sums $index] sx sy sw
      lset sums $index [list [expr {$sx + $weight * [lindex $point 0]}] [expr {$sy + $weight * [lindex $point 1]}] [expr {$sw + $weight}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy sw
      if {$sw > 0} {
        set centre [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      }
      lappend moved $centre
    }
    set centres $moved
  }
  set snapped {}
  foreach centre $centres {
    lappend snapped [lindex $cells [lindex [nearest {*}$centre $cells] 0]]
  }
  set centres $snapped
  foreach centre $centres {
    lappend anchors [list $fence full $clocks {*}$centre]
  }

  # Ports, edge by edge: an island stands on the edge, most of a reach past
  # the first port left uncovered
  set small 0
  if {$fence eq "none"} {
    lassign $core_box core_lx core_ly core_ux core_uy
    foreach edge {south north west east} {
      set along {}
      foreach point $port_points {
        lassign $point x y
        set distances [dict create south [expr {$y - $core_ly}] north [expr {$core_uy - $y}] west [expr {$x - $core_lx}] east [expr {$core_ux - $x}]]
        set nearest_edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        if {$nearest_edge eq $edge} {
          lappend along [list [expr {$edge in {south north} ? $x : $y}] $point]
        }
      }
      foreach item [lsort -real -index 0 $along] {
        lassign $item position point
        if {[llength [uncovered [list $point] $centres]] == 0} {
          continue
        }
        lassign $point x y
        switch $edge {
          south - north { set x [expr {$x + 0.8 * $spare_reach($level)}] }
          west - east { set y [expr {$y + 0.8 * $spare_reach($level)}] }
        }
        set x [expr {min(max($x, $core_lx + 5), $core_ux - 5)}]
        set y [expr {min(max($y, $core_ly + 1), $core_uy - 1)}]
        lappend centres [list $x $y]
        lappend anchors [list $fence small $clocks $x $y]
        incr small
      }
    }
  }

  # Cells and free rows still beyond reach
  set targets $cells
  if {[dict exists $row_points $fence]} {
    set targets [concat $cells [dict get $row_points $fence]]
  }
  while {[llength [set left [uncovered $targets $centres]]]} {
    set worst ""
    foreach point $left {
      set distance [lindex [nearest {*}$point $centres] 1]
      if {$worst eq "" || $distance > [lindex $worst 1]} {
        set worst [list $point $distance]
      }
    }
    lassign [lindex $worst 0] x y
    lappend centres [list $x $y]
    lappend anchors [list $fence small $clocks $x $y]
    incr small
    if {$small > 200} {
      error "spares: fence $fence still has points beyond $spare_reach($level) um after 200 small islands"
    }
  }
  puts [format "spares: fence %s, %.1f um2 of cells, %d full and %d small islands" $fence $fence_area $count $small]
}

# Build the islands
# Gates and tie cells are dont_touch, so that no repair removes or resizes
# them. The flops are not: the tree builder stops on a dont_touch sink. Each
# flop is a sink of its clock's root net, which the tree builder then
# serves from an ungated leaf, and the scan stitch takes it into a chain.
set scan_enable [$block findNet scan_en]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island 0
set spare_area 0.0
set report [open $reports/spares.txt w]
foreach anchor $anchors {
  lassign $anchor fence kind clocks x y
  set prefix spare_$island
  set cells {}
  foreach gate $island_gates($kind) {
    lassign $gate gate_name master_name
    lappend cells [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$gate_name]
  }
  set flops {}
  foreach clock $clocks {
    set clock_net [[$block findBTerm $clock] getNet]
    for {set index 0} {$index < $spare_flops_per_clock} {incr index} {
      set name ${prefix}_flop_[llength $flops]
      set flop [odb::dbInst_create $block $flop_master $name]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $scan_enable
      lappend flops $flop
    }
  }

  # Ties: each tie cell holds up to spare_tie_fanout inputs
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  foreach flop $flops {
    lappend inputs [$flop findITerm D]
  }
  set ties {}
  for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[llength $ties]]
    set net [odb::dbNet_create $block ${prefix}_low_[llength $ties]]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  # An island outside the fences keeps clear of them, or legalization
  # would put some of its cells in a fence
  if {$fence eq "none"} {
    set half [expr {[island_area $kind $clocks] / 0.27 / 4 + 1.0}]
    dict for {name boxes} $fence_boxes {
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x + $half > $lx && $x - $half < $ux && $y + 1.0 > $ly && $y - 1.0 < $uy} {
          set x [expr {$x - $lx < $ux - $x ? $lx - $half : $ux + $half}]
        }
      }
    }
  }

  # Two rows from the anchor, gates and ties in one, flops in the other
  set origin_x [expr {round($x * $dbu / $site_width) * $site_width}]
  set row [expr {round(($y * $dbu - [$core yMin]) / $row_height)}]
  set origin_y [expr {[$core yMin] + $row * $row_height}]
  foreach line [list [concat $cells $ties] $flops] {
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {max([$core xMin], min([$core xMax] - $width, $origin_x - $width / 2 / $site_width * $site_width))}]
    foreach inst $line {
      $inst setLocation $left $origin_y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    set origin_y [expr {$origin_y + ($origin_y + 2 * $row_height <= [$core yMax] ? $row_height : -$row_height)}]
  }

  # A fence's islands join its group
  if {$fence ne "none"} {
    set group [$block findGroup $fence]
    foreach inst [concat $cells $ties $flops] {
      $group addInst $inst
    }
  }
  puts $report [format "island %s kind %s fence %s x %.2f y %.2f gates %d flops %d ties %d clocks %s" \
    $prefix $kind $fence $x $y [llength $cells] [llength $flops] [llength $ties] [join $clocks ,]]
  incr island
}
# Supplies first: global_connect leaves dont_touch cells out
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

puts $report [format "islands %d" $island]
puts $report [format "spare_area_um2 %.2f" $spare_area]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "spare_share %.4f" [expr {$spare_area / $cell_area}]]
close $report
puts [format "spares: %d islands, %.1f um2, %.2f%% of %.1f um2 of cells" $island $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

pull_into_fences
write_stage 3_1_spares
