# Graffias-MIR top, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode
# Shift holds scan enable and test mode high for the whole pattern load.
# Scan enable is held at the scan flops' SE pins and not at the port. With
# the clock gates' SE at 1 the timer drops their CLK to GCLK arc that has no
# condition, which is the only rising one in the kit's ICG, so every flop
# behind a gate would be left without a clock. The gates' SE pins are timed
# from scan_en instead.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_ports test_mode]

# Partition outputs
# The partitions tie the direction bit of their descriptors, so their
# timing views have no arc to it. Ingress descriptors carry 0 there.
set_case_analysis 0 [get_pins {u_part*/desc_ig_data[93]}]
# Egress descriptors carry 1 in the direction bit.
set_case_analysis 1 [get_pins {u_part*/desc_eg_data[93]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The encapsulation and output queue macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {trig_* mirror*_credit}]
set_load 10 [get_ports {mirror*_valid mirror*_data*}]
set_load 4 [get_ports {csr_req csr_write csr_addr* csr_wdata* csr_ack csr_rdata*}]
set_load 4 [get_ports scan_out*]

# Core ports
# Shift keeps the functional budgets, which only the scan ports use.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 410 [get_ports trig_*]
set_input_delay {*}$core -min 0 [get_ports trig_*]
set_input_delay {*}$core -max 455 [get_ports mirror*_credit]
set_input_delay {*}$core -min 0 [get_ports mirror*_credit]
set_output_delay {*}$core -max 455 [get_ports {mirror*_valid mirror*_data*}]
set_output_delay {*}$core -min 0 [get_ports {mirror*_valid mirror*_data*}]

# Register port
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata*}]

# Test ports
# Chains 0 to 35 shift on clk and chain 36 on reg_clk. The scan ports have
# no budget of the specification's, so they get a third of the period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in [get_ports {scan_in[36]}]
set register_scan_out [get_ports {scan_out[36]}]
set_input_delay {*}$core -max 303 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max 303 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 1667 $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max 1667 $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out

# Resets
# Both resets assert asynchronously at the reset pins of their synchronizers'
# first two flops, which take a bound and no hold check as in functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to [get_pins {u_core_reset.sync*/RESETN u_register_reset.sync*/RESETN}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [get_pins {u_core_reset.sync*/RESETN u_register_reset.sync*/RESETN}]

# Reset bypass
# In test mode the pins drive core_reset_n and register_reset_n directly, so
# they reach the synchronous resets of both domains. This is no crossing, and
# every endpoint is the data pin of a scan flop that shift does not capture.
# The pins have no budget, so these paths keep the same bound to stay timed.
# The timer crashes on -through a net, so the nets' drivers are named instead.
set bypass [get_pins -of_objects [get_nets {core_reset_n register_reset_n}] -filter "direction == output"]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -through $bypass
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -through $bypass
# check_setup still lists the D pins of part_reset_n[0] to [3] and
# u_cfg.active as unconstrained. In shift they see only rst_n, which has no
# input delay and so gives them no hold check, while the bound above covers
# their setup side. Shift never captures a D pin, so they are left so.

# Crossings
# reg_clk to clk: the register port's request and its flush after a
# register reset, each through a two-flop synchronizer, and the address,
# direction and write data that are held still under the request. clk to
# reg_clk: acknowledge, busy, active and the flush echo, each through a
# synchronizer, and the read data held under the acknowledge. Each path is
# bounded to one core period and has no hold check, because the shift
# clocks come from separate tester channels with no fixed phase.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
