# Clock tree, timing repair at both corners and legalization
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_place.odb all
require_constrained
set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on, the tree builder puts the SRAMs (and at the top the partitions)
# on one macro tree, balanced apart from the registers that talk to them.
# They come back after the tree, on the leaf net of their nearest register.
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

# SRAM clock pins back on the register tree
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
  [$inst findITerm $pin] connect [lindex $best 1]
}
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1 > $reports/4_cts_latency_before_repair.txt

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
# The hold margin covers the few picoseconds by which hold inside the
# partition reads worse in flat timing than on its own. The kit's hold
# buffers (HB*xp67) are freed for this step only.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_$primary_vt]
unset_dont_use $hold_cells
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells

join_regions
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect
require_supplies

estimate_parasitics -placement
report_figures 4_cts
report_corner_slacks 4_cts
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/4_cts_skew.txt
report_clock_latency -clocks clk -digits 1 > $reports/4_cts_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
write_stage 4_cts
