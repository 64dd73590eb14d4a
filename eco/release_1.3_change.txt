# Metal-only change of release 1.3 on release 1.2's top, written by mk/release.mk
cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0
spare cells used (cell, master, island):
  spare_37_flop_2 SDFHx1_ASAP7_75t_L 37
  spare_37_flop_3 SDFHx1_ASAP7_75t_L 37
  spare_37_xnor2_0 XNOR2x2_ASAP7_75t_L 37
  spare_37_nand2_1 NAND2x1_ASAP7_75t_L 37
  spare_37_inv_0 INVx1_ASAP7_75t_L 37
  spare_37_nor2_0 NOR2x1_ASAP7_75t_L 37
  spare_37_oai21_0 OAI21x1_ASAP7_75t_L 37
  spare_37_nor2_1 NOR2x1_ASAP7_75t_L 37
  spare_4_nor2_0 NOR2x1_ASAP7_75t_L 4
  spare_9_nand2_0 NAND2x1_ASAP7_75t_L 9
  spare_37_inv_1 INVx1_ASAP7_75t_L 37
  spare_9_nor2_0 NOR2x1_ASAP7_75t_L 9
  spare_37_ao22_0 AO22x1_ASAP7_75t_L 37
  spare_22_nor2_0 NOR2x1_ASAP7_75t_L 22
  spare_22_nand2_0 NAND2x1_ASAP7_75t_L 22
  spare_17_nor2_0 NOR2x1_ASAP7_75t_L 17
  spare_37_or2_0 OR2x2_ASAP7_75t_L 37
  spare_4_nand2_0 NAND2x1_ASAP7_75t_L 4
  spare_37_inv_2 INVx1_ASAP7_75t_L 37
  spare_37_aoi21_0 AOI21x1_ASAP7_75t_L 37
  spare_37_oa21_0 OA21x2_ASAP7_75t_L 37
  spare_37_nand2_0 NAND2x1_ASAP7_75t_L 37
  spare_37_and2_0 AND2x2_ASAP7_75t_L 37
  spare_37_ao21_0 AO21x1_ASAP7_75t_L 37
  u_cfg.read_data[0]$_DFFE_PP_/D on eco_0_d, from island 37 (spare_37_nand2_0 spare_37_and2_0), 30.2 um summed to its pins
  u_cfg.read_data[1]$_DFFE_PP_/D on eco_1_d, from island 37 (spare_37_ao21_0), 34.1 um summed to its pins
nets changed: eco_0_d eco_0_select_n eco_1_d eco_drain_d eco_drain_end eco_drain_sent eco_drain_sent_d eco_drain_step eco_echo_back eco_echo_d eco_echo_kept eco_echo_wait eco_flush_d eco_flush_kept eco_input_hold eco_input_load eco_sent_kept eco_sent_kept_n eco_step_n eco_toggle eco_toggle_n eco_toggle_ready net1830 register_reset_n spare_17_low_0 spare_22_low_0 spare_37_flop_2_scan_q spare_37_flop_3_scan_q spare_37_low_0 spare_37_low_1 spare_4_low_0 spare_9_low_0 u_cfg._118_ u_cfg._215_ u_cfg._271_ u_cfg._325_ u_cfg._378_ u_cfg._483_ u_cfg._582_ u_cfg._593_ u_reg_port._112_ u_reg_port._200_ u_reg_port._286_ u_reg_port._298_ u_reg_port._301_ u_reg_port._59_ u_reg_port._61_ u_reg_port._76_ u_reg_port._82_ 
neighbours routed again: net4067 u_cfg._257_ u_cfg._426_ u_cfg._432_ u_cfg._646_ u_reg_port._199_ u_reg_port._51_ u_reg_port._83_ 
layers of the removed wires: M1 M2 M3 M4 V1 V2 V3 
layers of the new wires: M1 M2 M3 M4 V1 V2 V3 
layers with a changed shape: M1 M2 M3 M4 V1 V2 V3 
free spare gates per island after the change (island, gates):
  0 4; 1 4; 2 4; 3 4; 4 2; 5 4; 6 4; 7 4; 8 4; 9 2; 10 4; 11 4; 12 4; 13 4; 14 4; 15 4; 16 4; 17 3; 18 4; 19 4; 20 4; 21 4; 22 2; 23 4; 24 4; 25 4; 26 4; 27 4; 28 4; 29 4; 30 4; 31 4; 32 4; 33 4; 34 16; 35 16; 36 16; 37 1; 
