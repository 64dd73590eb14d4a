`verilator_config

// One model of mir_part for its four instances, which cuts the build time by a third
hier_block -module "mir_part"

// Functional pins of the top stay open in the testbench
lint_off -rule PINMISSING -file "*/mir_top_scan_tb.v"
