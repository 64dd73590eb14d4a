# Functional ECO of the top, netlist and placement: the patch of eco/netlist_diff.py on the released layout
source [file join [file dirname [info script]] .. flow common.tcl]
package require json

set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set in [open $build_dir/eco_patch.json]
set patch [json::json2dict [read $in]]
close $in

# Start state, to prove afterwards that no released cell moved
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The database keeps the brackets of flattened names escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released layout"
  }
  return $inst
}
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  }
  return $net
}

proc net_of {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference new]} {
    return [new_net [dict get $reference new]]
  }
  if {[dict exists $reference net]} {
    set net [find_net [dict get $reference net]]
    if {$net eq "NULL"} {
      error "eco: the layout has no net [dict get $reference net]"
    }
    return $net
  }
  if {[dict exists $reference leaf]} {
    set iterm [[find_inst [dict get $reference leaf]] findITerm [dict get $reference pin]]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net "[dict get $reference leaf]_[dict get $reference pin]"]
    }
    return [$iterm getNet]
  }
  error "eco: reference $reference is not taken (ports and constants have no rule here)"
}

# Scan neighbours: the SI pins that a net feeds, directly or through
# buffers and hold cells, each with the first pin on the way, so that a
# register put into the chain goes ahead of the hold cells that the path
# already has
proc scan_paths {net} {
  set found {}
  foreach first [$net getITerms] {
    if {![$first isInputSignal]} {
      continue
    }
    set items [list $first]
    while {[llength $items]} {
      set items [lassign $items iterm]
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $first $iterm]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend items $load
            }
          }
        }
      }
    }
  }
  return $found
}
proc scan_successor {net} {
  return [lmap path [scan_paths $net] {lindex $path 1}]
}
proc scan_first_hop {net} {
  set paths [scan_paths $net]
  if {[llength $paths] != 1} {
    error "eco: [$net getName] feeds [llength $paths] scan inputs"
  }
  return [lindex $paths 0 0]
}

# Old cones of the changed inputs, for the sweep
proc cone_of {net} {
  set cone [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [dict exists $cone $inst]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

# The global router follows every change from here on, so that only the
# touched nets get new guides
remove_fillers
global_route -start_incremental

# A new cell stands at its reference register until it is placed
proc park {inst at} {
  $inst setLocation {*}[$at getLocation]
  $inst setPlacementStatus PLACED
}

# Removed registers leave their chain closed behind them
set sweep {}
foreach name [dict get $patch remove] {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  connect [scan_first_hop [[$inst findITerm QN] getNet]] $scan_in
  lappend sweep {*}[cone_of [[$inst findITerm D] getNet]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  puts "eco: removed $name"
}

# Reference registers: an existing register of the same module whose
# clock comes straight from a tree buffer, for clock, scan enable and chain
proc reference_register {module} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "$module.*" $name] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $::sync_first_pattern $name]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set driver [driver_of $clock]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [scan_successor [[$inst findITerm QN] getNet]]] == 1} {
      return $inst
    }
  }
  error "eco: no reference register in $module"
}

# New registers, as scan flops on their module's clock leaf
set new_flops {}
foreach flop [dict get $patch flops] {
  set name [dict get $flop name]
  set module [lindex [split $name .] 0]
  set reference [reference_register $module]
  set master [$db findMaster [dict get $scan_swap [dict get $flop type]]]
  set inst [odb::dbInst_create $block $master [escaped $name]]
  park $inst $reference
  connect [$inst findITerm CLK] [[$reference findITerm CLK] getNet]
  connect [$inst findITerm SE] [[$reference findITerm SE] getNet]
  set output [dict get $flop output_net]
  connect [$inst findITerm QN] [new_net [string map {. .eco} $output]]
  lappend new_flops $inst
  dict set flop_reference $name $reference
  puts "eco: added $name ([$master getName]) on the clock net of [$reference getName]"
}

# New logic
set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  set module [lindex [split [dict get $cell name] .] 0]
  park $inst [reference_register [expr {[string match u_* $module] ? $module : "u_reg_port"}]]
  lappend new_cells $inst
}
foreach cell [dict get $patch cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    connect [$inst findITerm $pin] [net_of $reference]
  }
}

# Changed inputs take the new logic; the old cones go where nothing else reads them
foreach item [dict get $patch rewire] {
  set iterm [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
  if {[$iterm getNet] ne "NULL"} {
    lappend sweep {*}[cone_of [$iterm getNet]]
  }
  connect $iterm [net_of [dict get $item net]]
}
set swept 0
set removed_cells {}
set sweep [lsort -unique $sweep]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $sweep {
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set read 1
        }
      }
    }
    if {$read} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    set changed 1
  }
  set sweep $kept
}
puts "eco: swept $swept cells of the old logic"

# Nothing may be left reading a net without a driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driven 0
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      set read 1
    }
  }
  if {$read && !$driven} {
    error "eco: net $name is read but has no driver after the sweep"
  }
}

# Nets left without pins go
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Scan: each module's new registers join its reference register's chain
# right after it, a synchronizer's first stage followed by its second
proc stage_order {flops} {
  set order {}
  set placed [dict create]
  foreach inst $flops {
    if {[dict exists $placed $inst]} {
      continue
    }
    if {[string match $::sync_first_pattern [$inst getName]]} {
      set second ""
      foreach other $flops {
        set net [[$other findITerm D] getNet]
        set driver [driver_of $net]
        if {$driver ne "" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq [[$inst findITerm QN] getNet]} {
          set second $other
        }
      }
      if {$second eq ""} {
        error "eco: no second stage after [$inst getName]"
      }
      lappend order $inst $second
      dict set placed $inst 1
      dict set placed $second 1
    }
  }
  set rest {}
  foreach inst $flops {
    if {![dict exists $placed $inst]} {
      lappend rest $inst
    }
  }
  return [concat $rest $order]
}
set by_module [dict create]
foreach inst $new_flops {
  dict lappend by_module [lindex [split [$inst getName] .] 0] $inst
}
dict for {module flops} $by_module {
  set reference [dict get $flop_reference [[lindex $flops 0] getName]]
  set output [[$reference findITerm QN] getNet]
  set next [scan_first_hop $output]
  set previous $output
  foreach inst [stage_order $flops] {
    connect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect $next $previous
  puts "eco: [llength $flops] registers join the chain after [$reference getName]: [lmap inst [stage_order $flops] {$inst getName}]"
}

# Placement
global_connect
# Each new cell starts at the centre of the placed pins on its nets, the
# cells that see only new cells after them.
set clock_nets [clock_network_nets]
set new_insts [concat $new_flops $new_cells]
set unplaced $new_insts
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]] || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell isPlaced]} {
          set box [$cell getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}
# A new cell whose start point lies in a fence joins its group
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$inst getGroup] eq "NULL" && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

# Legal sites, found here rather than by the detailed placer: each new
# cell takes the free stretch of a row nearest to its start point that
# leaves two empty sites on either side, inside its fence where it has
# one. The released cells' wires stay fixed in the route, and a new cell
# abutting a released one was left with pins that no wire could reach.
set margin_sites 2
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set window_x0 [expr {min($window_x0, $x - 40000)}]
  set window_x1 [expr {max($window_x1, $x + 40000)}]
  set window_y0 [expr {min($window_y0, $y - 20 * $row_height)}]
  set window_y1 [expr {max($window_y1, $y + 20 * $row_height)}]
}
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  if {$ry >= $window_y0 && $ry <= $window_y1} {
    set box [$row getBBox]
    lappend rows [list $ry [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
    continue
  }
  foreach row $rows {
    set ry [lindex $row 0]
    if {[$box yMin] < $ry + $row_height && [$box yMax] > $ry} {
      dict lappend occupied $ry [list [$box xMin] [$box xMax]]
    }
  }
}
proc region_boxes {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return {}
  }
  return [lmap box [[$group getRegion] getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
proc fits {x0 x1 ry intervals} {
  foreach interval $intervals {
    lassign $interval a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}
foreach inst $new_insts {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] tx ty
  set inside [region_boxes $inst]
  set best ""
  foreach row $rows {
    lassign $row ry rx0 rx1 orient
    set dy [expr {abs($ry - $ty)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set intervals [expr {[dict exists $occupied $ry] ? [dict get $occupied $ry] : {}}]
    set start [expr {$rx0 + (($tx - $rx0) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        set x0 [expr {$x - $margin_sites * $site_width}]
        set x1 [expr {$x + $width + $margin_sites * $site_width}]
        if {$x0 < $rx0 || $x1 > $rx1 || ![fits $x0 $x1 $ry $intervals]} {
          continue
        }
        if {[llength $inside]} {
          set ok 0
          foreach box $inside {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x + $width <= $bx1 && $ry >= $by0 && $ry + $row_height <= $by1} {
              set ok 1
            }
          }
          if {!$ok} {
            continue
          }
        }
        set cost [expr {abs($x - $tx) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $ry $orient]
        }
      }
      if {$best ne "" && $step * $site_width > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site with margins for [$inst getName]"
  }
  lassign $best cost x ry orient
  $inst setOrient $orient
  $inst setLocation $x $ry
  $inst setPlacementStatus PLACED
  dict lappend occupied $ry [list $x [expr {$x + $width}]]
}
check_placement -verbose
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# No released cell may have moved or changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] released cells moved or changed, first [lindex $moved 0]"
}

# Touched nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental

# The detailed router leaves every wire of a net it was not given where it
# is, and the register port's fence has no free track for the new cells'
# pins among the released wires: with only the touched nets free, and
# with up to 760 nets around the new cells free as well, the route stuck
# at 200 to 580 violations (runs/release_1_1.rst). So every other signal
# net is routed again from the guides of release 1.0's own global route,
# as release 1.0's timing ECO did. Clock nets that the ECO did not touch
# keep their wires, so that the balanced arrivals stay as they were.
set others 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr others
}
set rerouted [expr {$rerouted + $others}]
puts "eco: $others more signal nets are routed again from their guides"
puts "eco: [llength $new_insts] cells added, [expr {[llength [dict get $patch remove]] + $swept}] removed, $rerouted nets to route"

# Chain report at the new lengths, traced from each scan input, in the
# form that the floorplan check and the shift simulation read
proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}
set base_reports [file join [file dirname $::env(ECO_BASE)] reports]
set in [open $base_reports/scan_chains.txt]
set base_chains [split [string trim [read $in]] "\n"]
close $in
set out [open $reports/scan_chains.txt w]
set list [open $reports/scan_chains.lst w]
foreach line $base_chains {
  if {![regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> port clock base_length]} {
    if {[regexp {^first_stages (\d+)} $line -> count]} {
      set added 0
      foreach inst $new_flops {
        if {[string match $sync_first_pattern [$inst getName]]} {
          incr added
        }
      }
      puts $out "first_stages [expr {$count + $added}]"
    } else {
      puts $out $line
    }
    continue
  }
  set chain {}
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "eco: chain $port forks after [llength $chain] registers"
    }
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$port\]"]} {
    error "eco: chain $port does not reach scan_out\[$port\]"
  }
  puts $out "chain $port clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  puts $list "chain $port $clock [lmap inst $chain {$inst getName}]"
  puts "eco: chain $port on $clock has [llength $chain] registers (released: $base_length)"
}
close $out
close $list

set out [open $reports/7_1_eco_netlist.txt w]
puts $out "cells_added [llength $new_insts]"
foreach inst $new_insts {
  set location [$inst getLocation]
  puts $out "  added [$inst getName] [[$inst getMaster] getName] at [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]"
}
puts $out "cells_removed [expr {[llength [dict get $patch remove]] + $swept}]"
foreach name [concat [dict get $patch remove] $removed_cells] {
  puts $out "  removed $name"
}
puts $out "nets_to_route $rerouted"
foreach name [lsort [dict keys $touched]] {
  puts $out "  net $name"
}
close $out
write_stage 7_1_eco_netlist
