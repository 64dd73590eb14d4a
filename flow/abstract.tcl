# Views of the placed partition for the top: LEF, or Liberty at one corner (VIEW = lef, ss, tt or ff)
source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
read_db $build_dir/3_place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/mir_part.lef
  puts "abstract: wrote $build_dir/mir_part.lef"
  exit
}

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The SDC is read without port drivers, which
# write_timing_model would otherwise count into every arc.
set corner [string toupper $view]
read_libraries $corner
set timing_view 1
read_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name mir_part_$view -cell_name mir_part $build_dir/mir_part_$view.lib
puts "abstract: wrote $build_dir/mir_part_$view.lib"
