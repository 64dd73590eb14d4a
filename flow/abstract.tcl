# Views of the partition for the top: LEF, or Liberty at one corner (VIEW = lef, ss, tt or ff)
source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)

# The outline, pins and obstructions are fixed at placement, so the top is
# floorplanned from the placed partition. The final stage checks that the
# routed partition gives the same LEF.
if {$view eq "lef"} {
  set source_odb $build_dir/3_place.odb
  if {[info exists ::env(LEF_SOURCE)]} {
    set source_odb $::env(LEF_SOURCE)
  }
  read_db $source_odb
  set lef_file $build_dir/mir_part.lef
  if {[info exists ::env(LEF_FILE)]} {
    set lef_file $::env(LEF_FILE)
  }
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "abstract: wrote $lef_file from $source_odb"
  exit
}

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The SDC is read without port drivers, which
# write_timing_model would otherwise count into every arc.
set corner [string toupper $view]
read_db $build_dir/6_final.odb
read_libraries $corner
set timing_view 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name mir_part_$view -cell_name mir_part $build_dir/mir_part_$view.lib
puts "abstract: wrote $build_dir/mir_part_$view.lib"
