# Metal-only trial change from spare cells, with a route of the touched nets only
source [file join [file dirname [info script]] .. flow common.tcl]

set trial_source [expr {[info exists ::env(TRIAL_SOURCE)] ? $::env(TRIAL_SOURCE) : "$build_dir/6_final.odb"}]
set trial_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "$build_dir/trial"}]
set step $::env(TRIAL_STEP)
file mkdir $trial_dir

# New wires stay on M1 to M4, so that the layers above keep their masks
set trial_top_layer M4

proc read_list {path} {
  set in [open $path]
  set names [split [string trim [read $in]] "\n"]
  close $in
  return $names
}

proc write_list {path names} {
  set out [open $path w]
  puts $out [join $names "\n"]
  close $out
}

# Layers of a net's wires and vias
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        set via [expr {$via ne "NULL" ? $via : [$item getVia]}]
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        lappend layers [[$item getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# Old wires of the touched nets, removed; their layers are returned
proc remove_wires {names} {
  set block [ord::get_db_block]
  set layers {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    lappend layers {*}[wire_layers $net]
    odb::dbWire_destroy $wire
  }
  return [lsort -unique $layers]
}

# The DEF holds no dont_touch flags, so the final step sets them again from these lists
proc write_lists {directory touched layers} {
  set block [ord::get_db_block]
  set keep {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend keep [$inst getName]
    }
  }
  set keep_nets {}
  foreach item [$block getNets] {
    if {[$item isDoNotTouch]} {
      lappend keep_nets [$item getName]
    }
  }
  write_list $directory/touched.txt $touched
  write_list $directory/dont_touch.txt $keep
  write_list $directory/dont_touch_nets.txt $keep_nets
  write_list $directory/old_layers.txt $layers
}

# A spare gate is free while every input is on a spare tie net and its output is open
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low_* [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

if {$step eq "change"} {
  set ::clock_tree_built 1
  load_stage $trial_source
  set block [ord::get_db_block]

  # Target net
  # A control net with a few loads: not a clock, scan or tie net, and no port on it.
  set net [$block findNet $::env(TRIAL_NET)]
  if {$net eq "NULL"} {
    error "trial: no net $::env(TRIAL_NET)"
  }
  set driver [driver_of $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  if {[$net isSpecial] || $driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 1 || [llength $loads] > 8} {
    error "trial: [$net getName] needs one driving cell, one to eight loads and no port"
  }
  if {[dict exists [clock_network_nets] [$net getName]]} {
    error "trial: [$net getName] is in the clock network"
  }
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "trial: [$net getName] is a tie net"
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
      error "trial: [$net getName] reaches the scan or clock pin of [[$iterm getInst] getName]"
    }
  }

  # Spare inverters
  # Two free inverters of the island nearest the driver.
  set driver_box [[$driver getInst] getBBox]
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_inv_\d+$} [$inst getName] -> island] && [string match INVx1_* [[$inst getMaster] getName]] && [free_spare $inst]} {
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
      dict lappend islands $island [list $distance $inst]
    }
  }
  set best ""
  dict for {island found} $islands {
    if {[llength $found] >= 2} {
      set found [lsort -integer -index 0 $found]
      if {$best eq "" || [lindex $found 0 0] < [lindex $best 0 0]} {
        set best [lrange $found 0 1]
      }
    }
  }
  if {$best eq ""} {
    error "trial: no island with two free spare inverters"
  }
  lassign [lindex $best 0] distance first
  set second [lindex $best 1 1]
  puts [format "trial: %s and %s, %.1f um from the driver of %s" [$first getName] [$second getName] [expr {$distance / 1000.0}] [$net getName]]

  # Reconnect
  # The first inverter takes the net, the second drives the old loads.
  # Spare gates and their tie nets are dont_touch, which blocks every
  # change of their pins, so they lose it here and take it back after.
  set touched [list [$net getName]]
  set held_nets {}
  foreach inst [list $first $second] {
    $inst setDoNotTouch 0
    set tie [[$inst findITerm A] getNet]
    if {[lsearch -exact $touched [$tie getName]] < 0} {
      lappend touched [$tie getName]
    }
    if {[$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      lappend held_nets $tie
    }
    [$inst findITerm A] disconnect
  }
  set middle [odb::dbNet_create $block [$first getName]_y]
  set output [odb::dbNet_create $block [$second getName]_y]
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $first setDoNotTouch 1
  $second setDoNotTouch 1
  foreach tie $held_nets {
    $tie setDoNotTouch 1
  }
  lappend touched [$middle getName] [$output getName]

  set layers [remove_wires $touched]
  puts "trial: old wires of the touched nets on $layers"
  write_lists $trial_dir $touched $layers
  puts "trial: [llength $touched] touched nets: $touched"
  write_db $trial_dir/1_change.odb
  write_def $trial_dir/1_change.def
}

if {$step eq "patch"} {
  # Logical patch on spare cells
  # eco/spare_map.py gives the gates of each changed flop input by master
  # and pin nets. Each point takes the nearest island that has every gate
  # it needs free. Only the spares used lose dont_touch; their tie nets
  # lose it for the reconnection and take it back after.
  package require json
  set ::clock_tree_built 1
  load_stage $trial_source
  set block [ord::get_db_block]
  set in [open $::env(ECO_PATCH)]
  set patch [json::json2dict [read $in]]
  close $in

  proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
  }
  proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "patch: no instance $name"
    }
    return $inst
  }
  # A spare's pin onto a net, made if it is new; a dont_touch tie net that
  # the pin leaves loses the flag, and the caller sets it again
  proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: [$inst getName] has no pin $pin"
    }
    set touched {}
    set held {}
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend held $old
      }
      lappend touched [$old getName]
      $iterm disconnect
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    $iterm connect $net
    lappend touched [$net getName]
    return [list $touched $held $net]
  }
  proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Start state, to show that no cell is added, removed, moved or resized
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set start_nets [llength [$block getNets]]

  # Free spare gates by island and master
  set free [dict create]
  set island_centres [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
      continue
    }
    dict lappend island_centres $island [location [lindex [$inst getITerms] 0]]
    if {![[$inst getMaster] isSequential] && ![string match TIE* [[$inst getMaster] getName]] && [free_spare $inst]} {
      dict lappend free $island [$inst getName]
    }
  }

  set touched {}
  set used {}
  set held_ties {}
  set report {}

  # Change on named spares
  # ECO_HAND gives gates on named spare cells (flops included) and pins of
  # released cells that move to another net. It goes first, so that the
  # derived points below take other spares. A spare flop is free while its
  # D input is on a spare tie net; its clock, scan input and scan enable
  # stay as they are.
  if {[info exists ::env(ECO_HAND)] && $::env(ECO_HAND) ne ""} {
    set in [open $::env(ECO_HAND)]
    set hand [json::json2dict [read $in]]
    close $in
    set hand_nets {}
    foreach gate [dict get $hand gates] {
      set name [dict get $gate inst]
      set inst [find_inst $name]
      if {![regexp {^spare_(\d+)_} $name -> island]} {
        error "patch: $name is not a spare cell"
      }
      if {[[$inst getMaster] isSequential]} {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || ![string match spare_*_low_* [$data getName]]} {
          error "patch: spare flop $name is not free"
        }
      } elseif {![free_spare $inst]} {
        error "patch: spare $name is not free"
      }
      if {[dict exists $free $island]} {
        dict set free $island [lsearch -all -inline -not -exact [dict get $free $island] $name]
      }
      $inst setDoNotTouch 0
      lappend used [list $name [[$inst getMaster] getName] $island]
      dict for {pin net_name} [dict get $gate pins] {
        lassign [connect_pin $inst $pin $net_name] names held net
        lappend touched {*}$names
        lappend held_ties {*}$held
        lappend hand_nets $net
      }
      lappend report [format "patch: %s (%s) on %s" $name [dict get $gate name] \
        [join [lmap {pin net_name} [dict get $gate pins] {string cat $pin = $net_name}] " "]]
    }
    foreach change [dict get $hand rewire] {
      set inst [find_inst [dict get $change inst]]
      set iterm [$inst findITerm [dict get $change pin]]
      set old [find_net [dict get $change old_net]]
      if {$iterm eq "NULL" || $old eq "NULL" || [$iterm getNet] ne $old} {
        error "patch: [dict get $change inst]/[dict get $change pin] is not on [dict get $change old_net]"
      }
      set net [find_net [dict get $change new_net]]
      if {$net eq "NULL"} {
        error "patch: no net [dict get $change new_net] for [dict get $change inst]/[dict get $change pin]"
      }
      $iterm disconnect
      $iterm connect $net
      lappend touched [$old getName] [$net getName]
      lappend hand_nets $net
      lappend report "patch: [dict get $change inst]/[dict get $change pin] from [dict get $change old_net] to [dict get $change new_net]"
    }

    # Every net that the change made or reached has one driver and a load
    foreach net [lsort -unique $hand_nets] {
      set drivers 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        } else {
          incr loads
        }
      }
      if {$drivers != 1 || $loads < 1} {
        error "patch: [$net getName] has $drivers drivers and $loads loads after the change on named spares"
      }
    }
  }

  foreach point [dict get $patch points] {
    set flop [find_inst [dict get $point flop]]
    set old_net [find_net [dict get $point old_net]]
    set data [$flop findITerm [dict get $point pin]]
    if {[$data getNet] ne $old_net} {
      error "patch: [dict get $point flop]/[dict get $point pin] is not on [dict get $point old_net]"
    }

    # Pins that the gates reach, for the island's distance
    set points [list [location $data]]
    foreach gate [dict get $point gates] {
      dict for {pin name} [dict get $gate pins] {
        set net [find_net $name]
        if {$net ne "NULL" && [driver_of $net] ne ""} {
          lappend points [location [driver_of $net]]
        }
      }
    }

    # Nearest island with every master free
    set best ""
    dict for {island names} $free {
      set pool $names
      set chosen {}
      foreach gate [dict get $point gates] {
        set index -1
        set position 0
        foreach name $pool {
          if {[string match "[dict get $gate master]_*" [[[$block findInst $name] getMaster] getName]]} {
            set index $position
            break
          }
          incr position
        }
        if {$index < 0} {
          set chosen ""
          break
        }
        lappend chosen [lindex $pool $index]
        set pool [lreplace $pool $index $index]
      }
      if {$chosen eq ""} {
        continue
      }
      set centre [lindex [dict get $island_centres $island] 0]
      set distance 0
      foreach xy $points {
        set distance [expr {$distance + abs([lindex $xy 0] - [lindex $centre 0]) + abs([lindex $xy 1] - [lindex $centre 1])}]
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $island $chosen $pool]
      }
    }
    if {$best eq ""} {
      error "patch: no island has the gates of [dict get $point flop]/[dict get $point pin] free"
    }
    lassign $best distance island chosen pool
    dict set free $island $pool

    # Reconnection
    foreach gate [dict get $point gates] name $chosen {
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      lappend used [list $name [[$inst getMaster] getName] $island]
      dict for {pin net_name} [dict get $gate pins] {
        lassign [connect_pin $inst $pin $net_name] names held
        lappend touched {*}$names
        lappend held_ties {*}$held
      }
    }
    $data disconnect
    set new_net [find_net [dict get $point new_net]]
    if {$new_net eq "NULL"} {
      error "patch: no gate drives [dict get $point new_net]"
    }
    $data connect $new_net
    lappend touched [$old_net getName] [$new_net getName]
    lappend report [format "patch: %s/%s on %s, from island %s (%s), %.1f um summed to its pins" \
      [dict get $point flop] [dict get $point pin] [$new_net getName] $island [join $chosen " "] [expr {$distance / 1000.0}]]
  }
  foreach tie [lsort -unique $held_ties] {
    $tie setDoNotTouch 1
  }
  set left {}
  foreach island [lsort -integer [dict keys $island_centres]] {
    lappend left "$island [expr {[dict exists $free $island] ? [llength [dict get $free $island]] : 0}]"
  }
  write_list $trial_dir/spares_free.txt $left
  set touched [lsort -unique $touched]

  # Cells as they were
  set changed 0
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [dict get $start [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  if {$changed || [dict size $start] != [llength [$block getInsts]]} {
    error "patch: $changed cells changed and [expr {[llength [$block getInsts]] - [dict size $start]}] added"
  }

  set layers [remove_wires $touched]
  write_lists $trial_dir $touched $layers
  write_list $trial_dir/spares_used.txt [lmap item $used {join $item " "}]
  foreach line $report {
    puts $line
  }
  puts "patch: [llength $used] spare cells used, [expr {[llength [$block getNets]] - $start_nets}] nets added, [llength $touched] touched nets: $touched"
  puts "patch: old wires of the touched nets on $layers"
  puts "patch: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0"
  write_db $trial_dir/1_change.odb
  write_def $trial_dir/1_change.def
}

if {$step eq "route"} {
  # Scratch session
  # Every net but the ones to route becomes special, its shapes copied as
  # special wires, so that the router takes them as fixed. The session
  # reads the DEF: loaded from the .odb, the held nets keep the guides of
  # the release's route and the router stops on them (DRT-0155, DRT-0218).
  # A later pass starts from the last spliced DEF and routes again only
  # the nets of its markers and the neighbours added for them, so that
  # nets already clean keep their wires
  read_physical_views
  read_def $trial_dir/base.def
  set block [ord::get_db_block]
  set touched [read_list $trial_dir/dirty.txt]
  remove_wires $touched

  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
          set item [$shape cget -shape]
          if {[$item isVia]} {
            lassign [$item getViaXY] x y
            set via [$item getTechVia]
            set via [expr {$via ne "NULL" ? $via : [$item getVia]}]
            odb::dbSBox_create $special $via $x $y NONE
          } else {
            odb::dbSBox_create $special [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax] NONE
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "trial: $held nets held as special wires, [llength $touched] to route"

  # Keep-outs from the checks of earlier passes
  # The router does not check a routed wire's corner against a special
  # wire: on release 1.2's partition the first pass left two
  # LEF58_CORNERSPACING markers (20 nm corner to corner on M2 and M3)
  # between touched nets and held ones, which the router's checker finds
  # once the held nets are ordinary nets again (final step). Each such
  # marker becomes a routing obstruction on its layer here, 20 nm larger on
  # every side, so that the touched net's wire keeps out of it.
  set tech [ord::get_db_tech]
  set keepouts 0
  if {[file exists $trial_dir/keepouts.txt]} {
    set grow [ord::microns_to_dbu 0.02]
    foreach line [read_list $trial_dir/keepouts.txt] {
      if {$line eq ""} {
        continue
      }
      lassign $line layer x1 y1 x2 y2
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
      incr keepouts
    }
  }
  puts "trial: $keepouts keep-outs from earlier passes"

  set_routing_layers -signal $min_routing_layer-$trial_top_layer
  global_route -allow_congestion -verbose
  set start [clock seconds]
  detailed_route -output_drc $trial_dir/2_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "trial: detailed route of the touched nets took [expr {[clock seconds] - $start}] s and left $violations violations"
  write_def $trial_dir/2_route.def
  if {$violations != 0} {
    error "trial: detailed route left $violations violations, see $trial_dir/2_route_drc.rpt"
  }
}

if {$step eq "final"} {
  # Final database from the spliced DEF
  # Only the touched nets' wiring comes from the scratch route. Every other
  # wire is the patched DEF's, written from the start database.
  read_physical_views
  read_def $trial_dir/3_spliced.def
  set block [ord::get_db_block]
  foreach name [read_list $trial_dir/dont_touch.txt] {
    if {$name ne ""} {
      [$block findInst $name] setDoNotTouch 1
    }
  }
  if {[file exists $trial_dir/dont_touch_nets.txt]} {
    foreach name [read_list $trial_dir/dont_touch_nets.txt] {
      if {$name ne ""} {
        [$block findNet $name] setDoNotTouch 1
      }
    }
  }
  # A net left with its driver alone, such as the old D net of a rewired
  # flop, has nothing to route
  foreach name [read_list $trial_dir/routed.txt] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "trial: $name has no wire after the splice"
    }
  }
  write_db $trial_dir/6_trial.odb
  write_def $trial_dir/6_trial.def

  # The router's checker on the touched nets, with every net ordinary again
  # Markers that name a touched net are added to keepouts.txt for the next
  # route pass (route step), and new.txt tells the make rule to route again.
  set touched [read_list $trial_dir/routed.txt]
  set xs {}
  set ys {}
  set new_layers {}
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[$box isVia]} {
          set via [$box getTechVia]
          set via [expr {$via ne "NULL" ? $via : [$box getVia]}]
          foreach cut [$via getBoxes] {
            lappend new_layers [[$cut getTechLayer] getName]
          }
        } else {
          lappend new_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  write_list $trial_dir/new_layers.txt [lsort -unique $new_layers]
  puts "trial: new wires of the touched nets on [lsort -unique $new_layers]"
  set margin [ord::microns_to_dbu 1.0]
  set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $trial_dir/4_check.rpt
  set in [open $trial_dir/4_check.rpt]
  set report [read $in]
  close $in
  # A marker between a routed net and an ordinary signal net of a few pins
  # wired on M1 to M4 only adds that neighbour to the routed nets, so that
  # the next pass routes both and its router sees the pair. Against a clock
  # net, a high-fanout net, a net with wires above M4 or no other net, the
  # marker becomes a keep-out. Keep-outs can block a pin's access, so they
  # are the last resort.
  set clock_nets [clock_network_nets]
  set low_layers {M1 M2 M3 M4 V1 V2 V3}
  set found {}
  set added {}
  set dirty {}
  foreach {-> type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report] {
    set ours 0
    set others {}
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name]} {
        continue
      }
      set name [string map {\\ {}} $name]
      if {[lsearch -exact $touched $name] >= 0} {
        set ours 1
        lappend dirty $name
      } else {
        lappend others $name
      }
    }
    if {!$ours} {
      continue
    }
    set movable [expr {[llength $others] > 0}]
    foreach name $others {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets $name] || [llength [$net getITerms]] > 16} {
        set movable 0
      } else {
        foreach wire_layer [wire_layers $net] {
          if {$wire_layer ni $low_layers} {
            set movable 0
          }
        }
      }
    }
    if {$movable} {
      lappend added {*}$others
      puts "trial: marker $type on $layer at ($x1, $y1) - ($x2, $y2): $sources, neighbour routed again"
    } else {
      lappend found [list $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
      puts "trial: marker $type on $layer at ($x1, $y1) - ($x2, $y2): $sources, keep-out"
    }
  }
  set added [lsort -unique $added]
  set markers [regexp -all {violation type:} $report]
  set parsed [regexp -all {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = \([-\d.]+, [-\d.]+\) - \([-\d.]+, [-\d.]+\) on Layer \S+} $report]
  if {$markers != $parsed} {
    error "trial: read $parsed of $markers markers in $trial_dir/4_check.rpt"
  }
  puts "trial: the router's checker found $markers markers around the touched nets"

  set keepouts {}
  if {[file exists $trial_dir/keepouts.txt]} {
    set keepouts [read_list $trial_dir/keepouts.txt]
  }
  write_list $trial_dir/keepouts.txt [concat $keepouts $found]
  write_list $trial_dir/new.txt [concat $found $added]
  write_list $trial_dir/dirty.txt [lsort -unique [concat $dirty $added]]
  if {[llength $added]} {
    # The added neighbours' wires are still the release's here
    set before {}
    if {[file exists $trial_dir/neighbour_layers.txt]} {
      set before [read_list $trial_dir/neighbour_layers.txt]
    }
    set layers $before
    foreach name $added {
      lappend layers {*}[wire_layers [$block findNet $name]]
    }
    write_list $trial_dir/neighbour_layers.txt [lsort -unique $layers]
    write_list $trial_dir/routed.txt [lsort -unique [concat $touched $added]]
  }
  puts "trial: the router's checker found [expr {[llength $found] + [llength $added]}] markers on the touched nets, [llength $found] keep-outs and [llength $added] neighbours added"
  set physical_cells {}
  foreach master {TAPCELL FILLER FILLERxp5} {
    foreach vt $cell_vts {
      lappend physical_cells ${master}_ASAP7_75t_$vt
    }
  }
  write_verilog -remove_cells $physical_cells $trial_dir/6_trial.v

  # GDS, as the final stage streams it
  set lefs [list $tech_lef]
  foreach vt $cell_vts {
    lappend lefs [dict get $cell_lefs $vt]
  }
  foreach name $used_macros($level) {
    lappend lefs [macro_view $name lef]
  }
  set gds_files {}
  foreach vt $cell_vts {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  if {$level eq "mir_top"} {
    lappend lefs [part_view ss lef]
    lappend gds_files $build_root/mir_part/6_final.gds
  }
  exec klayout -zz \
    -rd design=$level \
    -rd def_file=$trial_dir/6_trial.def \
    -rd lef_files=[join $lefs " "] \
    -rd gds_files=[join $gds_files " "] \
    -rd template=$platform_dir/KLayout/asap7.lyt \
    -rd tech_copy=$trial_dir/klayout_$level.lyt \
    -rd {allow_empty=^fake(ram|regfile).*} \
    -rd out_file=$trial_dir/6_trial.gds \
    -r $flow_root/flow/stream_gds.py >@ stdout 2>@ stderr
  puts "trial: wrote $trial_dir/6_trial.odb, .def, .v and .gds"
}
