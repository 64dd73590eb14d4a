{
  "about": "Register port answer held back from a withdrawn request, on release 1.3's top, on named spare cells. Written by hand from the RTL difference of mir_reg_port; the sign-off equivalence check proves the result against the resynthesized RTL. The port's state is one-hot: state[0] idle, state[1] done, state[2] waiting. Islands 8 and 32 lie 80 to 130 um south of the port's logic, so the nets that run that far start at an inverter or a buffer, never at a weak gate with other loads.",
  "points": ["u_reg_port.state*", "u_reg_port.csr_ack*"],
  "gates": [
    {"name": "~(csr_req & request_in)", "inst": "spare_8_nand2_0", "pins": {"A": "net2551", "B": "u_reg_port._60_", "Y": "eco_requested_n"}},
    {"name": "answer & requested", "inst": "spare_8_nor2_0", "pins": {"A": "u_reg_port._77_", "B": "eco_requested_n", "Y": "eco_answer_kept"}},
    {"name": "~(answer & requested)", "inst": "spare_8_inv_0", "pins": {"A": "eco_answer_kept", "Y": "eco_answer_kept_n"}},
    {"name": "answer", "inst": "spare_8_inv_1", "pins": {"A": "u_reg_port._77_", "Y": "eco_answer"}},
    {"name": "~(answer & ~requested)", "inst": "spare_32_nand2_0", "pins": {"A": "eco_answer", "B": "eco_answer_kept_n", "Y": "eco_answer_dropped_n"}},
    {"name": "answer & ~requested", "inst": "spare_32_inv_0", "pins": {"A": "eco_answer_dropped_n", "Y": "eco_answer_dropped"}},
    {"name": "~reset_n, repeated", "inst": "spare_37_buf_0", "pins": {"A": "u_reg_port._59_", "Y": "eco_reset"}},
    {"name": "reset_n & ~(answer & ~requested)", "inst": "spare_32_nor2_0", "pins": {"A": "eco_reset", "B": "eco_answer_dropped", "Y": "eco_idle_term_far"}},
    {"name": "~idle term", "inst": "spare_32_inv_1", "pins": {"A": "eco_idle_term_far", "Y": "eco_idle_term_n"}},
    {"name": "idle term", "inst": "spare_9_inv_0", "pins": {"A": "eco_idle_term_n", "Y": "eco_idle_term"}}
  ],
  "rewire": [
    {"inst": "u_reg_port._580_", "pin": "B", "old_net": "u_reg_port._83_", "new_net": "eco_answer_kept"},
    {"inst": "u_reg_port._592_", "pin": "B", "old_net": "u_reg_port._77_", "new_net": "eco_answer_kept_n"},
    {"inst": "u_reg_port._594_", "pin": "B", "old_net": "register_reset_n", "new_net": "eco_idle_term"}
  ]
}
