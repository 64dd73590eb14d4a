# Clock tree, timing repair at both corners and legalization
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage $build_dir/3_place.odb all
require_constrained
set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on, the tree builder puts the SRAMs (and at the top the partitions)
# on one macro tree, balanced apart from the registers that talk to them.
# They come back after the tree.
set macro_clock_pins {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ni $used_macros($level)} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# At the top the partitions' clock pins come off too, and get a branch of
# their own after the tree
set partition_pins {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend partition_pins [$inst findITerm clk]
    [$inst findITerm clk] disconnect
  }
}
if {$level eq "mir_top" && [llength $partition_pins] != 4} {
  error "cts: [llength $partition_pins] partition clock pins at the top, expected 4"
}

# Registers on the ungated clock, where the SRAM clock pins may join
set free_registers {}
foreach net_name [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 2}]] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {^S?DFF|^SDF} [$master getName]]} {
      lappend free_registers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $macro_clock_pins] && ![llength $free_registers]} {
  error "cts: no ungated register beside the SRAMs"
}

# Clock wires
# The platform estimates clock wires at 51 ohm/um, far above the upper
# layers that the tree is routed on.
set_routing_layers -clock $clock_routing_layers($level)
set_wire_rc -clock -layer $clock_wire_layer($level)

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
estimate_parasitics -placement

# Stray registers
# Sink clustering can hang a register on a leaf buffer far across the die
# (one of the top's was 124 um away, with 96 ps of clock slew). Each
# register more than 50 um from its leaf buffer moves to the nearest leaf
# buffer under the same clock gate or root.
set stray_distance 50.0
proc distance_um {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      dict lappend leaf_buffers [clock_root $net] $inst
      break
    }
  }
}
set strays 0
dict for {root buffers} $leaf_buffers {
  foreach buffer $buffers {
    set driver [$buffer findITerm Y]
    foreach iterm [[$driver getNet] getITerms] {
      if {![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]] || [distance_um $iterm $driver] <= $stray_distance} {
        continue
      }
      set best ""
      foreach other $buffers {
        set output [$other findITerm Y]
        set distance [distance_um $iterm $output]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$output getNet]]
        }
      }
      if {[lindex $best 0] < [distance_um $iterm $driver]} {
        $iterm disconnect
        $iterm connect [lindex $best 1]
        incr strays
      }
    }
  }
}
puts "cts: $strays stray registers moved to a nearer leaf buffer"
estimate_parasitics -placement

# SRAM clock pins back on the register tree
set macro_clock_groups [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst pin old_net
  set pin_box [[$inst findITerm $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach register $free_registers {
    lassign $register register_name register_pin
    set register_iterm [[$block findInst $register_name] findITerm $register_pin]
    lassign [$register_iterm getAvgXY] found rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$register_iterm getNet]]
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf net for [$inst getName]/$pin"
  }
  set leaf_net [lindex $best 1]
  if {$level eq "mir_part"} {
    [$inst findITerm $pin] connect $leaf_net
    continue
  }

  # At the top a shared leaf buffer with a macro's pins on it broke the
  # clock slew limit at the typical corner, so each macro gets a buffer of
  # its own there.
  dict lappend macro_clock_groups $inst [list $pin [clock_root $leaf_net]]
}
if {$level eq "mir_top"} {
  source [file join [file dirname [info script]] cts_top.tcl]
}
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1 > $reports/4_cts_latency_before_repair.txt
set_propagated_clock [all_clocks]
report_clock_sinks $reports/4_cts_clock_before_repair.txt $clock_slew_limit_tt

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
# The hold margin covers the few picoseconds by which hold inside the
# partition reads worse in flat timing than on its own.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_$primary_vt]
free_hold_cells repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 200
free_hold_cells hold
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells

legalize_placement
check_placement -verbose
global_connect
require_supplies

estimate_parasitics -placement
report_figures 4_cts
report_corner_slacks 4_cts
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/4_cts_skew.txt
report_clock_latency -clocks clk -digits 1 > $reports/4_cts_latency.txt
report_clock_sinks $reports/4_cts_clock.txt $clock_slew_limit_tt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
write_stage 4_cts
