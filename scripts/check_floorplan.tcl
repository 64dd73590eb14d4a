# Floorplan and scan targets of one level: openroad scripts/check_floorplan.tcl, with LEVEL set.
# DB names the database (default the level's 3_place.odb); CASE names a script that spoils it first.
source [file join [file dirname [info script]] .. flow common.tcl]

set db_file $build_dir/3_place.odb
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set db_file [file normalize $::env(DB)]
}
if {![file exists $db_file]} {
  puts "check_floorplan: FAIL, no database $db_file"
  exit 1
}
# Timing views and constraints are needed only for the chains' clock domains
set placed_stage [expr {[string match *3_place* [file tail $db_file]] || [string match *3_2_scan* [file tail $db_file]]}]
if {$placed_stage} {
  load_stage $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}
set checks 0
proc result {ok message} {
  incr ::checks
  if {$ok} {
    puts "check_floorplan: ok: $message"
  } else {
    lappend ::failures $message
    puts "check_floorplan: fail: $message"
  }
}
proc skipped {message} {
  puts "check_floorplan: not checked: $message"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_floorplan: spoiling the database with $::env(CASE)"
  source $::env(CASE)
}
puts [format "check_floorplan: %s die %.2f x %.2f um from %s" $level $die_ux $die_uy [file tail $db_file]]

# Instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    lappend cells $inst
  }
}
proc macro_named {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "check_floorplan: no macro matches $pattern"
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc is_placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}

# Macros are legal: inside the core and apart
foreach inst $macros {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  result [expr {[is_placed $inst] && $lx >= $core_lx - 1e-6 && $ly >= $core_ly - 1e-6 && $ux <= $core_ux + 1e-6 && $uy <= $core_uy + 1e-6}] \
    "[$inst getName] placed inside the core"
}
set overlaps 0
foreach inst $macros {
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result [expr {$overlaps == 0}] "no two macros overlap"

# Pins face the logic: the side of a macro that holds its signal pins looks
# onto at least min_channel of open core before the next macro or the core edge
set min_channel [expr {2 * $macro_halo + 2.16}]
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}
proc open_width {inst side} {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  if {$side eq "east"} {
    set width [expr {$::core_ux - $ux}]
  } else {
    set width [expr {$lx - $::core_lx}]
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] olx oly oux ouy
    if {$oly >= $uy || $ouy <= $ly} {
      continue
    }
    if {$side eq "east" && $olx >= $ux} {
      set width [expr {min($width, $olx - $ux)}]
    } elseif {$side eq "west" && $oux <= $lx} {
      set width [expr {min($width, $lx - $oux)}]
    }
  }
  return $width
}
proc faces_logic {inst} {
  set side [pin_side $inst]
  set width [open_width $inst $side]
  result [expr {$width >= $::min_channel}] [format "%s (%s) has its pins on the %s side, facing %.1f um of open core" \
    [$inst getName] [$inst getOrient] $side $width]
}

# Keep-outs: no standard cell within a macro's halo
set intruders {}
foreach inst $cells {
  if {![is_placed $inst]} {
    continue
  }
  lassign [box_um [$inst getBBox]] lx ly ux uy
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mlx mly mux muy
    if {$lx < $mux + $macro_halo - 1e-3 && $ux > $mlx - $macro_halo + 1e-3 && $ly < $muy + $macro_halo - 1e-3 && $uy > $mly - $macro_halo + 1e-3} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
if {$placed_stage} {
  result [expr {[llength $intruders] == 0}] "no cell within $macro_halo um of a macro ([llength $intruders] found[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}])"
} else {
  skipped "keep-outs, since the cells are not placed yet"
}

# Pins
proc edge_of {bterm} {
  set box [$bterm getBBox]
  lassign [box_um $box] lx ly ux uy
  if {abs($uy - $::die_uy) < 1e-3} { return north }
  if {abs($ly - $::die_ly) < 1e-3} { return south }
  if {abs($lx - $::die_lx) < 1e-3} { return west }
  if {abs($ux - $::die_ux) < 1e-3} { return east }
  return inside
}
proc pin_position {bterm} {
  lassign [box_um [$bterm getBBox]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $names] {
      lappend found [$::block findBTerm $name]
    }
  }
  return $found
}
proc on_edge {bterms edge what} {
  set wrong {}
  foreach bterm $bterms {
    if {[edge_of $bterm] ne $edge} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {[llength $bterms] > 0 && [llength $wrong] == 0}] \
    "$what: [llength $bterms] pins on the $edge edge[expr {[llength $wrong] ? ", not [lindex $wrong 0] and [expr {[llength $wrong] - 1}] more" : ""}]"
}
proc in_order {bterms axis what} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set previous -1e9
  set ok 1
  foreach bterm $bterms {
    set position [lindex [pin_position $bterm] $index]
    if {$position <= $previous} {
      set ok 0
    }
    set previous $position
  }
  result $ok "$what: in order along $axis"
}
proc within {bterms from to what} {
  set ok [expr {[llength $bterms] > 0}]
  foreach bterm $bterms {
    set x [lindex [pin_position $bterm] 0]
    if {$x < $from - 1e-3 || $x > $to + 1e-3} {
      set ok 0
    }
  }
  result $ok [format "%s: between x = %.1f and %.1f um" $what $from $to]
}
proc trigger_group {prefix} {
  return [ports [list ${prefix}_valid ${prefix}_session* ${prefix}_length* ${prefix}_handle* ${prefix}_timestamp*]]
}

# Limits of the specification and the flow's settings
proc limit_of {key} {
  set file [open $::flow_root/signoff/$::level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $text -> value]} {
    error "check_floorplan: no $key in the limits of $::level"
  }
  return $value
}
set tech [[ord::get_db] getTech]
set top_layer [limit_of top_layer]
set top_supply_layer [limit_of top_supply_layer]
set signal_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
result [expr {$max_routing_layer($level) eq $top_layer}] "the flow routes signals up to $max_routing_layer($level), the limit is $top_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if {($supply && $pin_level > $supply_level) || (!$supply && $pin_level > $signal_level)} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer and no supply pin above $top_supply_layer"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr high_wires
      }
    }
  }
}
result [expr {$high_wires == 0}] "no supply wire above $top_supply_layer"

if {$level eq "mir_part"} {
  # Macro columns: ingress on the west edge, egress on the east, session pair south of the bucket
  foreach side {west east} {
    set previous -1
    foreach pattern [dict get $part_macro_pattern $side] {
      set inst [macro_named $pattern]
      lassign [box_um [$inst getBBox]] lx ly ux uy
      if {$side eq "west"} {
        result [expr {abs($lx - $core_lx) < 0.5}] "[$inst getName] on the west edge of the core"
      } else {
        result [expr {abs($ux - $core_ux) < 0.5}] "[$inst getName] on the east edge of the core"
      }
      faces_logic $inst
      result [expr {$ly > $previous}] "[$inst getName] above the macro before it in its column"
      set previous $ly
    }
  }

  # Pins: triggers south in order, ingress west of egress; the rest north, clk at the centre
  set ingress [trigger_group trig_ig]
  set egress [trigger_group trig_eg]
  on_edge [concat $ingress $egress] south "triggers"
  in_order [concat $ingress $egress] x "triggers, ingress then egress"
  set clock [$block findBTerm clk]
  on_edge [list $clock] north "clk"
  result [expr {abs([lindex [pin_position $clock] 0] - $die_ux / 2) < 0.5}] [format "clk at the centre of the north edge (x = %.2f um)" [lindex [pin_position $clock] 0]]
  on_edge [ports {desc_* cfg_* rst_n part_id* scan_en test_mode scan_in* scan_out*}] north "descriptors, configuration, reset, straps and test"

  # Utilization of the core outside the macros
  set floorplan_report $reports/floorplan.txt
  if {[file exists $floorplan_report]} {
    set file [open $floorplan_report]
    regexp -line {^utilization_free_core ([\d.]+)} [read $file] -> start
    close $file
    result [expr {abs($start - $part_target_util) <= 0.02}] [format "starting utilization %.1f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $part_target_util}]]
  } else {
    result 0 "starting utilization: no report $floorplan_report"
  }
  set cell_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [area $inst]}]
  }
  set free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
  set placed_util [expr {$cell_area / $free}]
  result [expr {$placed_util <= 0.70}] [format "utilization now %.1f%% of the free core, at most 70%%" [expr {100 * $placed_util}]]
} else {
  # Partitions in a row along the south edge, west to east, plain channels
  set parts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap pattern {u_part0 u_part1 u_part2 u_part3} {macro_named $pattern}]]
  result [expr {[lmap inst $parts {$inst getName}] eq {u_part0 u_part1 u_part2 u_part3}}] "partitions u_part0 to u_part3 west to east"
  set previous_ux ""
  foreach inst $parts {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    result [expr {abs($ly - $top_south_margin) < 0.01}] [format "[$inst getName] at %.2f um from the south edge" $ly]
    result [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is not mirrored"
    if {$previous_ux ne ""} {
      result [expr {$lx - $previous_ux <= 12.0 + 1e-6}] [format "channel west of [$inst getName] %.2f um, at most 12" [expr {$lx - $previous_ux}]]
    }
    set previous_ux $ux
  }
  set strip_ly [um [[[lindex $parts 0] getBBox] yMax]]

  # Output macros: output 0 west of the centre and output 1 east, in the strip, pins on a channel
  set centre [expr {$die_ux / 2}]
  foreach side {west east} {
    foreach {pattern orient} [dict get $top_macro_row $side] {
      set inst [macro_named $pattern]
      lassign [box_um [$inst getBBox]] lx ly ux uy
      result [expr {$side eq "west" ? $ux <= $centre : $lx >= $centre}] "[$inst getName] $side of the centre"
      result [expr {$ly >= $strip_ly}] "[$inst getName] in the strip above the partitions"
      faces_logic $inst
    }
  }

  # Encapsulation macros at the ends of the strip, with their pins inward
  foreach {side entries} $top_end_macros {
    foreach {pattern orient} $entries {
      set inst [macro_named $pattern]
      lassign [box_um [$inst getBBox]] lx ly ux uy
      set end_gap [expr {$side eq "west" ? $lx - $core_lx : $core_ux - $ux}]
      result [expr {$end_gap < 0.1}] [format "[$inst getName] at the %s end of the strip (%.2f um from the core edge)" $side $end_gap]
      result [expr {$ly >= $strip_ly}] "[$inst getName] in the strip above the partitions"
      result [expr {[pin_side $inst] ne $side}] "[$inst getName] has its pins toward the centre"
      faces_logic $inst
    }
  }

  # Pins: triggers under their partition in pipeline order, mirrors north above their output, register port west
  foreach inst $parts {
    set index [string index [$inst getName] end]
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set group [concat [trigger_group trig_ig$index] [trigger_group trig_eg$index]]
    on_edge $group south "pipeline $index triggers"
    within $group $lx $ux "pipeline $index triggers under [$inst getName]"
    in_order $group x "pipeline $index triggers"
  }
  foreach {output patterns} $top_mirror_macros {
    set span {}
    foreach pattern $patterns {
      lassign [box_um [[macro_named $pattern] getBBox]] lx ly ux uy
      lappend span $lx $ux
    }
    set group [ports [list mirror${output}_*]]
    on_edge $group north "mirror $output"
    within $group [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span] "mirror $output above its output queue"
  }
  on_edge [ports {csr_* reg_clk reg_rst_n}] west "register port"
  set clock [$block findBTerm clk]
  on_edge [list $clock] north "clk"
  result [expr {[lindex [pin_position $clock] 0] < 10.0}] "clk at the northwest corner"

  # Utilization per region and over the strip, over the area of the rows
  # that remain after the keep-outs
  proc row_area {lx ly ux uy} {
    set area 0.0
    foreach row [$::block getRows] {
      lassign [box_um [$row getBBox]] rlx rly rux ruy
      set width [expr {min($ux, $rux) - max($lx, $rlx)}]
      set height [expr {min($uy, $ruy) - max($ly, $rly)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + $width * $height}]
      }
    }
    return $area
  }
  proc area_inside {lx ly ux uy} {
    set area 0.0
    foreach inst $::cells {
      lassign [box_um [$inst getBBox]] clx cly cux cuy
      set x [expr {($clx + $cux) / 2}]
      set y [expr {($cly + $cuy) / 2}]
      if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        set area [expr {$area + [area $inst]}]
      }
    }
    return $area
  }
  foreach region [$block getRegions] {
    set rows 0.0
    set inside 0.0
    set extent {}
    foreach box [$region getBoundaries] {
      lassign [box_um $box] lx ly ux uy
      set rows [expr {$rows + [row_area $lx $ly $ux $uy]}]
      set inside [expr {$inside + [area_inside $lx $ly $ux $uy]}]
      lappend extent $lx $ly $ux $uy
    }
    set member_area 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set member_area [expr {$member_area + [area $inst]}]
      }
    }
    set member_util [expr {$member_area / $rows}]
    set width [expr {[tcl::mathfunc::max {*}[lmap {a b c d} $extent {set c}]] - [tcl::mathfunc::min {*}[lmap {a b c d} $extent {set a}]]}]
    set height [expr {[tcl::mathfunc::max {*}[lmap {a b c d} $extent {set d}]] - [tcl::mathfunc::min {*}[lmap {a b c d} $extent {set b}]]}]
    result [expr {abs($member_util - $top_region_util) <= 0.03}] \
      [format "region %s (%d boxes within %.1f x %.1f um, %.0f um2 of rows): its members fill %.1f%%, against %.0f%%" [$region getName] \
        [llength [$region getBoundaries]] $width $height $rows [expr {100 * $member_util}] [expr {100 * $top_region_util}]]
    if {$placed_stage} {
      result [expr {$inside / $rows <= 0.70}] [format "region %s holds %.1f%% after placement, at most 70%%" [$region getName] [expr {100 * $inside / $rows}]]
    }
  }
  set top_area 0.0
  foreach inst $cells {
    set top_area [expr {$top_area + [area $inst]}]
  }
  set strip_rows [row_area $die_lx $strip_ly $die_ux $die_uy]
  set strip_util [expr {$top_area / $strip_rows}]
  result [expr {$strip_util < $top_region_util}] [format "the top's %.0f um2 of cells fill %.1f%% of the strip's rows (%.1f x %.1f um), below the regions' %.0f%%" \
    $top_area [expr {100 * $strip_util}] $die_ux [expr {$die_uy - $strip_ly}] [expr {100 * $top_region_util}]]
}

# Scan chains
proc first_stage {inst} {
  foreach pattern $::sync_first_pattern {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
# The flop or input port behind a net, through repair buffers
proc net_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc chain_source {iterm} {
  return [net_source [$iterm getNet]]
}

set chain_list $reports/scan_chains.lst
if {[info exists ::env(CHAIN_LIST)] && $::env(CHAIN_LIST) ne ""} {
  set chain_list [file normalize $::env(CHAIN_LIST)]
}
if {!$placed_stage} {
  skipped "scan chains, which are stitched after global placement"
} elseif {![file exists $chain_list]} {
  result 0 "scan chains: no list $chain_list"
} else {
  set file [open $chain_list]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set seen [dict create]
  set counts [dict create]
  foreach line $lines {
    set names [lassign $line word port clock]
    dict incr counts $clock
    set registers [dict create]
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set previous "scan_in\[$port\]"
    set broken {}
    set foreign {}
    foreach name $names {
      dict incr seen $name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken $name
        continue
      }
      if {[chain_source [$inst findITerm SI]] ne $previous} {
        lappend broken $name
      }
      if {![dict exists $registers $name]} {
        lappend foreign $name
      }
      set previous $name
    }
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    if {[net_source $out_net] ne $previous} {
      lappend broken "scan_out\[$port\]"
    }
    result [expr {[llength $broken] == 0}] "chain $port ([llength $names] flops on $clock) runs from scan_in\[$port\] to scan_out\[$port\][expr {[llength $broken] ? ", broken at [lindex $broken 0]" : ""}]"
    result [expr {[llength $foreign] == 0}] "chain $port holds only $clock registers[expr {[llength $foreign] ? ", not [lindex $foreign 0]" : ""}]"
    result [expr {![first_stage [$block findInst [lindex $names end]]]}] "chain $port does not end on a synchronizer's first stage"
  }
  dict for {clock count} $scan_chains($level) {
    result [expr {[dict exists $counts $clock] && [dict get $counts $clock] == $count}] "$count chains on $clock"
  }
  set scan_flops 0
  set twice 0
  foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $seen [$inst getName]] || [dict get $seen [$inst getName]] != 1} {
        incr twice
      }
    }
  }
  result [expr {$twice == 0}] "each of $scan_flops scan flops in exactly one chain"
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] of $checks checks failed on $level"
  exit 1
}
puts "check_floorplan: PASS, $checks checks on $level"
