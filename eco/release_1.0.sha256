f73533c5e31ed3c68910a086bc6d9a8de3685e7e1479138aba84de724298f822  mir_part/6_final.odb
78e2398d7a09b408e02fed8cda3c215c15a561fc59bf3f7b0e57bbef9c732c72  mir_top/6_final.odb
