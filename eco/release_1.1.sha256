f73533c5e31ed3c68910a086bc6d9a8de3685e7e1479138aba84de724298f822  mir_part/6_final.odb
1dd94b79b7f0a2dc0a85b51ea7ae4404c2305bb7df8c8c5ce81ddcb5f894175f  mir_top/6_final.odb
