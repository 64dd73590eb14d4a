# Steps shared by the OpenROAD stages

source [file join [file dirname [info script]] config.tcl]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $threads

proc read_libraries {corner} {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach name $::used_macros($::level) {
    read_liberty [macro_view $name lib]
  }
  if {$::level eq "mir_top"} {
    read_liberty [part_view [string tolower $corner] lib]
  }
}

# Slow and fast corners in one session, for the repairs after the tree
set timing_corners {SS FF}
proc read_corner_libraries {} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach name $::used_macros($::level) {
      read_liberty -corner $corner [macro_view $name lib]
    }
    if {$::level eq "mir_top"} {
      read_liberty -corner $corner [part_view [string tolower $corner] lib]
    }
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach vt $::cell_vts {
    read_lef [dict get $::cell_lefs $vt]
  }
  foreach name $::used_macros($::level) {
    read_lef [macro_view $name lef]
  }
  if {$::level eq "mir_top"} {
    read_lef [part_view ss lef]
  }
}

# Views of the placed partition, as the top reads them
proc part_view {corner kind} {
  set folder $::build_root/mir_part
  if {$kind eq "lef"} {
    set path $folder/mir_part.lef
  } else {
    set path $folder/mir_part_$corner.lib
  }
  if {![file exists $path]} {
    error "flow: the top needs $path from the partition's abstract step"
  }
  return $path
}

# Spare islands (flow/config.tcl, Spare cells): the gates of a mix, and an
# island's cell area. The floorplan sizes the top's fences with it and the
# spare stage places the islands.
proc island_gates {mix} {
  set gates {}
  foreach {cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend gates [list [string tolower [regsub {x\d+$} $cell ""]]_$index ${cell}_ASAP7_75t_$::primary_vt]
    }
  }
  return $gates
}
proc spare_flop_master {} {
  return SDFHx1_ASAP7_75t_$::primary_vt
}
proc spare_tie_master {} {
  return TIELOx1_ASAP7_75t_$::primary_vt
}
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "flow: no master $name"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc island_area {kind clocks} {
  set mix [dict get [list full $::spare_gates small $::spare_small_gates] $kind]
  set area [expr {[llength $clocks] * $::spare_flops_per_clock * [master_area [spare_flop_master]]}]
  set inputs [expr {[llength $clocks] * $::spare_flops_per_clock}]
  foreach gate [island_gates $mix] {
    set area [expr {$area + [master_area [lindex $gate 1]]}]
    foreach mterm [[[ord::get_db] findMaster [lindex $gate 1]] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
  }
  set ties [expr {int(ceil(double($inputs) / $::spare_tie_fanout))}]
  return [expr {$area + $ties * [master_area [spare_tie_master]]}]
}

proc load_stage {odb {corner SS}} {
  read_db $odb
  if {$corner eq "all"} {
    read_corner_libraries
  } else {
    read_libraries $corner
  }
  read_constraints
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which the top's grid needs
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer($::level)
  set_dont_use [get_lib_cells $::dont_use]
}

# The functional SDC; a warning while it is read (a name that matches nothing) stops the stage
proc read_constraints {{mode func}} {
  set sdc $::flow_root/constraints/${::level}_$mode.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $log]
  if {[llength $warnings]} {
    error "flow: [llength $warnings] warnings while reading $sdc"
  }
}

# check_setup must report nothing: no unclocked register, unconstrained
# endpoint, missing port delay or loop. Two kinds of item may stand: the
# asynchronous resets, which are bounded by set_max_delay instead of a port
# delay, and before the stitch the open scan inputs of the scan flops.
proc require_constrained {{open_pins ""}} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  set out [open $::reports/check_setup.txt w]
  puts $out $log
  close $out
  set problems {}
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {$section eq "unconstrained endpoints" && $open_pins ne "" && [string match $open_pins $item]} {
      continue
    }
    if {$section eq "input ports missing set_input_delay" && $item in $::async_inputs($::level)} {
      continue
    }
    lappend problems "$section: $item"
  }
  if {[llength $problems]} {
    error "flow: check_setup is not clean ([llength $problems] items, first [lindex $problems 0]), see $::reports/check_setup.txt"
  }
}

# Macros must lie inside the core, on the manufacturing grid, and apart
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set placed [block_instances]
  foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "flow: [$inst getName] lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "flow: [$inst getName] lies outside the core"
    }
    foreach other $placed {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "flow: [$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# Every supply pin must be on its net
proc require_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "flow: [llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
  }
}

# Buffers and resized cells that repair left inside a fence join its group,
# so that legalization keeps them there instead of pushing them out
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      foreach box [$region getBoundaries] {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  if {$joined} {
    puts "flow: $joined cells joined a fence"
  }
}

# The global placer spreads a fence's cells over its bounding box, macros
# included. Each member left over a macro moves to the nearest point of
# its fence, from where legalization finds it a site. Given a list of
# instances, only those members are looked at.
proc pull_into_fences {{only {}}} {
  set block [ord::get_db_block]
  set moved 0
  set selected [dict create]
  foreach inst $only {
    dict set selected $inst 1
  }
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[llength $only] && ![dict exists $selected $inst]} {
          continue
        }
        set cell [$inst getBBox]
        set width [expr {[$cell xMax] - [$cell xMin]}]
        set height [expr {[$cell yMax] - [$cell yMin]}]
        set x [expr {[$cell xMin] + $width / 2}]
        set y [expr {[$cell yMin] + $height / 2}]
        set best ""
        foreach box $boxes {
          set nx [expr {min(max($x, [$box xMin] + $width / 2), [$box xMax] - $width / 2)}]
          set ny [expr {min(max($y, [$box yMin] + $height / 2), [$box yMax] - $height / 2)}]
          set distance [expr {abs($nx - $x) + abs($ny - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
          }
        }
        lassign $best distance nx ny
        if {$distance > 0} {
          $inst setLocation [expr {$nx - $width / 2}] [expr {$ny - $height / 2}]
          incr moved
        }
      }
    }
  }
  if {$moved} {
    puts "flow: $moved fence members moved inside their fence"
  }
}

# The kit's hold buffers (HB*xp67) are otherwise left out. Each level
# frees them from the step that config.tcl names: at the top only for hold
# repair, since the electrical repair took them as repeaters on long wires,
# which they drive far too weakly.
proc free_hold_cells {step} {
  if {$step eq $::free_hold_cells($::level) || $step eq "hold"} {
    unset_dont_use $::hold_cells
  }
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  puts "flow: wrote $::build_dir/$name.odb"
}

# Instances whose master is a block (macros and the partition)
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [block_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc report_figures {stage} {
  set out [open $::reports/${stage}_figures.txt w]
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set flops 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
      incr flops
    }
  }
  puts $out "cells $cells"
  puts $out "flops $flops"
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  foreach vt {L R SL} {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "*_ASAP7_75t_$vt" [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr count
      }
    }
    puts $out "cells_$vt $count"
  }
  puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $out
  puts "flow: [join [split [string trim [read [set file [open $::reports/${stage}_figures.txt]]]] \n] {, }]"
  close $file
}

# Setup and hold slack at each loaded corner
proc report_corner_slacks {stage} {
  set out [open $::reports/${stage}_figures.txt a]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach {side key} {max setup min hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $out [format "%s_wns_ps_%s %.1f" $key $name $wns]
      puts $out [format "%s_tns_ps_%s %.1f" $key $name $tns]
      puts [format "flow: %s %s WNS %.1f ps, TNS %.1f ps" $name $key $wns $tns]
    }
  }
  close $out
}

# Clock buffers that the flow adds by hand, and the driver of a net
proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# The first cell above a clock net that is no buffer (a clock gate), or the
# net at the top of the buffers
proc clock_root {net} {
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Legalization of the whole placement
# With fences, the detailed placer places each fence's members one by one
# from their global places, and where one of them finds no site in that
# pass it places the whole fence again, packed from its corners. On
# clean-23's top the output fences, about 50% full in every 4 um band after
# global placement, were then 78 to 83% full in their bottom 12 um and 10
# to 45% in their middle, and 39 of the first route's last 40 violations
# lay in that bottom band. The placement is therefore legalized first with
# the fences taken off, and then with them again, from places that are
# already legal: members that the first pass left reaching out of their
# fence move back in, and other cells that it left reaching into a fence
# move out of it. (Letting those join the fence instead, as join_regions
# does for new cells, made the placer repack output 1's fence again in
# dev24.) On dev24c's top every 4 um band of both output fences was 49 to
# 58% full after placement and 55 to 79% at global route. Without fences,
# as in the partition, it is one legalization. A fence fuller than
# fence_repack_fill stays on in the first pass, since the cells that it
# would shed could not all come back.
set fence_repack_fill 0.70
proc legalize_placement {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  if {![llength $regions]} {
    detailed_placement -max_displacement {1000 200}
    return
  }
  join_regions
  set fences {}
  foreach region $regions {
    set groups [$region getGroups]
    if {[llength $groups] != 1 || [$region getRegionType] ne "EXCLUSIVE"} {
      error "flow: region [$region getName] is not one exclusive fence"
    }
    set group [lindex $groups 0]
    # A fence with little room stays on
    set fence_area 0.0
    foreach box [$region getBoundaries] {
      set fence_area [expr {$fence_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    set member_area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$member_area > $::fence_repack_fill * $fence_area} {
      continue
    }
    lappend fences [list [$region getName] [$group getName] \
      [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  detailed_placement -max_displacement {1000 200}
  foreach fence $fences {
    lassign $fence region_name group_name boxes members
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  # Members that the first pass left reaching out of their fence move back
  # in, and other cells that it left reaching into a fence move out of it;
  # then the fences' rules are applied from places that are nearly legal.
  pull_into_fences
  push_out_of_fences $fences
  detailed_placement -max_displacement {1000 200}
}

# Cells that belong to no fence and reach into one move just outside it,
# to the nearest side
proc push_out_of_fences {fences} {
  set block [ord::get_db_block]
  set pushed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set cell [$inst getBBox]
    foreach fence $fences {
      foreach box [lindex $fence 2] {
        lassign $box lx ly ux uy
        if {[$cell xMin] < $ux && [$cell xMax] > $lx && [$cell yMin] < $uy && [$cell yMax] > $ly} {
          set moves [list \
            [list [expr {[$cell xMax] - $lx}] [expr {$lx - ([$cell xMax] - [$cell xMin])}] [$cell yMin]] \
            [list [expr {$ux - [$cell xMin]}] $ux [$cell yMin]] \
            [list [expr {[$cell yMax] - $ly}] [$cell xMin] [expr {$ly - ([$cell yMax] - [$cell yMin])}]] \
            [list [expr {$uy - [$cell yMin]}] [$cell xMin] $uy]]
          lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
          $inst setLocation $x $y
          set cell [$inst getBBox]
          incr pushed
        }
      }
    }
  }
  if {$pushed} {
    puts "flow: $pushed cells moved out of fences they do not belong to"
  }
}

# Legalization after an ECO: cells that kept their master are locked, so
# only new and resized cells move. Returns the new and resized cells.
proc legalize_changed {masters_before} {
  set block [ord::get_db_block]
  set changed_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed_insts $inst
    }
  }
  join_regions
  # A new cell joins a fence when its centre lies inside it, and may still
  # reach over the fence's edge. On clean-14's top a repair buffer 0.085 um
  # over output 1's edge made legalization fail (DPL-0017) on an unchanged,
  # locked flop of that fence; moved inside, it found a site 3.7 um away
  # with every unchanged cell locked.
  pull_into_fences $changed_insts

  # A cell that finds no site (DPL-0017): a resized one takes its old master
  # back; for any other, as on clean-14's top, where an unchanged queue flop
  # in output 1's fence was named, the locks come off, and every cell that
  # then moves counts as changed, so that its nets are routed again.
  set released 0
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement {200 20}} message]
    set placement_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {DPL-0017\] cannot place instance (\S+?)\.?\s*$} [string trim $placement_log] -> name]} {
      error "flow: detailed placement failed: $message"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "flow: detailed placement failed on $name, which is not in the database"
    }
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      puts "flow: $name finds no site as [[$inst getMaster] getName] and takes [dict get $masters_before $name] back"
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters_before $name]]
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      set index [lsearch -exact $changed_insts $inst]
      set changed_insts [lreplace $changed_insts $index $index]
    } elseif {!$released} {
      puts "flow: $name finds no site; legalizing with no cell locked"
      set released 1
      set locations [dict create]
      foreach cell $locked {
        dict set locations [$cell getName] [$cell getLocation]
        $cell setPlacementStatus PLACED
      }
    } else {
      error "flow: detailed placement failed on $name with no cell locked"
    }
  }
  if {$failed} {
    error "flow: detailed placement failed: $message"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$released} {
    set moved 0
    dict for {name location} $locations {
      set inst [$block findInst $name]
      if {[$inst getLocation] ne $location && [lsearch -exact $changed_insts $inst] < 0} {
        lappend changed_insts $inst
        incr moved
      }
    }
    puts "flow: $moved unchanged cells moved in legalization"
  }
  return $changed_insts
}

# Detailed route of an ECO on a routed database; returns the violations
# left, or -1 where the router stopped. The router can stop on a pin of a
# net that the ECO did not touch (DRT-1231, no access point; seen on scan
# enable pins with every other wire kept): that net's wire is taken out as
# well and the route started again. Where violations are left after the
# last iteration, the signal nets that the report names lose their wires
# and are routed again, twice at most; clock nets keep theirs, since a
# rerouted clock wire moves the balanced arrivals. On clean-14's top the
# ECO's route reached one violation by its 33rd reported iteration and was
# still there at its 50th.
proc detailed_route_eco {report tag {free_clocks 0}} {
  set block [ord::get_db_block]
  set clock_nets [clock_network_nets]
  set stops 0
  set rounds 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      incr stops
      if {$stops > 4 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name pin_name]} {
        puts "$tag: detailed route stopped: $message"
        return -1
      }
      set inst [$block findInst [string map {\\ ""} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        error "$tag: no net found for $inst_name/$pin_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
      puts "$tag: $inst_name/$pin_name has no access point; net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set violations [detailed_route_num_drvs]
    if {$violations == 0 || $rounds >= 2} {
      return $violations
    }
    incr rounds
    # Net names as the report writes them, brackets escaped
    set in [open $report]
    set names [regexp -all -inline {net:\S+} [read $in]]
    close $in
    set rerouted {}
    foreach entry [lsort -unique $names] {
      set name [string range $entry 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || (!$free_clocks && [dict exists $clock_nets [$net getName]])} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
    puts "$tag: $violations violations left; round $rounds routes [llength $rerouted] signal nets of them again: [lrange $rerouted 0 9]"
    if {![llength $rerouted]} {
      return $violations
    }
  }
}

# Fillers after routing, and the supply connections
proc fill_routed {} {
  set fillers {}
  foreach vt $::cell_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  require_supplies
}

# Figures of a routed stage with the router's violation count
proc report_route_figures {stage violations} {
  report_figures $stage
  set out [open $::reports/${stage}_figures.txt a]
  puts $out "router_violations $violations"
  close $out
}

# Nets of the clock network: every net from a register, macro or clock
# gate clock pin back through buffers, inverters and clock gates
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set todo {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : ([regexp {^(BUF|INV)} $master] ? "A" : "")}]
    if {$input ne "" && [$inst findITerm $input] ne "NULL" && [[$inst findITerm $input] getNet] ne "NULL"} {
      lappend todo [[$inst findITerm $input] getNet]
    }
  }
  return $nets
}

# A buffer ahead of the loads given, on their net
proc insert_delay {master name x y net loads} {
  set delay [new_clock_buffer $master $name $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$delay findITerm Y] getNet]
  }
  [$delay findITerm A] connect $net
  return $delay
}

# A buffer out, its loads back on its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
