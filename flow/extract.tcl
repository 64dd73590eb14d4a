# Parasitics of a routed database, for the ECO after it
source [file join [file dirname [info script]] common.tcl]

# A session of its own: extraction drops the router's patches from the
# wires it reads, so the database it ran on must not be written again.
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_route"}]
read_db $build_dir/$routed.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$routed.spef
puts "flow: wrote $build_dir/$routed.spef"
