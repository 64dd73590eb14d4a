# Top clock tree: a buffer for each SRAM and a branch of its own for the partitions

proc timed {} {
  estimate_parasitics -placement
  report_checks -path_delay max -format end > /dev/null
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock buffers
# Each macro gets a buffer of its own just outside its halo on the pin side,
# sized for the pins' load. It takes the input net of the leaf buffer whose
# own driver is nearest, so that the feed wire stays short. A copy of the
# nearest leaf buffer beside that buffer put the east encapsulation macro at
# the end of a 125 um wire with 260 ps of slew, since no top register stands
# near it.
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $macro_clock_groups {
  set load 0.0
  set xs {}
  set ys {}
  foreach entry $pins {
    lassign $entry pin root
    lassign [pin_centre [$inst findITerm $pin]] x y
    lappend xs $x
    lappend ys $y
    set load [expr {$load + [get_property [lindex [get_lib_pins [[$inst getMaster] getName]/$pin] 0] capacitance]}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set offset [expr {int(($macro_halo + 0.5) * $dbu)}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset - int(1.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  set master [lindex $macro_clock_buffer [expr {$load > 60.0 ? 2 : ($load > 30.0 ? 1 : 0)}]]

  set best ""
  foreach buffer [dict get $leaf_buffers $root] {
    set feed_driver [driver_of [[$buffer findITerm A] getNet]]
    if {$feed_driver eq ""} {
      continue
    }
    lassign [$feed_driver getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $buffer]
    }
  }
  set name clkbuf_macro_[string map {. _} [lindex [split [$inst getName] .] 0]]
  set buffer [new_clock_buffer $master $name $x $y]
  [$buffer findITerm A] connect [[[lindex $best 1] findITerm A] getNet]
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect [[$buffer findITerm Y] getNet]
  }
  puts [format "cts: %s clock pins on %s (%s, %.1f fF), fed by the net of %s" [$inst getName] $name $master $load \
    [[lindex $best 1] getName]]
}

# Leaf balance
# The tree builder balances the registers behind the skid and queue clock
# gates against the free ones only coarsely, and at the top they came out
# up to 75 ps apart. Delay buffers ahead of each early leaf (a buffer or
# gate that drives registers or an SRAM) bring it up towards the late
# ones, the 95th percentile of the registers' arrivals.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}
# A driver that also feeds buffers or gates is no leaf: a delay there
# would move its whole branch.
proc drives_clock_cells {inst} {
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([string match BUF* [$master getName]] || [string match *ICG* [$master getName]])} {
      return 1
    }
  }
  return 0
}
set_propagated_clock [all_clocks]
set leaf_delays 0
for {set pass 1} {$pass <= $leaf_balance_passes} {incr pass} {
  estimate_parasitics -placement
  report_checks -path_delay max -format end > /dev/null
  set leaves [dict create]
  set times {}
  foreach pin [all_registers -clock_pins] {
    set time [clock_pin_arrival $pin clk]
    if {$time eq ""} {
      continue
    }
    lappend times $time
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
    }
  }
  foreach inst [dict keys $macro_clock_groups] {
    set name [[[$inst findITerm [lindex [dict get $macro_clock_groups $inst] 0 0]] getNet] getName]
    set driver [driver_of [$block findNet $name]]
    dict lappend leaves [[$driver getInst] getName] \
      [clock_pin_arrival [get_pins [$inst getName]/[lindex [dict get $macro_clock_groups $inst] 0 0]] clk]
  }
  set target [percentile [lsort -real $times] 0.95]
  set added 0
  dict for {name arrivals} $leaves {
    set late [tcl::mathfunc::max {*}$arrivals]
    set count [expr {min(int(($target - $late) / $leaf_delay_step), $leaf_max_delays)}]
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      error "cts: no instance $name in the database"
    }
    set input [clock_input $inst]
    if {$count <= 0 || $input eq "" || [drives_clock_cells $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      incr leaf_delays
      set delay [new_clock_buffer $leaf_delay_buffer clkbuf_leaf_delay_$leaf_delays \
        [expr {$x - ($index + 1) * int(1.0 * $dbu)}] $y]
      set net [$input getNet]
      $input disconnect
      [$delay findITerm A] connect $net
      $input connect [[$delay findITerm Y] getNet]
      incr added
    }
  }
  puts [format "cts: leaf balance pass %d, target %.1f ps, %d delay buffers added" $pass $target $added]
}

# Partition branch
# The partitions' clock pins came off before the tree, since the tree
# builder hung them on a macro tree rooted at the die's centre and fed back
# from there, so that the west partitions, nearest the corner pin, got their
# clock 16 to 38 ps after the east ones. They get an H of their own (one
# root over the middle of the four pins, one buffer between each pair and
# one at each pin). It is fed from the point of the register tree's path
# that gives the earliest pins. Then either delay buffers ahead of the rest
# of the tree or ahead of the branch's root bring the mean arrival at the
# top's registers and at the partitions' (the pins plus the partition's own
# latency) together, so that both levels' registers see the clock at the
# same mean time and port budgets count from the same reference at either
# level.
set free_root [lindex [dict values $macro_clock_groups] 0 0 1]
set points [lsort -integer -index 0 [lmap iterm $partition_pins {pin_centre $iterm}]]
set y [expr {[lindex $points 0 1] + int($partition_branch_height * $dbu)}]
set west_x [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2}]
set east_x [expr {([lindex $points 2 0] + [lindex $points 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set best ""
foreach buffer [dict get $leaf_buffers $free_root] {
  lassign [[$buffer findITerm Y] getAvgXY] found bx by
  set distance [expr {abs($bx - $centre_x) + abs($by - $y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $buffer]
  }
}
set feeds {}
set net [[[lindex $best 1] findITerm Y] getNet]
while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
  set net [[[$driver getInst] findITerm A] getNet]
  lappend feeds [$net getName]
}

# H over the four pins, above the partitions' top edge
set pins_by_x [lsort -command {apply {{a b} {
  expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}
}}} $partition_pins]
set root [new_clock_buffer $partition_branch_buffer clkbuf_part_root $centre_x $y]
set west [new_clock_buffer $partition_branch_buffer clkbuf_part_west $west_x $y]
set east [new_clock_buffer $partition_branch_buffer clkbuf_part_east $east_x $y]
foreach side [list $west $east] {
  [$side findITerm A] connect [[$root findITerm Y] getNet]
}
set index 0
foreach iterm $pins_by_x {
  lassign [pin_centre $iterm] x
  set driver [new_clock_buffer $partition_branch_buffer clkbuf_part_pin$index $x $y]
  [$driver findITerm A] connect [[[expr {$index < 2 ? $west : $east}] findITerm Y] getNet]
  $iterm connect [[$driver findITerm Y] getNet]
  incr index
}
[$root findITerm A] connect [$block findNet [lindex $feeds 0]]

# Feed point and delay
proc partition_pin_latest {pins} {
  set latest ""
  foreach iterm $pins {
    set time [clock_pin_arrival [get_pins [[$iterm getInst] getName]/clk] clk]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return $latest
}
set_propagated_clock [all_clocks]

# The branch is tried on each net of the path, and the one that gives the
# earliest pins feeds it
set best ""
foreach name $feeds {
  set net [$block findNet $name]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $net
  timed
  set latest [partition_pin_latest $partition_pins]
  if {$best eq "" || $latest < [lindex $best 0]} {
    set best [list $latest $net]
  }
}
lassign $best earliest feed
[$root findITerm A] disconnect
[$root findITerm A] connect $feed
timed
set mean [register_mean]
puts [format "cts: partition branch fed from %s, pins at %.1f ps, top registers at %.1f ps on average" \
  [$feed getName] $earliest $mean]

# Partition registers later than the top's: the rest of the tree waits
# until they are not
set loads {}
foreach iterm [$feed getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $root} {
    lappend loads $iterm
  }
}
set driver [driver_of $feed]
lassign [expr {$driver eq "" ? [list 1 $centre_x $y] : [$driver getAvgXY]}] found x y_feed
set tree_delays 0
while 1 {
  timed
  set gap [expr {[partition_pin_latest $partition_pins] + $partition_register_latency - [register_mean]}]
  if {$gap <= 0} {
    break
  }
  if {$tree_delays == $partition_max_delays} {
    error "cts: the top's registers stay early after $tree_delays delay buffers"
  }
  incr tree_delays
  set delay [insert_delay $partition_delay_buffer clkbuf_tree_delay_$tree_delays \
    [expr {$x + $tree_delays * int(1.0 * $dbu)}] $y_feed $feed $loads]
  set loads [list [$delay findITerm A]]
}
puts "cts: $tree_delays delay buffers ahead of the register tree"

# Then the branch's delay buffers and its root's size close the rest of
# the gap, which is finer than one delay buffer
set options {}
for {set delays 0} {$delays <= 2} {incr delays} {
  if {$delays} {
    insert_delay $partition_delay_buffer clkbuf_part_delay_$delays [expr {$centre_x - $delays * int(2.0 * $dbu)}] \
      [expr {$y + int(1.0 * $dbu)}] [[$root findITerm A] getNet] [list [$root findITerm A]]
  }
  foreach master $partition_root_buffers {
    $root swapMaster [[ord::get_db] findMaster $master]
    timed
    set latest [partition_pin_latest $partition_pins]
    set gap [expr {$latest + $partition_register_latency - [register_mean]}]
    lappend options [list [expr {abs($gap) + ($latest > $partition_clock_budget ? 1000.0 : 0.0)}] $delays $master $latest $gap]
  }
}
lassign [lindex [lsort -real -index 0 $options] 0] score delays master latest gap
for {set index 2} {$index > $delays} {incr index -1} {
  remove_clock_buffer [$block findInst clkbuf_part_delay_$index]
}
$root swapMaster [[ord::get_db] findMaster $master]
timed
set latest [partition_pin_latest $partition_pins]
set mean [register_mean]
puts [format "cts: partition clock pins at %.1f ps (%s root, %d delay buffers), top registers at %.1f ps on average, gap %.1f ps" \
  $latest $master $delays $mean [expr {$latest + $partition_register_latency - $mean}]]
if {$latest > $partition_clock_budget} {
  puts [format "cts: partition clock pins at %.1f ps, over the %.1f ps aimed at" $latest $partition_clock_budget]
}
