# Graffias-MIR partition, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The session and bucket macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Drivers and loads
# Every input is driven by a top-level buffer or register and every output
# loads one top-level cell a few microns away. Timing views are written
# without drivers, which write_timing_model would count into every arc.
set inputs [all_inputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
set_load 4 [all_outputs]

# Port budgets
# Every partition port is registered at its edge, so a budget is split
# between the top's launching or capturing register and the port register
# here. The triggers arrive with the top's 410 ps budget plus up to 60 ps
# for the top's port buffer and the 5 um run across the south margin.
# Signals to and from top registers in the strip get a third of the period
# each way, which leaves the top two thirds for its wire to the partition
# edge and the partition two thirds to its port register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set triggers [get_ports {trig_ig_* trig_eg_*}]
set from_top [get_ports {rst_n part_id* scan_en test_mode desc_ig_ready desc_eg_ready cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set to_top [get_ports {desc_ig_valid desc_ig_data* desc_eg_valid desc_eg_data* cfg_ack cfg_rdata* scan_out*}]
set_input_delay {*}$outside -max 470 $triggers
set_input_delay {*}$outside -min 0 $triggers
set_input_delay {*}$outside -max 303 $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max 303 $to_top
set_output_delay {*}$outside -min 0 $to_top
