73ce5c3526798379f2db7c7d5edaeffed58c86122c23854035c40a1a8d81c9d6  mir_part/6_final.def
7ed02bec24c4bf8735b15713d13c63a2df35ccfdf992b00949db461bff5611c4  mir_part/6_final.v
f8c8abc116b2f2f625287a2df6806ef2d93d051123e74ab02531a0d3d8923af5  mir_top/6_final.def
5ab5e702f7d35325923773cdcda25c040ba8b1b1fc73ae182440f645e74d4572  mir_top/6_final.v
