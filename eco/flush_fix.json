{
  "about": "Register port fix for the flush and echo on release 1.2's top, on named spare cells. Written by hand from the RTL difference of mir_reg_port and mir_cfg_master; the sign-off equivalence check proves the result against the resynthesized RTL.",
  "points": ["u_reg_port.*", "u_cfg.flush_echo*"],
  "gates": [
    {"name": "drain", "inst": "spare_37_flop_2", "pins": {"D": "eco_drain_d"}},
    {"name": "drain_sent", "inst": "spare_37_flop_3", "pins": {"D": "eco_drain_sent_d"}},

    {"name": "echo_back", "inst": "spare_37_xnor2_0", "pins": {"A": "u_reg_port._298_", "B": "u_reg_port._301_", "Y": "eco_echo_back"}},
    {"name": "~(active_seen & echo_back)", "inst": "spare_37_nand2_1", "pins": {"A": "u_reg_port._82_", "B": "eco_echo_back", "Y": "eco_step_n"}},
    {"name": "drain_sent", "inst": "spare_37_inv_0", "pins": {"A": "spare_37_flop_3_scan_q", "Y": "eco_drain_sent"}},
    {"name": "step & drain_sent", "inst": "spare_37_nor2_0", "pins": {"A": "eco_step_n", "B": "spare_37_flop_3_scan_q", "Y": "eco_drain_end"}},
    {"name": "drain next", "inst": "spare_37_oai21_0", "pins": {"A1": "spare_37_flop_2_scan_q", "A2": "eco_drain_end", "B": "register_reset_n", "Y": "eco_drain_d"}},
    {"name": "step & drain", "inst": "spare_37_nor2_1", "pins": {"A": "eco_step_n", "B": "spare_37_flop_2_scan_q", "Y": "eco_drain_step"}},
    {"name": "reset_n & ~drain_sent", "inst": "spare_4_nor2_0", "pins": {"A": "u_reg_port._59_", "B": "eco_drain_sent", "Y": "eco_toggle_ready"}},
    {"name": "~toggle", "inst": "spare_9_nand2_0", "pins": {"A": "eco_drain_step", "B": "eco_toggle_ready", "Y": "eco_toggle_n"}},
    {"name": "toggle", "inst": "spare_37_inv_1", "pins": {"A": "eco_toggle_n", "Y": "eco_toggle"}},
    {"name": "active_seen & flush", "inst": "spare_9_nor2_0", "pins": {"A": "u_reg_port._200_", "B": "u_reg_port._301_", "Y": "eco_flush_kept"}},
    {"name": "flush next", "inst": "spare_37_ao22_0", "pins": {"A1": "eco_flush_kept", "A2": "eco_toggle_n", "B1": "u_reg_port._301_", "B2": "eco_toggle", "Y": "eco_flush_d"}},
    {"name": "active_seen & ~echo_back", "inst": "spare_22_nor2_0", "pins": {"A": "u_reg_port._200_", "B": "eco_echo_back", "Y": "eco_echo_wait"}},
    {"name": "~(active_seen & ~echo_back & drain_sent)", "inst": "spare_22_nand2_0", "pins": {"A": "eco_echo_wait", "B": "eco_drain_sent", "Y": "eco_sent_kept_n"}},
    {"name": "reset_n & active_seen & ~echo_back & drain_sent", "inst": "spare_17_nor2_0", "pins": {"A": "u_reg_port._59_", "B": "eco_sent_kept_n", "Y": "eco_sent_kept"}},
    {"name": "drain_sent next", "inst": "spare_37_or2_0", "pins": {"A": "eco_toggle", "B": "eco_sent_kept", "Y": "eco_drain_sent_d"}},
    {"name": "core_request | drain", "inst": "spare_4_nand2_0", "pins": {"A": "u_reg_port._286_", "B": "spare_37_flop_2_scan_q", "Y": "eco_input_hold"}},
    {"name": "~core_request & ~drain", "inst": "spare_37_inv_2", "pins": {"A": "eco_input_hold", "Y": "eco_input_load"}},

    {"name": "~(IDLE & ~request_seen) & flush_echo", "inst": "spare_37_aoi21_0", "pins": {"A1": "u_cfg._582_", "A2": "u_cfg._593_", "B": "u_cfg._483_", "Y": "eco_echo_kept"}},
    {"name": "flush_echo next", "inst": "spare_37_oa21_0", "pins": {"A1": "u_cfg._325_", "A2": "eco_echo_kept", "B": "net1830", "Y": "eco_echo_d"}}
  ],
  "rewire": [
    {"inst": "u_reg_port.flush$_SDFFE_PN1P_", "pin": "D", "old_net": "u_reg_port._112_", "new_net": "eco_flush_d"},
    {"inst": "u_reg_port._573_", "pin": "E", "old_net": "u_reg_port._61_", "new_net": "spare_37_flop_2_scan_q"},
    {"inst": "place1881", "pin": "A", "old_net": "u_reg_port._76_", "new_net": "eco_input_hold"},
    {"inst": "place2266", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_reg_port._468_", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_reg_port._506_", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_reg_port._508_", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_reg_port._510_", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_reg_port._526_", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_reg_port._528_", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_reg_port._530_", "pin": "A", "old_net": "u_reg_port._286_", "new_net": "eco_input_load"},
    {"inst": "u_cfg.flush_echo$_SDFF_PN0_", "pin": "D", "old_net": "u_cfg._325_", "new_net": "eco_echo_d"}
  ]
}
