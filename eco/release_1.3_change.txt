# Metal-only change of release 1.3 on release 1.2's top, written by mk/release.mk
cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0
spare cells used (cell, master, island):
  spare_37_nand2_0 NAND2x1_ASAP7_75t_L 37
  spare_37_and2_0 AND2x2_ASAP7_75t_L 37
  spare_37_ao21_0 AO21x1_ASAP7_75t_L 37
  u_cfg.read_data[0]$_DFFE_PP_/D on eco_0_d, from island 37 (spare_37_nand2_0 spare_37_and2_0), 30.2 um summed to its pins
  u_cfg.read_data[1]$_DFFE_PP_/D on eco_1_d, from island 37 (spare_37_ao21_0), 34.1 um summed to its pins
nets changed: eco_0_d eco_0_select_n eco_1_d spare_37_low_0 u_cfg._118_ u_cfg._215_ u_cfg._271_ u_cfg._378_ 
layers of the removed wires: M1 M2 M3 V1 V2 
layers of the new wires: M1 M2 M3 M4 V1 V2 V3 
layers with a changed shape: M1 M2 M3 M4 V1 V2 V3 
free spare gates per island after the change (island, gates):
  0 4; 1 4; 2 4; 3 4; 4 4; 5 4; 6 4; 7 4; 8 4; 9 4; 10 4; 11 4; 12 4; 13 4; 14 4; 15 4; 16 4; 17 4; 18 4; 19 4; 20 4; 21 4; 22 4; 23 4; 24 4; 25 4; 26 4; 27 4; 28 4; 29 4; 30 4; 31 4; 32 4; 33 4; 34 16; 35 16; 36 16; 37 13; 
