# Global placement, timing driven
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_floorplan.odb
require_constrained */SI

global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1

pull_into_fences

estimate_parasitics -placement
report_figures 3_1_global_place
write_stage 3_1_global_place
