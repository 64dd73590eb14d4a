include = "signoff/mir_top.limits.toml"
design = "designs/mir_top.json"

# Register resets that meet the end of a core reset. The design's own bench
# has its twelve runs, so this run of the same bench is added here.
[[extra_bench]]
top = "mir_top_tb"
files = ["model/mir_model_pkg.sv", "tb/mir_top_tb.sv"]
plusargs = ["+test=flush_echo +seed=1"]

# A short register reset while an answer is on its way, with the master
# reset at the pin and its next access at the first edge after the release
[[extra_bench]]
top = "mir_top_tb"
files = ["model/mir_model_pkg.sv", "tb/mir_top_tb.sv"]
plusargs = ["+test=reg_reset_short +seed=5"]

# The synthesis is of release 1.4's RTL: the revision in the identification
# word, the register port fix for the flush and echo, and the port's answer
# held back from a withdrawn request. The layout is release 1.2's with the
# first two changes made from spare cells (release 1.3) and the third made
# from spare cells on release 1.3's top (mk/release.mk).
[files]
synth = "build/mir_top/1_synth.v"
odb = "build/mir_top/6_final.odb"
gds = "build/mir_top/6_final.gds"

# Held against release 1.3's final top, rebuilt from its commit and checked
# against its checksums. The change reconnects spare cells and reroutes only
# the nets whose pins changed, on M1 to M4, so M1 to M4 and V1 to V3 are not
# held. The netlist is not held because spare cells are reconnected, and
# logic is not held because the function changes.
[frozen]
start = "build/releases/1.3/build/mir_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The hardened partition; its LEF comes from the placed partition (the
# routed one must give the same), its GDS and Liberty from the routed one
[[macro]]
name = "mir_part"
lef = "build/mir_part/mir_part.lef"
gds = "build/mir_part/6_final.gds"
lib = { slow = "build/mir_part/mir_part_ss.lib", typical = "build/mir_part/mir_part_tt.lib", fast = "build/mir_part/mir_part_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_top_shift.sdc"]

# Ports that the specification's limits leave out: clocks, resets and test
# ports, and every port in scan shift. The test ports get a third of their
# clock's period, as in the top's constraints.
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in[36]"
input_ns = [0.0, 1.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out[36]"
output_ns = [0.0, 1.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.303]
output_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.303]
output_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops before global placement and stitches its five chains after it"

# Crossings between clk and reg_clk, and the two reset inputs. The register
# port's handshake is described in the interface specification, section
# Register port.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.acknowledge", "u_cfg.busy", "u_cfg.active", "u_reg_port.core_request", "u_reg_port.flush", "u_cfg.flush_echo"]
reason = "handshake levels of the register port and the flush and its echo after a register reset, each through a two-flop synchronizer (mir_sync) in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_write_data", "u_reg_port.core_address"]
to = ["u_cfg.cfg_write", "u_cfg.cfg_wdata", "u_cfg.access_address", "u_cfg.cfg_addr"]
reason = "request fields are held while core_request is high and captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.read_data"]
to = ["u_reg_port.csr_rdata"]
reason = "read data is held while acknowledge is high and captured once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync"]
reason = "core reset, asserted asynchronously and released through two synchronizer stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.sync"]
reason = "register port reset, asserted asynchronously and released through two synchronizer stages"

# Bumps of the top grid, each rail every 43.2 um (at most 50 um) and staggered
# against the other; the feed points run along each M9 strap of the rail
# under a 16 um pad. Generated by scripts/power_sources.tcl from the top's floorplan.
[power]
sources.VDD = [["M9", 5.780, 2.000], ["M9", 5.780, 6.000], ["M9", 5.780, 10.000], ["M9", 5.780, 14.000], ["M9", 5.780, 18.000], ["M9", 11.180, 2.000], ["M9", 11.180, 6.000], ["M9", 11.180, 10.000], ["M9", 11.180, 14.000], ["M9", 11.180, 18.000], ["M9", 43.580, 2.000], ["M9", 43.580, 6.000], ["M9", 43.580, 10.000], ["M9", 43.580, 14.000], ["M9", 43.580, 18.000], ["M9", 48.980, 2.000], ["M9", 48.980, 6.000], ["M9", 48.980, 10.000], ["M9", 48.980, 14.000], ["M9", 48.980, 18.000], ["M9", 54.380, 2.000], ["M9", 54.380, 6.000], ["M9", 54.380, 10.000], ["M9", 54.380, 14.000], ["M9", 54.380, 18.000], ["M9", 86.780, 2.000], ["M9", 86.780, 6.000], ["M9", 86.780, 10.000], ["M9", 86.780, 14.000], ["M9", 86.780, 18.000], ["M9", 92.180, 2.000], ["M9", 92.180, 6.000], ["M9", 92.180, 10.000], ["M9", 92.180, 14.000], ["M9", 92.180, 18.000], ["M9", 97.580, 2.000], ["M9", 97.580, 6.000], ["M9", 97.580, 10.000], ["M9", 97.580, 14.000], ["M9", 97.580, 18.000], ["M9", 129.980, 2.000], ["M9", 129.980, 6.000], ["M9", 129.980, 10.000], ["M9", 129.980, 14.000], ["M9", 129.980, 18.000], ["M9", 135.380, 2.000], ["M9", 135.380, 6.000], ["M9", 135.380, 10.000], ["M9", 135.380, 14.000], ["M9", 135.380, 18.000], ["M9", 140.780, 2.000], ["M9", 140.780, 6.000], ["M9", 140.780, 10.000], ["M9", 140.780, 14.000], ["M9", 140.780, 18.000], ["M9", 173.180, 2.000], ["M9", 173.180, 6.000], ["M9", 173.180, 10.000], ["M9", 173.180, 14.000], ["M9", 173.180, 18.000], ["M9", 178.580, 2.000], ["M9", 178.580, 6.000], ["M9", 178.580, 10.000], ["M9", 178.580, 14.000], ["M9", 178.580, 18.000], ["M9", 183.980, 2.000], ["M9", 183.980, 6.000], ["M9", 183.980, 10.000], ["M9", 183.980, 14.000], ["M9", 183.980, 18.000], ["M9", 216.380, 2.000], ["M9", 216.380, 6.000], ["M9", 216.380, 10.000], ["M9", 216.380, 14.000], ["M9", 216.380, 18.000], ["M9", 221.780, 2.000], ["M9", 221.780, 6.000], ["M9", 221.780, 10.000], ["M9", 221.780, 14.000], ["M9", 221.780, 18.000], ["M9", 227.180, 2.000], ["M9", 227.180, 6.000], ["M9", 227.180, 10.000], ["M9", 227.180, 14.000], ["M9", 227.180, 18.000], ["M9", 259.580, 2.000], ["M9", 259.580, 6.000], ["M9", 259.580, 10.000], ["M9", 259.580, 14.000], ["M9", 259.580, 18.000], ["M9", 264.980, 2.000], ["M9", 264.980, 6.000], ["M9", 264.980, 10.000], ["M9", 264.980, 14.000], ["M9", 264.980, 18.000], ["M9", 270.380, 2.000], ["M9", 270.380, 6.000], ["M9", 270.380, 10.000], ["M9", 270.380, 14.000], ["M9", 270.380, 18.000], ["M9", 302.780, 2.000], ["M9", 302.780, 6.000], ["M9", 302.780, 10.000], ["M9", 302.780, 14.000], ["M9", 302.780, 18.000], ["M9", 308.180, 2.000], ["M9", 308.180, 6.000], ["M9", 308.180, 10.000], ["M9", 308.180, 14.000], ["M9", 308.180, 18.000], ["M9", 313.580, 2.000], ["M9", 313.580, 6.000], ["M9", 313.580, 10.000], ["M9", 313.580, 14.000], ["M9", 313.580, 18.000], ["M9", 345.980, 2.000], ["M9", 345.980, 6.000], ["M9", 345.980, 10.000], ["M9", 345.980, 14.000], ["M9", 345.980, 18.000], ["M9", 351.380, 2.000], ["M9", 351.380, 6.000], ["M9", 351.380, 10.000], ["M9", 351.380, 14.000], ["M9", 351.380, 18.000], ["M9", 356.780, 2.000], ["M9", 356.780, 6.000], ["M9", 356.780, 10.000], ["M9", 356.780, 14.000], ["M9", 356.780, 18.000], ["M9", 5.780, 45.200], ["M9", 5.780, 49.200], ["M9", 5.780, 53.200], ["M9", 5.780, 57.200], ["M9", 5.780, 61.200], ["M9", 11.180, 45.200], ["M9", 11.180, 49.200], ["M9", 11.180, 53.200], ["M9", 11.180, 57.200], ["M9", 11.180, 61.200], ["M9", 43.580, 45.200], ["M9", 43.580, 49.200], ["M9", 43.580, 53.200], ["M9", 43.580, 57.200], ["M9", 43.580, 61.200], ["M9", 48.980, 45.200], ["M9", 48.980, 49.200], ["M9", 48.980, 53.200], ["M9", 48.980, 57.200], ["M9", 48.980, 61.200], ["M9", 54.380, 45.200], ["M9", 54.380, 49.200], ["M9", 54.380, 53.200], ["M9", 54.380, 57.200], ["M9", 54.380, 61.200], ["M9", 86.780, 45.200], ["M9", 86.780, 49.200], ["M9", 86.780, 53.200], ["M9", 86.780, 57.200], ["M9", 86.780, 61.200], ["M9", 92.180, 45.200], ["M9", 92.180, 49.200], ["M9", 92.180, 53.200], ["M9", 92.180, 57.200], ["M9", 92.180, 61.200], ["M9", 97.580, 45.200], ["M9", 97.580, 49.200], ["M9", 97.580, 53.200], ["M9", 97.580, 57.200], ["M9", 97.580, 61.200], ["M9", 129.980, 45.200], ["M9", 129.980, 49.200], ["M9", 129.980, 53.200], ["M9", 129.980, 57.200], ["M9", 129.980, 61.200], ["M9", 135.380, 45.200], ["M9", 135.380, 49.200], ["M9", 135.380, 53.200], ["M9", 135.380, 57.200], ["M9", 135.380, 61.200], ["M9", 140.780, 45.200], ["M9", 140.780, 49.200], ["M9", 140.780, 53.200], ["M9", 140.780, 57.200], ["M9", 140.780, 61.200], ["M9", 173.180, 45.200], ["M9", 173.180, 49.200], ["M9", 173.180, 53.200], ["M9", 173.180, 57.200], ["M9", 173.180, 61.200], ["M9", 178.580, 45.200], ["M9", 178.580, 49.200], ["M9", 178.580, 53.200], ["M9", 178.580, 57.200], ["M9", 178.580, 61.200], ["M9", 183.980, 45.200], ["M9", 183.980, 49.200], ["M9", 183.980, 53.200], ["M9", 183.980, 57.200], ["M9", 183.980, 61.200], ["M9", 216.380, 45.200], ["M9", 216.380, 49.200], ["M9", 216.380, 53.200], ["M9", 216.380, 57.200], ["M9", 216.380, 61.200], ["M9", 221.780, 45.200], ["M9", 221.780, 49.200], ["M9", 221.780, 53.200], ["M9", 221.780, 57.200], ["M9", 221.780, 61.200], ["M9", 227.180, 45.200], ["M9", 227.180, 49.200], ["M9", 227.180, 53.200], ["M9", 227.180, 57.200], ["M9", 227.180, 61.200], ["M9", 259.580, 45.200], ["M9", 259.580, 49.200], ["M9", 259.580, 53.200], ["M9", 259.580, 57.200], ["M9", 259.580, 61.200], ["M9", 264.980, 45.200], ["M9", 264.980, 49.200], ["M9", 264.980, 53.200], ["M9", 264.980, 57.200], ["M9", 264.980, 61.200], ["M9", 270.380, 45.200], ["M9", 270.380, 49.200], ["M9", 270.380, 53.200], ["M9", 270.380, 57.200], ["M9", 270.380, 61.200], ["M9", 302.780, 45.200], ["M9", 302.780, 49.200], ["M9", 302.780, 53.200], ["M9", 302.780, 57.200], ["M9", 302.780, 61.200], ["M9", 308.180, 45.200], ["M9", 308.180, 49.200], ["M9", 308.180, 53.200], ["M9", 308.180, 57.200], ["M9", 308.180, 61.200], ["M9", 313.580, 45.200], ["M9", 313.580, 49.200], ["M9", 313.580, 53.200], ["M9", 313.580, 57.200], ["M9", 313.580, 61.200], ["M9", 345.980, 45.200], ["M9", 345.980, 49.200], ["M9", 345.980, 53.200], ["M9", 345.980, 57.200], ["M9", 345.980, 61.200], ["M9", 351.380, 45.200], ["M9", 351.380, 49.200], ["M9", 351.380, 53.200], ["M9", 351.380, 57.200], ["M9", 351.380, 61.200], ["M9", 356.780, 45.200], ["M9", 356.780, 49.200], ["M9", 356.780, 53.200], ["M9", 356.780, 57.200], ["M9", 356.780, 61.200], ["M9", 5.780, 88.400], ["M9", 5.780, 92.400], ["M9", 5.780, 96.400], ["M9", 5.780, 100.400], ["M9", 5.780, 104.400], ["M9", 11.180, 88.400], ["M9", 11.180, 92.400], ["M9", 11.180, 96.400], ["M9", 11.180, 100.400], ["M9", 11.180, 104.400], ["M9", 43.580, 88.400], ["M9", 43.580, 92.400], ["M9", 43.580, 96.400], ["M9", 43.580, 100.400], ["M9", 43.580, 104.400], ["M9", 48.980, 88.400], ["M9", 48.980, 92.400], ["M9", 48.980, 96.400], ["M9", 48.980, 100.400], ["M9", 48.980, 104.400], ["M9", 54.380, 88.400], ["M9", 54.380, 92.400], ["M9", 54.380, 96.400], ["M9", 54.380, 100.400], ["M9", 54.380, 104.400], ["M9", 86.780, 88.400], ["M9", 86.780, 92.400], ["M9", 86.780, 96.400], ["M9", 86.780, 100.400], ["M9", 86.780, 104.400], ["M9", 92.180, 88.400], ["M9", 92.180, 92.400], ["M9", 92.180, 96.400], ["M9", 92.180, 100.400], ["M9", 92.180, 104.400], ["M9", 97.580, 88.400], ["M9", 97.580, 92.400], ["M9", 97.580, 96.400], ["M9", 97.580, 100.400], ["M9", 97.580, 104.400], ["M9", 129.980, 88.400], ["M9", 129.980, 92.400], ["M9", 129.980, 96.400], ["M9", 129.980, 100.400], ["M9", 129.980, 104.400], ["M9", 135.380, 88.400], ["M9", 135.380, 92.400], ["M9", 135.380, 96.400], ["M9", 135.380, 100.400], ["M9", 135.380, 104.400], ["M9", 140.780, 88.400], ["M9", 140.780, 92.400], ["M9", 140.780, 96.400], ["M9", 140.780, 100.400], ["M9", 140.780, 104.400], ["M9", 173.180, 88.400], ["M9", 173.180, 92.400], ["M9", 173.180, 96.400], ["M9", 173.180, 100.400], ["M9", 173.180, 104.400], ["M9", 178.580, 88.400], ["M9", 178.580, 92.400], ["M9", 178.580, 96.400], ["M9", 178.580, 100.400], ["M9", 178.580, 104.400], ["M9", 183.980, 88.400], ["M9", 183.980, 92.400], ["M9", 183.980, 96.400], ["M9", 183.980, 100.400], ["M9", 183.980, 104.400], ["M9", 216.380, 88.400], ["M9", 216.380, 92.400], ["M9", 216.380, 96.400], ["M9", 216.380, 100.400], ["M9", 216.380, 104.400], ["M9", 221.780, 88.400], ["M9", 221.780, 92.400], ["M9", 221.780, 96.400], ["M9", 221.780, 100.400], ["M9", 221.780, 104.400], ["M9", 227.180, 88.400], ["M9", 227.180, 92.400], ["M9", 227.180, 96.400], ["M9", 227.180, 100.400], ["M9", 227.180, 104.400], ["M9", 259.580, 88.400], ["M9", 259.580, 92.400], ["M9", 259.580, 96.400], ["M9", 259.580, 100.400], ["M9", 259.580, 104.400], ["M9", 264.980, 88.400], ["M9", 264.980, 92.400], ["M9", 264.980, 96.400], ["M9", 264.980, 100.400], ["M9", 264.980, 104.400], ["M9", 270.380, 88.400], ["M9", 270.380, 92.400], ["M9", 270.380, 96.400], ["M9", 270.380, 100.400], ["M9", 270.380, 104.400], ["M9", 302.780, 88.400], ["M9", 302.780, 92.400], ["M9", 302.780, 96.400], ["M9", 302.780, 100.400], ["M9", 302.780, 104.400], ["M9", 308.180, 88.400], ["M9", 308.180, 92.400], ["M9", 308.180, 96.400], ["M9", 308.180, 100.400], ["M9", 308.180, 104.400], ["M9", 313.580, 88.400], ["M9", 313.580, 92.400], ["M9", 313.580, 96.400], ["M9", 313.580, 100.400], ["M9", 313.580, 104.400], ["M9", 345.980, 88.400], ["M9", 345.980, 92.400], ["M9", 345.980, 96.400], ["M9", 345.980, 100.400], ["M9", 345.980, 104.400], ["M9", 351.380, 88.400], ["M9", 351.380, 92.400], ["M9", 351.380, 96.400], ["M9", 351.380, 100.400], ["M9", 351.380, 104.400], ["M9", 356.780, 88.400], ["M9", 356.780, 92.400], ["M9", 356.780, 96.400], ["M9", 356.780, 100.400], ["M9", 356.780, 104.400], ["M9", 5.780, 131.600], ["M9", 5.780, 135.600], ["M9", 5.780, 139.600], ["M9", 5.780, 143.600], ["M9", 5.780, 147.600], ["M9", 11.180, 131.600], ["M9", 11.180, 135.600], ["M9", 11.180, 139.600], ["M9", 11.180, 143.600], ["M9", 11.180, 147.600], ["M9", 43.580, 131.600], ["M9", 43.580, 135.600], ["M9", 43.580, 139.600], ["M9", 43.580, 143.600], ["M9", 43.580, 147.600], ["M9", 48.980, 131.600], ["M9", 48.980, 135.600], ["M9", 48.980, 139.600], ["M9", 48.980, 143.600], ["M9", 48.980, 147.600], ["M9", 54.380, 131.600], ["M9", 54.380, 135.600], ["M9", 54.380, 139.600], ["M9", 54.380, 143.600], ["M9", 54.380, 147.600], ["M9", 86.780, 131.600], ["M9", 86.780, 135.600], ["M9", 86.780, 139.600], ["M9", 86.780, 143.600], ["M9", 86.780, 147.600], ["M9", 92.180, 131.600], ["M9", 92.180, 135.600], ["M9", 92.180, 139.600], ["M9", 92.180, 143.600], ["M9", 92.180, 147.600], ["M9", 97.580, 131.600], ["M9", 97.580, 135.600], ["M9", 97.580, 139.600], ["M9", 97.580, 143.600], ["M9", 97.580, 147.600], ["M9", 129.980, 131.600], ["M9", 129.980, 135.600], ["M9", 129.980, 139.600], ["M9", 129.980, 143.600], ["M9", 129.980, 147.600], ["M9", 135.380, 131.600], ["M9", 135.380, 135.600], ["M9", 135.380, 139.600], ["M9", 135.380, 143.600], ["M9", 135.380, 147.600], ["M9", 140.780, 131.600], ["M9", 140.780, 135.600], ["M9", 140.780, 139.600], ["M9", 140.780, 143.600], ["M9", 140.780, 147.600], ["M9", 173.180, 131.600], ["M9", 173.180, 135.600], ["M9", 173.180, 139.600], ["M9", 173.180, 143.600], ["M9", 173.180, 147.600], ["M9", 178.580, 131.600], ["M9", 178.580, 135.600], ["M9", 178.580, 139.600], ["M9", 178.580, 143.600], ["M9", 178.580, 147.600], ["M9", 183.980, 131.600], ["M9", 183.980, 135.600], ["M9", 183.980, 139.600], ["M9", 183.980, 143.600], ["M9", 183.980, 147.600], ["M9", 216.380, 131.600], ["M9", 216.380, 135.600], ["M9", 216.380, 139.600], ["M9", 216.380, 143.600], ["M9", 216.380, 147.600], ["M9", 221.780, 131.600], ["M9", 221.780, 135.600], ["M9", 221.780, 139.600], ["M9", 221.780, 143.600], ["M9", 221.780, 147.600], ["M9", 227.180, 131.600], ["M9", 227.180, 135.600], ["M9", 227.180, 139.600], ["M9", 227.180, 143.600], ["M9", 227.180, 147.600], ["M9", 259.580, 131.600], ["M9", 259.580, 135.600], ["M9", 259.580, 139.600], ["M9", 259.580, 143.600], ["M9", 259.580, 147.600], ["M9", 264.980, 131.600], ["M9", 264.980, 135.600], ["M9", 264.980, 139.600], ["M9", 264.980, 143.600], ["M9", 264.980, 147.600], ["M9", 270.380, 131.600], ["M9", 270.380, 135.600], ["M9", 270.380, 139.600], ["M9", 270.380, 143.600], ["M9", 270.380, 147.600], ["M9", 302.780, 131.600], ["M9", 302.780, 135.600], ["M9", 302.780, 139.600], ["M9", 302.780, 143.600], ["M9", 302.780, 147.600], ["M9", 308.180, 131.600], ["M9", 308.180, 135.600], ["M9", 308.180, 139.600], ["M9", 308.180, 143.600], ["M9", 308.180, 147.600], ["M9", 313.580, 131.600], ["M9", 313.580, 135.600], ["M9", 313.580, 139.600], ["M9", 313.580, 143.600], ["M9", 313.580, 147.600], ["M9", 345.980, 131.600], ["M9", 345.980, 135.600], ["M9", 345.980, 139.600], ["M9", 345.980, 143.600], ["M9", 345.980, 147.600], ["M9", 351.380, 131.600], ["M9", 351.380, 135.600], ["M9", 351.380, 139.600], ["M9", 351.380, 143.600], ["M9", 351.380, 147.600], ["M9", 356.780, 131.600], ["M9", 356.780, 135.600], ["M9", 356.780, 139.600], ["M9", 356.780, 143.600], ["M9", 356.780, 147.600], ["M9", 5.780, 174.800], ["M9", 5.780, 178.800], ["M9", 5.780, 182.800], ["M9", 5.780, 186.800], ["M9", 5.780, 190.800], ["M9", 11.180, 174.800], ["M9", 11.180, 178.800], ["M9", 11.180, 182.800], ["M9", 11.180, 186.800], ["M9", 11.180, 190.800], ["M9", 43.580, 174.800], ["M9", 43.580, 178.800], ["M9", 43.580, 182.800], ["M9", 43.580, 186.800], ["M9", 43.580, 190.800], ["M9", 48.980, 174.800], ["M9", 48.980, 178.800], ["M9", 48.980, 182.800], ["M9", 48.980, 186.800], ["M9", 48.980, 190.800], ["M9", 54.380, 174.800], ["M9", 54.380, 178.800], ["M9", 54.380, 182.800], ["M9", 54.380, 186.800], ["M9", 54.380, 190.800], ["M9", 86.780, 174.800], ["M9", 86.780, 178.800], ["M9", 86.780, 182.800], ["M9", 86.780, 186.800], ["M9", 86.780, 190.800], ["M9", 92.180, 174.800], ["M9", 92.180, 178.800], ["M9", 92.180, 182.800], ["M9", 92.180, 186.800], ["M9", 92.180, 190.800], ["M9", 97.580, 174.800], ["M9", 97.580, 178.800], ["M9", 97.580, 182.800], ["M9", 97.580, 186.800], ["M9", 97.580, 190.800], ["M9", 129.980, 174.800], ["M9", 129.980, 178.800], ["M9", 129.980, 182.800], ["M9", 129.980, 186.800], ["M9", 129.980, 190.800], ["M9", 135.380, 174.800], ["M9", 135.380, 178.800], ["M9", 135.380, 182.800], ["M9", 135.380, 186.800], ["M9", 135.380, 190.800], ["M9", 140.780, 174.800], ["M9", 140.780, 178.800], ["M9", 140.780, 182.800], ["M9", 140.780, 186.800], ["M9", 140.780, 190.800], ["M9", 173.180, 174.800], ["M9", 173.180, 178.800], ["M9", 173.180, 182.800], ["M9", 173.180, 186.800], ["M9", 173.180, 190.800], ["M9", 178.580, 174.800], ["M9", 178.580, 178.800], ["M9", 178.580, 182.800], ["M9", 178.580, 186.800], ["M9", 178.580, 190.800], ["M9", 183.980, 174.800], ["M9", 183.980, 178.800], ["M9", 183.980, 182.800], ["M9", 183.980, 186.800], ["M9", 183.980, 190.800], ["M9", 216.380, 174.800], ["M9", 216.380, 178.800], ["M9", 216.380, 182.800], ["M9", 216.380, 186.800], ["M9", 216.380, 190.800], ["M9", 221.780, 174.800], ["M9", 221.780, 178.800], ["M9", 221.780, 182.800], ["M9", 221.780, 186.800], ["M9", 221.780, 190.800], ["M9", 227.180, 174.800], ["M9", 227.180, 178.800], ["M9", 227.180, 182.800], ["M9", 227.180, 186.800], ["M9", 227.180, 190.800], ["M9", 259.580, 174.800], ["M9", 259.580, 178.800], ["M9", 259.580, 182.800], ["M9", 259.580, 186.800], ["M9", 259.580, 190.800], ["M9", 264.980, 174.800], ["M9", 264.980, 178.800], ["M9", 264.980, 182.800], ["M9", 264.980, 186.800], ["M9", 264.980, 190.800], ["M9", 270.380, 174.800], ["M9", 270.380, 178.800], ["M9", 270.380, 182.800], ["M9", 270.380, 186.800], ["M9", 270.380, 190.800], ["M9", 302.780, 174.800], ["M9", 302.780, 178.800], ["M9", 302.780, 182.800], ["M9", 302.780, 186.800], ["M9", 302.780, 190.800], ["M9", 308.180, 174.800], ["M9", 308.180, 178.800], ["M9", 308.180, 182.800], ["M9", 308.180, 186.800], ["M9", 308.180, 190.800], ["M9", 313.580, 174.800], ["M9", 313.580, 178.800], ["M9", 313.580, 182.800], ["M9", 313.580, 186.800], ["M9", 313.580, 190.800], ["M9", 345.980, 174.800], ["M9", 345.980, 178.800], ["M9", 345.980, 182.800], ["M9", 345.980, 186.800], ["M9", 345.980, 190.800], ["M9", 351.380, 174.800], ["M9", 351.380, 178.800], ["M9", 351.380, 182.800], ["M9", 351.380, 186.800], ["M9", 351.380, 190.800], ["M9", 356.780, 174.800], ["M9", 356.780, 178.800], ["M9", 356.780, 182.800], ["M9", 356.780, 186.800], ["M9", 356.780, 190.800]]
sources.VSS = [["M9", 19.280, 23.600], ["M9", 19.280, 27.600], ["M9", 19.280, 31.600], ["M9", 19.280, 35.600], ["M9", 19.280, 39.600], ["M9", 24.680, 23.600], ["M9", 24.680, 27.600], ["M9", 24.680, 31.600], ["M9", 24.680, 35.600], ["M9", 24.680, 39.600], ["M9", 30.080, 23.600], ["M9", 30.080, 27.600], ["M9", 30.080, 31.600], ["M9", 30.080, 35.600], ["M9", 30.080, 39.600], ["M9", 62.480, 23.600], ["M9", 62.480, 27.600], ["M9", 62.480, 31.600], ["M9", 62.480, 35.600], ["M9", 62.480, 39.600], ["M9", 67.880, 23.600], ["M9", 67.880, 27.600], ["M9", 67.880, 31.600], ["M9", 67.880, 35.600], ["M9", 67.880, 39.600], ["M9", 73.280, 23.600], ["M9", 73.280, 27.600], ["M9", 73.280, 31.600], ["M9", 73.280, 35.600], ["M9", 73.280, 39.600], ["M9", 105.680, 23.600], ["M9", 105.680, 27.600], ["M9", 105.680, 31.600], ["M9", 105.680, 35.600], ["M9", 105.680, 39.600], ["M9", 111.080, 23.600], ["M9", 111.080, 27.600], ["M9", 111.080, 31.600], ["M9", 111.080, 35.600], ["M9", 111.080, 39.600], ["M9", 116.480, 23.600], ["M9", 116.480, 27.600], ["M9", 116.480, 31.600], ["M9", 116.480, 35.600], ["M9", 116.480, 39.600], ["M9", 148.880, 23.600], ["M9", 148.880, 27.600], ["M9", 148.880, 31.600], ["M9", 148.880, 35.600], ["M9", 148.880, 39.600], ["M9", 154.280, 23.600], ["M9", 154.280, 27.600], ["M9", 154.280, 31.600], ["M9", 154.280, 35.600], ["M9", 154.280, 39.600], ["M9", 159.680, 23.600], ["M9", 159.680, 27.600], ["M9", 159.680, 31.600], ["M9", 159.680, 35.600], ["M9", 159.680, 39.600], ["M9", 192.080, 23.600], ["M9", 192.080, 27.600], ["M9", 192.080, 31.600], ["M9", 192.080, 35.600], ["M9", 192.080, 39.600], ["M9", 197.480, 23.600], ["M9", 197.480, 27.600], ["M9", 197.480, 31.600], ["M9", 197.480, 35.600], ["M9", 197.480, 39.600], ["M9", 202.880, 23.600], ["M9", 202.880, 27.600], ["M9", 202.880, 31.600], ["M9", 202.880, 35.600], ["M9", 202.880, 39.600], ["M9", 235.280, 23.600], ["M9", 235.280, 27.600], ["M9", 235.280, 31.600], ["M9", 235.280, 35.600], ["M9", 235.280, 39.600], ["M9", 240.680, 23.600], ["M9", 240.680, 27.600], ["M9", 240.680, 31.600], ["M9", 240.680, 35.600], ["M9", 240.680, 39.600], ["M9", 246.080, 23.600], ["M9", 246.080, 27.600], ["M9", 246.080, 31.600], ["M9", 246.080, 35.600], ["M9", 246.080, 39.600], ["M9", 278.480, 23.600], ["M9", 278.480, 27.600], ["M9", 278.480, 31.600], ["M9", 278.480, 35.600], ["M9", 278.480, 39.600], ["M9", 283.880, 23.600], ["M9", 283.880, 27.600], ["M9", 283.880, 31.600], ["M9", 283.880, 35.600], ["M9", 283.880, 39.600], ["M9", 289.280, 23.600], ["M9", 289.280, 27.600], ["M9", 289.280, 31.600], ["M9", 289.280, 35.600], ["M9", 289.280, 39.600], ["M9", 321.680, 23.600], ["M9", 321.680, 27.600], ["M9", 321.680, 31.600], ["M9", 321.680, 35.600], ["M9", 321.680, 39.600], ["M9", 327.080, 23.600], ["M9", 327.080, 27.600], ["M9", 327.080, 31.600], ["M9", 327.080, 35.600], ["M9", 327.080, 39.600], ["M9", 332.480, 23.600], ["M9", 332.480, 27.600], ["M9", 332.480, 31.600], ["M9", 332.480, 35.600], ["M9", 332.480, 39.600], ["M9", 364.880, 23.600], ["M9", 364.880, 27.600], ["M9", 364.880, 31.600], ["M9", 364.880, 35.600], ["M9", 364.880, 39.600], ["M9", 370.280, 23.600], ["M9", 370.280, 27.600], ["M9", 370.280, 31.600], ["M9", 370.280, 35.600], ["M9", 370.280, 39.600], ["M9", 375.680, 23.600], ["M9", 375.680, 27.600], ["M9", 375.680, 31.600], ["M9", 375.680, 35.600], ["M9", 375.680, 39.600], ["M9", 19.280, 66.800], ["M9", 19.280, 70.800], ["M9", 19.280, 74.800], ["M9", 19.280, 78.800], ["M9", 19.280, 82.800], ["M9", 24.680, 66.800], ["M9", 24.680, 70.800], ["M9", 24.680, 74.800], ["M9", 24.680, 78.800], ["M9", 24.680, 82.800], ["M9", 30.080, 66.800], ["M9", 30.080, 70.800], ["M9", 30.080, 74.800], ["M9", 30.080, 78.800], ["M9", 30.080, 82.800], ["M9", 62.480, 66.800], ["M9", 62.480, 70.800], ["M9", 62.480, 74.800], ["M9", 62.480, 78.800], ["M9", 62.480, 82.800], ["M9", 67.880, 66.800], ["M9", 67.880, 70.800], ["M9", 67.880, 74.800], ["M9", 67.880, 78.800], ["M9", 67.880, 82.800], ["M9", 73.280, 66.800], ["M9", 73.280, 70.800], ["M9", 73.280, 74.800], ["M9", 73.280, 78.800], ["M9", 73.280, 82.800], ["M9", 105.680, 66.800], ["M9", 105.680, 70.800], ["M9", 105.680, 74.800], ["M9", 105.680, 78.800], ["M9", 105.680, 82.800], ["M9", 111.080, 66.800], ["M9", 111.080, 70.800], ["M9", 111.080, 74.800], ["M9", 111.080, 78.800], ["M9", 111.080, 82.800], ["M9", 116.480, 66.800], ["M9", 116.480, 70.800], ["M9", 116.480, 74.800], ["M9", 116.480, 78.800], ["M9", 116.480, 82.800], ["M9", 148.880, 66.800], ["M9", 148.880, 70.800], ["M9", 148.880, 74.800], ["M9", 148.880, 78.800], ["M9", 148.880, 82.800], ["M9", 154.280, 66.800], ["M9", 154.280, 70.800], ["M9", 154.280, 74.800], ["M9", 154.280, 78.800], ["M9", 154.280, 82.800], ["M9", 159.680, 66.800], ["M9", 159.680, 70.800], ["M9", 159.680, 74.800], ["M9", 159.680, 78.800], ["M9", 159.680, 82.800], ["M9", 192.080, 66.800], ["M9", 192.080, 70.800], ["M9", 192.080, 74.800], ["M9", 192.080, 78.800], ["M9", 192.080, 82.800], ["M9", 197.480, 66.800], ["M9", 197.480, 70.800], ["M9", 197.480, 74.800], ["M9", 197.480, 78.800], ["M9", 197.480, 82.800], ["M9", 202.880, 66.800], ["M9", 202.880, 70.800], ["M9", 202.880, 74.800], ["M9", 202.880, 78.800], ["M9", 202.880, 82.800], ["M9", 235.280, 66.800], ["M9", 235.280, 70.800], ["M9", 235.280, 74.800], ["M9", 235.280, 78.800], ["M9", 235.280, 82.800], ["M9", 240.680, 66.800], ["M9", 240.680, 70.800], ["M9", 240.680, 74.800], ["M9", 240.680, 78.800], ["M9", 240.680, 82.800], ["M9", 246.080, 66.800], ["M9", 246.080, 70.800], ["M9", 246.080, 74.800], ["M9", 246.080, 78.800], ["M9", 246.080, 82.800], ["M9", 278.480, 66.800], ["M9", 278.480, 70.800], ["M9", 278.480, 74.800], ["M9", 278.480, 78.800], ["M9", 278.480, 82.800], ["M9", 283.880, 66.800], ["M9", 283.880, 70.800], ["M9", 283.880, 74.800], ["M9", 283.880, 78.800], ["M9", 283.880, 82.800], ["M9", 289.280, 66.800], ["M9", 289.280, 70.800], ["M9", 289.280, 74.800], ["M9", 289.280, 78.800], ["M9", 289.280, 82.800], ["M9", 321.680, 66.800], ["M9", 321.680, 70.800], ["M9", 321.680, 74.800], ["M9", 321.680, 78.800], ["M9", 321.680, 82.800], ["M9", 327.080, 66.800], ["M9", 327.080, 70.800], ["M9", 327.080, 74.800], ["M9", 327.080, 78.800], ["M9", 327.080, 82.800], ["M9", 332.480, 66.800], ["M9", 332.480, 70.800], ["M9", 332.480, 74.800], ["M9", 332.480, 78.800], ["M9", 332.480, 82.800], ["M9", 364.880, 66.800], ["M9", 364.880, 70.800], ["M9", 364.880, 74.800], ["M9", 364.880, 78.800], ["M9", 364.880, 82.800], ["M9", 370.280, 66.800], ["M9", 370.280, 70.800], ["M9", 370.280, 74.800], ["M9", 370.280, 78.800], ["M9", 370.280, 82.800], ["M9", 375.680, 66.800], ["M9", 375.680, 70.800], ["M9", 375.680, 74.800], ["M9", 375.680, 78.800], ["M9", 375.680, 82.800], ["M9", 19.280, 110.000], ["M9", 19.280, 114.000], ["M9", 19.280, 118.000], ["M9", 19.280, 122.000], ["M9", 19.280, 126.000], ["M9", 24.680, 110.000], ["M9", 24.680, 114.000], ["M9", 24.680, 118.000], ["M9", 24.680, 122.000], ["M9", 24.680, 126.000], ["M9", 30.080, 110.000], ["M9", 30.080, 114.000], ["M9", 30.080, 118.000], ["M9", 30.080, 122.000], ["M9", 30.080, 126.000], ["M9", 62.480, 110.000], ["M9", 62.480, 114.000], ["M9", 62.480, 118.000], ["M9", 62.480, 122.000], ["M9", 62.480, 126.000], ["M9", 67.880, 110.000], ["M9", 67.880, 114.000], ["M9", 67.880, 118.000], ["M9", 67.880, 122.000], ["M9", 67.880, 126.000], ["M9", 73.280, 110.000], ["M9", 73.280, 114.000], ["M9", 73.280, 118.000], ["M9", 73.280, 122.000], ["M9", 73.280, 126.000], ["M9", 105.680, 110.000], ["M9", 105.680, 114.000], ["M9", 105.680, 118.000], ["M9", 105.680, 122.000], ["M9", 105.680, 126.000], ["M9", 111.080, 110.000], ["M9", 111.080, 114.000], ["M9", 111.080, 118.000], ["M9", 111.080, 122.000], ["M9", 111.080, 126.000], ["M9", 116.480, 110.000], ["M9", 116.480, 114.000], ["M9", 116.480, 118.000], ["M9", 116.480, 122.000], ["M9", 116.480, 126.000], ["M9", 148.880, 110.000], ["M9", 148.880, 114.000], ["M9", 148.880, 118.000], ["M9", 148.880, 122.000], ["M9", 148.880, 126.000], ["M9", 154.280, 110.000], ["M9", 154.280, 114.000], ["M9", 154.280, 118.000], ["M9", 154.280, 122.000], ["M9", 154.280, 126.000], ["M9", 159.680, 110.000], ["M9", 159.680, 114.000], ["M9", 159.680, 118.000], ["M9", 159.680, 122.000], ["M9", 159.680, 126.000], ["M9", 192.080, 110.000], ["M9", 192.080, 114.000], ["M9", 192.080, 118.000], ["M9", 192.080, 122.000], ["M9", 192.080, 126.000], ["M9", 197.480, 110.000], ["M9", 197.480, 114.000], ["M9", 197.480, 118.000], ["M9", 197.480, 122.000], ["M9", 197.480, 126.000], ["M9", 202.880, 110.000], ["M9", 202.880, 114.000], ["M9", 202.880, 118.000], ["M9", 202.880, 122.000], ["M9", 202.880, 126.000], ["M9", 235.280, 110.000], ["M9", 235.280, 114.000], ["M9", 235.280, 118.000], ["M9", 235.280, 122.000], ["M9", 235.280, 126.000], ["M9", 240.680, 110.000], ["M9", 240.680, 114.000], ["M9", 240.680, 118.000], ["M9", 240.680, 122.000], ["M9", 240.680, 126.000], ["M9", 246.080, 110.000], ["M9", 246.080, 114.000], ["M9", 246.080, 118.000], ["M9", 246.080, 122.000], ["M9", 246.080, 126.000], ["M9", 278.480, 110.000], ["M9", 278.480, 114.000], ["M9", 278.480, 118.000], ["M9", 278.480, 122.000], ["M9", 278.480, 126.000], ["M9", 283.880, 110.000], ["M9", 283.880, 114.000], ["M9", 283.880, 118.000], ["M9", 283.880, 122.000], ["M9", 283.880, 126.000], ["M9", 289.280, 110.000], ["M9", 289.280, 114.000], ["M9", 289.280, 118.000], ["M9", 289.280, 122.000], ["M9", 289.280, 126.000], ["M9", 321.680, 110.000], ["M9", 321.680, 114.000], ["M9", 321.680, 118.000], ["M9", 321.680, 122.000], ["M9", 321.680, 126.000], ["M9", 327.080, 110.000], ["M9", 327.080, 114.000], ["M9", 327.080, 118.000], ["M9", 327.080, 122.000], ["M9", 327.080, 126.000], ["M9", 332.480, 110.000], ["M9", 332.480, 114.000], ["M9", 332.480, 118.000], ["M9", 332.480, 122.000], ["M9", 332.480, 126.000], ["M9", 364.880, 110.000], ["M9", 364.880, 114.000], ["M9", 364.880, 118.000], ["M9", 364.880, 122.000], ["M9", 364.880, 126.000], ["M9", 370.280, 110.000], ["M9", 370.280, 114.000], ["M9", 370.280, 118.000], ["M9", 370.280, 122.000], ["M9", 370.280, 126.000], ["M9", 375.680, 110.000], ["M9", 375.680, 114.000], ["M9", 375.680, 118.000], ["M9", 375.680, 122.000], ["M9", 375.680, 126.000], ["M9", 19.280, 153.200], ["M9", 19.280, 157.200], ["M9", 19.280, 161.200], ["M9", 19.280, 165.200], ["M9", 19.280, 169.200], ["M9", 24.680, 153.200], ["M9", 24.680, 157.200], ["M9", 24.680, 161.200], ["M9", 24.680, 165.200], ["M9", 24.680, 169.200], ["M9", 30.080, 153.200], ["M9", 30.080, 157.200], ["M9", 30.080, 161.200], ["M9", 30.080, 165.200], ["M9", 30.080, 169.200], ["M9", 62.480, 153.200], ["M9", 62.480, 157.200], ["M9", 62.480, 161.200], ["M9", 62.480, 165.200], ["M9", 62.480, 169.200], ["M9", 67.880, 153.200], ["M9", 67.880, 157.200], ["M9", 67.880, 161.200], ["M9", 67.880, 165.200], ["M9", 67.880, 169.200], ["M9", 73.280, 153.200], ["M9", 73.280, 157.200], ["M9", 73.280, 161.200], ["M9", 73.280, 165.200], ["M9", 73.280, 169.200], ["M9", 105.680, 153.200], ["M9", 105.680, 157.200], ["M9", 105.680, 161.200], ["M9", 105.680, 165.200], ["M9", 105.680, 169.200], ["M9", 111.080, 153.200], ["M9", 111.080, 157.200], ["M9", 111.080, 161.200], ["M9", 111.080, 165.200], ["M9", 111.080, 169.200], ["M9", 116.480, 153.200], ["M9", 116.480, 157.200], ["M9", 116.480, 161.200], ["M9", 116.480, 165.200], ["M9", 116.480, 169.200], ["M9", 148.880, 153.200], ["M9", 148.880, 157.200], ["M9", 148.880, 161.200], ["M9", 148.880, 165.200], ["M9", 148.880, 169.200], ["M9", 154.280, 153.200], ["M9", 154.280, 157.200], ["M9", 154.280, 161.200], ["M9", 154.280, 165.200], ["M9", 154.280, 169.200], ["M9", 159.680, 153.200], ["M9", 159.680, 157.200], ["M9", 159.680, 161.200], ["M9", 159.680, 165.200], ["M9", 159.680, 169.200], ["M9", 192.080, 153.200], ["M9", 192.080, 157.200], ["M9", 192.080, 161.200], ["M9", 192.080, 165.200], ["M9", 192.080, 169.200], ["M9", 197.480, 153.200], ["M9", 197.480, 157.200], ["M9", 197.480, 161.200], ["M9", 197.480, 165.200], ["M9", 197.480, 169.200], ["M9", 202.880, 153.200], ["M9", 202.880, 157.200], ["M9", 202.880, 161.200], ["M9", 202.880, 165.200], ["M9", 202.880, 169.200], ["M9", 235.280, 153.200], ["M9", 235.280, 157.200], ["M9", 235.280, 161.200], ["M9", 235.280, 165.200], ["M9", 235.280, 169.200], ["M9", 240.680, 153.200], ["M9", 240.680, 157.200], ["M9", 240.680, 161.200], ["M9", 240.680, 165.200], ["M9", 240.680, 169.200], ["M9", 246.080, 153.200], ["M9", 246.080, 157.200], ["M9", 246.080, 161.200], ["M9", 246.080, 165.200], ["M9", 246.080, 169.200], ["M9", 278.480, 153.200], ["M9", 278.480, 157.200], ["M9", 278.480, 161.200], ["M9", 278.480, 165.200], ["M9", 278.480, 169.200], ["M9", 283.880, 153.200], ["M9", 283.880, 157.200], ["M9", 283.880, 161.200], ["M9", 283.880, 165.200], ["M9", 283.880, 169.200], ["M9", 289.280, 153.200], ["M9", 289.280, 157.200], ["M9", 289.280, 161.200], ["M9", 289.280, 165.200], ["M9", 289.280, 169.200], ["M9", 321.680, 153.200], ["M9", 321.680, 157.200], ["M9", 321.680, 161.200], ["M9", 321.680, 165.200], ["M9", 321.680, 169.200], ["M9", 327.080, 153.200], ["M9", 327.080, 157.200], ["M9", 327.080, 161.200], ["M9", 327.080, 165.200], ["M9", 327.080, 169.200], ["M9", 332.480, 153.200], ["M9", 332.480, 157.200], ["M9", 332.480, 161.200], ["M9", 332.480, 165.200], ["M9", 332.480, 169.200], ["M9", 364.880, 153.200], ["M9", 364.880, 157.200], ["M9", 364.880, 161.200], ["M9", 364.880, 165.200], ["M9", 364.880, 169.200], ["M9", 370.280, 153.200], ["M9", 370.280, 157.200], ["M9", 370.280, 161.200], ["M9", 370.280, 165.200], ["M9", 370.280, 169.200], ["M9", 375.680, 153.200], ["M9", 375.680, 157.200], ["M9", 375.680, 161.200], ["M9", 375.680, 165.200], ["M9", 375.680, 169.200]]
