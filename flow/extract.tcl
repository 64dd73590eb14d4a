# Parasitics of the routed database, for the timing ECO
source [file join [file dirname [info script]] common.tcl]

# A session of its own: extraction drops the router's patches from the
# wires it reads, so the database it ran on must not be written again.
read_db $build_dir/5_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
puts "flow: wrote $build_dir/5_route.spef"
