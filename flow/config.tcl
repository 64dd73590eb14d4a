# Flow settings for both levels, by stage

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
if {$level ni {mir_part mir_top}} {
  error "config: LEVEL must be mir_part or mir_top, not $level"
}
# BUILD_ROOT moves a trial run's outputs away from build/
set build_root $flow_root/build
if {[info exists ::env(BUILD_ROOT)] && $::env(BUILD_ROOT) ne ""} {
  set build_root [file normalize $::env(BUILD_ROOT)]
}
set build_dir $build_root/$level
source $build_root/platform/platform.tcl

# Design
set used_macros(mir_part) {fakeram_256x64 fakeregfile_128x64}
set used_macros(mir_top) {fakeram7_256x32 fakeregfile_64x64}
set part_master mir_part
set async_inputs(mir_part) {}
set async_inputs(mir_top) {rst_n reg_rst_n}

# RTL sources; RTL_DIR points a trial run at another copy of the sources
set rtl_root $flow_root/rtl
if {[info exists ::env(RTL_DIR)] && $::env(RTL_DIR) ne ""} {
  set rtl_root [file normalize $::env(RTL_DIR)]
}
proc rtl_files {level} {
  set folders {common part}
  if {$level eq "mir_top"} {
    lappend folders top
  }
  set files {}
  foreach folder $folders {
    lappend files {*}[lsort [glob -nocomplain $::rtl_root/$folder/*.v $::rtl_root/$folder/*.sv]]
  }
  if {![llength $files]} {
    error "config: no RTL under $::rtl_root"
  }
  return $files
}

# Libraries
# The first flavour gives flops, ties, buffers and the clock tree.
set cell_vts {L R SL}
set primary_vt L
proc liberty_files {corner {vts ""}} {
  if {$vts eq ""} {
    set vts $::cell_vts
  }
  set files {}
  foreach vt $vts {
    lappend files {*}[dict get $::cell_libs $vt $corner]
  }
  return $files
}
proc macro_view {name view} {
  if {![dict exists $::macros $name]} {
    error "config: $name is not in the run-time macro list"
  }
  return [dict get $::macros $name $view]
}

# Synthesis
set synth_vts {L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* TAPCELL* FILLER* DECAP*}
set abc_load 3.898

# Floorplan
set site asap7sc7p5t
set core_margin 1.08
set macro_halo 2.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

set part_die_width 84.0
set part_target_util 0.53
set part_macro_gap 1.08
set part_macro_pattern {
  west {*u_ig_cfg_lo* *u_ig_cfg_hi* *u_ig_bucket*}
  east {*u_eg_cfg_lo* *u_eg_cfg_hi* *u_eg_bucket*}
}

set top_die_width 380.0
set top_south_margin 5.0
set top_channel 10.0
set top_region_util 0.52
# Output queue macros from the centre outward, with orientations
set top_macro_row {
  west {u_oq0_hi.* R0 u_oq0_lo.* MY}
  east {u_oq1_hi.* MY u_oq1_lo.* R0}
}
# Encapsulation macros at the ends of the strip, pins facing inward
set top_end_macros {
  west {u_encap0.* MY}
  east {u_encap1.* R0}
}
set top_back_gap 1.08
# Mirror pins sit above their output queue macros and the channel between them
set top_mirror_macros {
  0 {u_oq0_lo.* u_oq0_hi.*}
  1 {u_oq1_hi.* u_oq1_lo.*}
}
set top_min_channel_rows 2.16
# Instances by pattern for the two regions of the strip
set top_centre_pattern {u_alloc.* u_queue0.* u_queue1.*}
set top_corner_pattern {u_reg_port.* u_cfg.* u_core_reset.* u_register_reset.*}

# Spare cells
# A full island holds the first gate mix below and a small one, for the
# sparse edges of the top, the second. Each has two scan flops of each
# clock of its fence and tie cells that hold every input low. Every cell
# and port lies within spare_reach of an island of its fence, which leaves
# the rest of the 30 um goal to legalization and repair.
set spare_gates {
  INVx1 3 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1
  AO21x1 1 OA21x2 1 AOI21x1 1 OAI21x1 1 XNOR2x2 1 AO22x1 1
}
set spare_small_gates {INVx1 2 NAND2x1 1 NOR2x1 1}
set spare_flops_per_clock 2
set spare_tie_fanout 20
# At the top, full islands stand only in the fences, where its control
# logic is. Outside them the top holds buffers, repeaters and skid
# registers, and its sparse edges need many small islands to be reached.
set spare_area_share(mir_part) 0.015
set spare_area_share(mir_top) 0.0
set spare_reach(mir_part) 27.0
# At the top, where every free row is covered, 27 um took 42 islands, 2.04%
# of the top's cell area at dev24c's global route (goal 1 to 2%); 28.5 um
# takes 38 (45.0 um2), and the farthest cell of that global route lay 29.1 um
# from the nearest of those islands.
set spare_reach(mir_top) 28.5
set spare_coverage_goal 30.0
# Each of the top's fences is sized for its members and its one full
# island (flow/top_regions.tcl).
set spare_edge_band 10.0
# At the top every free row outside the fences and macros is covered too:
# on clean-23's top, global route's repair put two repeaters (wire6518,
# wire8828) and the tree a macro clock buffer (clkbuf_macro_u_encap1) in
# free rows of the strip 35 to 45 um from any island.
set spare_free_rows(mir_part) 0
set spare_free_rows(mir_top) 1
# Clocks of the spare flops, by fence ("none" for cells outside every fence)
set spare_clocks(mir_part) {none clk}
set spare_clocks(mir_top) {none clk output0 clk centre clk output1 clk corner {clk reg_clk}}

# Power grid
set rail_width 0.018
set rail_pitch 0.54

# Placement
set place_density 0.62
set repair_setup 1
# Clock tree
# The partition's tree runs on M5 and M6. The top's trunk from the corner
# pin runs on M7, the widest layer that its signals may use.
set clock_routing_layers(mir_part) M4-M6
set clock_routing_layers(mir_top) M5-M7
set clock_wire_layer(mir_part) M5
set clock_wire_layer(mir_top) M7
# SLVT clock buffers: in LVT the partition's tree took about 340 ps
# against its 280 ps budget. They are about 2% of the cells.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Top SRAM clock buffers by load (up to 30 fF, 60 fF, more)
set macro_clock_buffer {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Partition clock branch at the top: an H 25 um above the partitions. At
# 3 um, in the band where the partitions' north-edge signals turn, the
# router took its long nets up to 40 um higher to find M6 tracks (1.6 to 2
# times their Steiner length; run clean-3), and global route put the pins
# at 312 to 346 ps; at 25 um, on the same placement, 267 to 280 ps. The
# partition's own mean latency from its clock pin is 188 to 194 ps at SS in
# flat timing of part-8 in top-5. The plan's budget for the pins is 250 ps,
# and the stage warns above 240 ps on placement parasitics; the timing ECO
# balances the branch again on the routed parasitics (flow/eco_clock.tcl).
set partition_branch_buffer BUFx12_ASAP7_75t_SL
set partition_branch_height 25.0
set partition_register_latency 191.0
set partition_clock_budget 240.0
set partition_root_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set partition_delay_buffer BUFx4_ASAP7_75t_SL
set partition_max_delays 8
# Delay buffers that bring early leaves of the top's tree up to the late ones
set leaf_delay_buffer BUFx4_ASAP7_75t_SL
set leaf_delay_step 20.0
set leaf_balance_passes 2
set leaf_max_delays 4
# Clock slew limit at the typical corner, from the specification's limits
set clock_slew_limit_tt 60.0
# Slew limit at every cell pin: the libraries' max_transition, which
# sign-off's electrical check holds at the slow corner
set max_slew_limit 320.0
# Repair margins after the tree
set setup_margin 10
set hold_margin 12
# Step from which the hold buffers are free: the partition was closed and
# signed off with them free for the whole repair step
set free_hold_cells(mir_part) repair
set free_hold_cells(mir_top) hold
# The timing ECO redraws only the nets it changed, or at the top every one
set eco_full_route(mir_part) 0
set eco_full_route(mir_top) 1
# Detailed route iterations. The top's first route only feeds the ECO's
# extraction, and 3 violations on M3 held it in the router's stubborn-tile
# iterations for over 40 minutes in run clean-2.
set droute_end_iter(mir_part) 64
set droute_end_iter(mir_top) 24
# Inputs under case analysis that still get the electrical repair
set repaired_case_inputs(mir_part) {scan_en}
set repaired_case_inputs(mir_top) {scan_en test_mode}

# Routing layers: partitions to M6 and the top to M7
set min_routing_layer M2
set max_routing_layer(mir_part) M6
set max_routing_layer(mir_top) M7
# THREADS from make; runs repeat exactly only at a fixed count
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Scan
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chains(mir_part) {clk 8}
set scan_chains(mir_top) {clk 4 reg_clk 1}
# First scan port of each chain group at each level
set scan_first(mir_part) {clk 0}
set scan_first(mir_top) {clk 32 reg_clk 36}
# Synchronizer stages, by register name: a first stage is followed in its chain by its second
set sync_first_pattern {*_sync.stage1*}
