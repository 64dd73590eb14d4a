# Top: the partition clock branch balanced again on the first route's parasitics
#
# Sourced by eco.tcl at the top, with the extracted parasitics read. The
# clock tree stage balances the branch on placement parasitics, and on the
# routed top of commit fda1de6 (run clean-3) the pins came out 40 to 60 ps
# later than estimated and 21.6 ps apart: the router took the branch's
# long nets 35 um above the partitions' busy top edge to find free M6
# tracks, so they were 1.6 to 2 times their Steiner length. Here, on the
# extracted parasitics of the slow corner:
#  1. the branch's root and side buffers and the pin buffers take the size
#     that gives the earliest latest pin;
#  2. each pin buffer is resized (one delay buffer ahead of it where sizing
#     alone cannot reach) until every pin is within a few picoseconds of
#     the latest;
#  3. delay buffers ahead of the top's register tree come out (or go in)
#     until the mean arrival at the partitions' registers (the pins plus
#     their own latency) and at the top's registers differ by less than
#     half a delay buffer;
#  4. a register on a port path far from those registers' mean clock
#     arrival moves to a nearby leaf net nearer the mean.
# The full reroute that follows follows the same guides, and final
# extraction and flat timing give the figures that count.
source [file join [file dirname [info script]] clock_report.tcl]

set eco_clock_report $reports/5_3_eco_clock.txt
set eco_clock_log {}
proc eco_clock_note {line} {
  global eco_clock_log
  puts "eco: $line"
  lappend eco_clock_log $line
}

proc eco_updated {} {
  report_checks -path_delay max -format end > /dev/null
}

proc eco_partition_pins {} {
  set pins {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $::part_master} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  if {[llength $pins] != 4} {
    error "eco: [llength $pins] partition clock pins, expected 4"
  }
  return $pins
}

# Arrival at each partition clock pin, by instance name
proc eco_pin_arrivals {} {
  eco_updated
  set arrivals [dict create]
  foreach pin [eco_partition_pins] {
    set time [clock_pin_arrival $pin clk]
    if {$time eq ""} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $time
  }
  return $arrivals
}

proc eco_latest {arrivals} {
  return [tcl::mathfunc::max {*}[dict values $arrivals]]
}
proc eco_spread {arrivals} {
  return [expr {[eco_latest $arrivals] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

proc eco_format {arrivals} {
  set text {}
  dict for {name time} $arrivals {
    lappend text [format "%s %.1f" $name $time]
  }
  return [join $text ", "]
}

proc eco_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# The branch buffer that drives each partition's clock pin
proc eco_pin_buffer {part} {
  set net [[[eco_find $part] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: no driver on the clock pin of $part"
}

set branch_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set branch_drivers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set eco_pin_tolerance 2.0

set arrivals [eco_pin_arrivals]
eco_clock_note [format "partition clock pins on the first route: %s (latest %.1f, %.1f ps apart)" \
  [eco_format $arrivals] [eco_latest $arrivals] [eco_spread $arrivals]]
eco_clock_note [format "top registers at %.1f ps on average" [register_mean]]

# 1. Sizes for the earliest latest pin
set parts [lsort [dict keys $arrivals]]
set pin_buffers [lmap part $parts {eco_pin_buffer $part}]
set shared {}
# The buffer that feeds the branch's root (at the top the clock port's
# buffer, which also feeds the register tree) comes first
set feed_driver [driver_of [[[eco_find clkbuf_part_root] findITerm A] getNet]]
if {$feed_driver ne "" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
  lappend shared [$feed_driver getInst]
}
foreach name {clkbuf_part_root clkbuf_part_west clkbuf_part_east} {
  lappend shared [eco_find $name]
}
foreach round {1 2} {
  foreach inst [concat $shared $pin_buffers] {
    set best ""
    foreach master $branch_drivers {
      eco_swap $inst $master
      set latest [eco_latest [eco_pin_arrivals]]
      if {$best eq "" || $latest < [lindex $best 0] - 0.2} {
        set best [list $latest $master]
      }
    }
    eco_swap $inst [lindex $best 1]
  }
}
set arrivals [eco_pin_arrivals]
eco_clock_note [format "after sizing for speed: %s (latest %.1f, %.1f ps apart); %s" \
  [eco_format $arrivals] [eco_latest $arrivals] [eco_spread $arrivals] \
  [join [lmap inst $shared {format "%s %s" [$inst getName] [[$inst getMaster] getName]}] ", "]]

# 2. Early pins come up to the latest
set block [ord::get_db_block]
set pin_delays 0
foreach round {1 2 3} {
  set arrivals [eco_pin_arrivals]
  set target [eco_latest $arrivals]
  foreach part $parts buffer $pin_buffers {
    set time [dict get [eco_pin_arrivals] $part]
    if {$target - $time <= $eco_pin_tolerance} {
      continue
    }
    set best ""
    foreach master $branch_sizes {
      eco_swap $buffer $master
      set time [dict get [eco_pin_arrivals] $part]
      set miss [expr {abs($target - $time)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $master $time]
      }
    }
    eco_swap $buffer [lindex $best 1]
    # Out of the sizes' reach: one delay buffer ahead of the pin buffer,
    # beside it, then the sizes again in the next round
    if {[lindex $best 2] < $target - 8.0 && ![string match clkbuf_part_pin_delay* [[[driver_of [[$buffer findITerm A] getNet]] getInst] getName]]} {
      incr pin_delays
      lassign [$buffer getLocation] x y
      set input [$buffer findITerm A]
      set delay [insert_delay $partition_delay_buffer clkbuf_part_pin_delay_$pin_delays \
        [expr {$x - int(1.5 * [$block getDbUnitsPerMicron])}] $y [$input getNet] [list $input]]
      eco_clock_note "delay buffer [$delay getName] ahead of [$buffer getName]"
    }
  }
}
set arrivals [eco_pin_arrivals]
eco_clock_note [format "after balancing: %s (latest %.1f, %.1f ps apart); pin buffers %s" \
  [eco_format $arrivals] [eco_latest $arrivals] [eco_spread $arrivals] \
  [join [lmap inst $pin_buffers {[$inst getMaster] getName}] ", "]]

# 3. The two levels' register means together
proc eco_gap {} {
  set arrivals [eco_pin_arrivals]
  set pins_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / 4.0}]
  return [expr {$pins_mean + $::partition_register_latency - [register_mean]}]
}
# Chain of delay buffers ahead of the top's register tree, from the clock
# tree stage: clkbuf_tree_delay_1 drives the tree, the highest number takes
# the feed. Those between two others sit on nets of about 1 um and can
# leave without a new wire of any length.
proc eco_tree_delays {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_tree_delay_(\d+)$} [$inst getName] -> index]} {
      lappend names [list $index [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}
set gap [eco_gap]
eco_clock_note [format "partition registers minus top registers, on average: %.1f ps" $gap]
set removed 0
while {$gap < -$leaf_delay_step / 2.0} {
  set chain [eco_tree_delays]
  if {[llength $chain] < 3} {
    break
  }
  set name [lindex $chain 1]
  remove_clock_buffer [eco_find $name]
  incr removed
  set gap [eco_gap]
  eco_clock_note [format "%s out of the top's tree: %.1f ps" $name $gap]
}
set added 0
while {$gap > $leaf_delay_step / 2.0 && $added < 4} {
  set chain [eco_tree_delays]
  if {![llength $chain]} {
    break
  }
  set first [eco_find [lindex $chain 0]]
  set output [[$first findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$first getLocation] x y
  incr added
  set delay [insert_delay $partition_delay_buffer clkbuf_tree_delay_eco_$added \
    [expr {$x - $added * int(1.0 * [$block getDbUnitsPerMicron])}] $y $output $loads]
  set gap [eco_gap]
  eco_clock_note [format "[$delay getName] ahead of the top's tree: %.1f ps" $gap]
}

# 3b. The partitions later, within their pins' budget
# With no delay buffer left ahead of the top's register tree, the top's
# registers stay later than the partitions': the tree stage of clean-24
# put none there, and on its first route the top's registers came 33 ps
# after the partitions'. The branch's root takes the size that brings the
# latest pin nearest the mean gap without passing the pins' budget or a
# slew of eco_pin_slew at the pins (a size swap adds no wire, so the
# parasitics read still hold).
set eco_pin_slew 45.0
proc eco_pin_slew {} {
  set worst 0.0
  foreach pin [eco_partition_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
if {$gap < -$leaf_delay_step / 2.0} {
  set root [eco_find clkbuf_part_root]
  set original [[$root getMaster] getName]
  set target [expr {min($partition_clock_budget, [eco_latest [eco_pin_arrivals]] - $gap)}]
  set best ""
  foreach master $branch_sizes {
    eco_swap $root $master
    set latest [eco_latest [eco_pin_arrivals]]
    set slew [eco_pin_slew]
    if {$latest <= $partition_clock_budget && $slew <= $eco_pin_slew
        && ($best eq "" || abs($latest - $target) < abs([lindex $best 0] - $target))} {
      set best [list $latest $master $slew]
    }
  }
  if {$best eq ""} {
    eco_swap $root $original
  } else {
    eco_swap $root [lindex $best 1]
    set gap [eco_gap]
    eco_clock_note [format "branch root %s: latest pin %.1f ps (aimed at %.1f), pin slew %.1f ps, gap %.1f ps" \
      [lindex $best 1] [lindex $best 0] $target [lindex $best 2] $gap]
  }
}

# 3c. The top's tree balanced again on the route
# The tree stage balanced the top's leaves on placement parasitics, with
# delay buffers ahead of the early ones (clkbuf_leaf_delay_*), and the tree
# builder put its own (delaybuf_*) ahead of the clock gates' branches. On
# clean-24's first route the gated skid branches behind some of them came
# 40 to 85 ps after the partitions' registers (flat timing of clean-24's
# final top read 117.2 ps of skew across both levels, against 100, and a
# hold miss of 0.4 ps at an input port whose budget counts from the mean
# over both levels). Against the partitions' register mean, a delay buffer
# comes out when the registers behind it come later than that by more than
# half its delay and none of them comes earlier than a delay step before it
# once the buffer is out. A leaf (a buffer that drives registers or an
# SRAM's clock pins, and no clock cell) whose registers all come more than
# a delay step before the mean gains one.
proc eco_cone_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match *ICG* $master]} {
        set output [[$load findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {$master ne $::part_master} {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
proc eco_span {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc eco_drives_clock_cells {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([string match BUF* [$master getName]] || [string match *ICG* [$master getName]])} {
      return 1
    }
  }
  return 0
}
# A delay buffer of the tree whose output net is short, so that its loads
# join its input net with next to no new wire and the parasitics read
# still hold. In a trial on clean-24's route, a buffer taken out of a long
# net read 94 ps early, since the wire that its loads then joined had no
# parasitics yet.
proc eco_net_extent {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
proc eco_removable {inst} {
  if {![regexp {^(delaybuf_\d+_|clkbuf_leaf_delay_)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  return [expr {$output ne "NULL" && $input ne "NULL" && [$output getSigType] eq "CLOCK" && [eco_net_extent $output] <= $::eco_short_net}]
}
set eco_short_net 5.0
proc eco_clock_reference {} {
  return [expr {[eco_gap] + [register_mean]}]
}
set delays_out 0
set delays_in 0
foreach pass {1 2 3 4} {
  eco_updated
  set reference [eco_clock_reference]
  # Delay buffers, those with the largest cones first
  set candidates {}
  foreach inst [$block getInsts] {
    if {[eco_removable $inst]} {
      set pins [eco_cone_pins $inst]
      if {[llength $pins]} {
        lappend candidates [list [llength $pins] $inst $pins]
      }
    }
  }
  set touched [dict create]
  set changed 0
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate count inst pins
    set names [lmap pin $pins {get_full_name $pin}]
    if {[llength [lmap name $names {if {[dict exists $touched $name]} {set name} else continue}]]} {
      continue
    }
    set span [eco_span $pins]
    if {![llength $span]} {
      continue
    }
    lassign $span early late
    set step_ps [expr {[clock_pin_arrival [get_pins [$inst getName]/Y] clk] - [clock_pin_arrival [get_pins [$inst getName]/A] clk]}]
    if {$late - $reference > $step_ps / 2.0 && $early - $step_ps >= $reference - $leaf_delay_step} {
      eco_clock_note [format "%s out (%.1f ps; %d clock pins from %.1f to %.1f ps, the partitions' registers at %.1f)" \
        [$inst getName] $step_ps $count $early $late $reference]
      remove_clock_buffer $inst
      foreach name $names {
        dict set touched $name 1
      }
      incr delays_out
      incr changed
    }
  }
  # Early leaves
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [eco_drives_clock_cells $inst]} {
      continue
    }
    set pins [eco_cone_pins $inst]
    if {![llength $pins] || [llength [lmap pin $pins {if {[dict exists $touched [get_full_name $pin]]} {set pin} else continue}]]} {
      continue
    }
    set span [eco_span $pins]
    if {![llength $span]} {
      continue
    }
    lassign $span early late
    if {$reference - $late > $leaf_delay_step} {
      lassign [$inst getLocation] x y
      incr delays_in
      set input [$inst findITerm A]
      set delay [insert_delay $leaf_delay_buffer clkbuf_leaf_delay_eco_$delays_in \
        [expr {$x - int(1.0 * [$block getDbUnitsPerMicron])}] $y [$input getNet] [list $input]]
      eco_clock_note [format "%s ahead of %s (%d clock pins from %.1f to %.1f ps, the partitions' registers at %.1f)" \
        [$delay getName] [$inst getName] [llength $pins] $early $late $reference]
      incr changed
    }
  }
  # Early registers on a net that also feeds clock cells (a spare flop on
  # the repeater of an SRAM's clock, 20 ps before the partitions'
  # registers on clean-24's route) get a delay buffer of their own
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::part_master || [dict exists $touched [get_full_name $pin]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![string match BUF* [[$driver_inst getMaster] getName]] || ![eco_drives_clock_cells $driver_inst]} {
      continue
    }
    set time [clock_pin_arrival $pin clk]
    if {$time eq "" || $reference - $time <= $leaf_delay_step} {
      continue
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    incr delays_in
    set delay [insert_delay $leaf_delay_buffer clkbuf_leaf_delay_eco_$delays_in \
      [expr {$x - int(1.0 * [$block getDbUnitsPerMicron])}] $y [$iterm getNet] [list $iterm]]
    eco_clock_note [format "%s ahead of %s (%.1f ps, the partitions' registers at %.1f)" \
      [$delay getName] [get_full_name $pin] $time $reference]
    incr changed
  }
  if {!$changed} {
    break
  }
}
eco_updated
set top_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::part_master} {
    lappend top_pins $pin
  }
}
set span [eco_span $top_pins]
eco_clock_note [format "tree on the route: %d delay buffers out, %d in; the top's clock pins from %.1f to %.1f ps, the partitions' registers at %.1f ps" \
  $delays_out $delays_in {*}$span [eco_clock_reference]]

# 4. Registers on port paths
# Sign-off holds every register on a port path within 5% of the period
# (45.5 ps) of their mean clock arrival. On clean-4's routed top one of
# them (east_bus1[60]) came 57 ps late, behind a leaf buffer at the end of
# a long wire. A port register more than 36 ps from the mean moves to the
# nearest leaf net under the same clock root, within 40 um, whose
# registers are within 15 ps of the mean.
proc eco_port_registers {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni {clk reg_clk} && $name ni $::async_inputs($::level) && ![regexp {^(scan_|test_mode)} $name]} {
      lappend ports $port
    }
  }
  set pins [dict create]
  foreach end [find_timing_paths -from [get_ports [lmap port $ports {get_full_name $port}]] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set pins [get_full_name [get_property $end endpoint]] 1
  }
  foreach end [find_timing_paths -to [get_ports [lmap port $ports {get_full_name $port}]] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set pins [get_full_name [get_property $end startpoint]] 1
  }
  set registers [dict create]
  foreach name [dict keys $pins] {
    set cell [get_cells -of_objects [get_pins $name]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || [get_property $cell ref_name] eq $::part_master} {
      continue
    }
    set time [clock_pin_arrival $clock_pin clk]
    if {$time ne ""} {
      dict set registers [sta::sta_to_db_inst $cell] $time
    }
  }
  return $registers
}
proc eco_port_spread {registers} {
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
  return [list $mean $worst]
}
eco_updated
set port_registers [eco_port_registers]
lassign [eco_port_spread $port_registers] port_mean port_worst
eco_clock_note [format "%d registers on port paths of clk, mean %.1f ps, farthest %.1f ps from it" \
  [dict size $port_registers] $port_mean $port_worst]
# Leaf nets: mean arrival of their registers, clock root, driver place
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set time [clock_pin_arrival $pin clk]
  if {$time eq ""} {
    continue
  }
  dict lappend leaf_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] $time
}
set dbu [$block getDbUnitsPerMicron]
set moved 0
dict for {inst time} $port_registers {
  if {abs($time - $port_mean) <= 36.0} {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm CLK]
  set own [$iterm getNet]
  set root [clock_root $own]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {net times} $leaf_nets {
    if {$net eq $own} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set driver [driver_of $net]
    if {abs($mean - $port_mean) > 15.0 || $driver eq "" || [clock_root $net] ne $root
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance <= 40.0 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net $mean]
    }
  }
  if {$best eq ""} {
    eco_clock_note [format "%s at %.1f ps: no leaf net near it within 15 ps of the mean" $name $time]
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
  incr moved
  eco_clock_note [format "%s at %.1f ps moves to %s (%.1f ps, %.1f um away)" $name $time \
    [[lindex $best 1] getName] [lindex $best 2] [lindex $best 0]]
}
if {$moved} {
  eco_updated
  lassign [eco_port_spread [eco_port_registers]] port_mean port_worst
  eco_clock_note [format "registers on port paths of clk: mean %.1f ps, farthest %.1f ps from it" $port_mean $port_worst]
}

set arrivals [eco_pin_arrivals]
eco_clock_note [format "partition clock pins: %s (latest %.1f, %.1f ps apart); top registers at %.1f ps on average; gap %.1f ps" \
  [eco_format $arrivals] [eco_latest $arrivals] [eco_spread $arrivals] [register_mean] [eco_gap]]
set out [open $eco_clock_report w]
puts $out "# Partition clock branch on the first route's parasitics, slow corner (flow/eco_clock.tcl)"
puts $out [join $eco_clock_log "\n"]
close $out
