# Graffias-MIR partition, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Shift holds scan enable and test mode high for the whole pattern load.
# Scan enable is held at the scan flops' SE pins and not at the port. With
# the clock gates' SE at 1 the timer drops their CLK to GCLK arc that has no
# condition, which is the only rising one in the kit's ICG, so every flop
# behind a gate would be left without a clock. The gates' SE pins are timed
# from scan_en instead.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_ports test_mode]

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
# Shift keeps the functional budgets. Only the scan ports carry data at
# 100 MHz, and their hold checks against a zero minimum delay are the ones
# that matter here.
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
