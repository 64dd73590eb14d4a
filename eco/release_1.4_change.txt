# Metal-only change of release 1.4 on release 1.3's top, written by mk/release.mk
cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0
spare cells used (cell, master, island):
  spare_8_nand2_0 NAND2x1_ASAP7_75t_L 8
  spare_8_nor2_0 NOR2x1_ASAP7_75t_L 8
  spare_8_inv_0 INVx1_ASAP7_75t_L 8
  spare_8_inv_1 INVx1_ASAP7_75t_L 8
  spare_32_nand2_0 NAND2x1_ASAP7_75t_L 32
  spare_32_inv_0 INVx1_ASAP7_75t_L 32
  spare_37_buf_0 BUFx2_ASAP7_75t_L 37
  spare_32_nor2_0 NOR2x1_ASAP7_75t_L 32
  spare_32_inv_1 INVx1_ASAP7_75t_L 32
  spare_9_inv_0 INVx1_ASAP7_75t_L 9
nets changed: eco_answer eco_answer_dropped eco_answer_dropped_n eco_answer_kept eco_answer_kept_n eco_idle_term eco_idle_term_far eco_idle_term_n eco_requested_n eco_reset net2551 register_reset_n spare_32_low_0 spare_37_low_0 spare_8_low_0 spare_9_low_0 u_reg_port._59_ u_reg_port._60_ u_reg_port._77_ u_reg_port._83_ 
neighbours routed again: net2394 net3093 u_cfg._215_ u_cfg._489_ u_reg_port._82_ 
layers of the removed wires: M1 M2 M3 M4 V1 V2 V3 
layers of the new wires: M1 M2 M3 M4 V1 V2 V3 
layers with a changed shape: M1 M2 M3 M4 V1 V2 V3 
free spare gates per island after the change (island, gates):
  0 4; 1 4; 2 4; 3 4; 4 2; 5 4; 6 4; 7 4; 8 0; 9 1; 10 4; 11 4; 12 4; 13 4; 14 4; 15 4; 16 4; 17 3; 18 4; 19 4; 20 4; 21 4; 22 2; 23 4; 24 4; 25 4; 26 4; 27 4; 28 4; 29 4; 30 4; 31 4; 32 0; 33 4; 34 16; 35 16; 36 16; 37 0; 
