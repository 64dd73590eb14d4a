73ce5c3526798379f2db7c7d5edaeffed58c86122c23854035c40a1a8d81c9d6  mir_part/6_final.def
7ed02bec24c4bf8735b15713d13c63a2df35ccfdf992b00949db461bff5611c4  mir_part/6_final.v
f0c672358f808e5cea561a0fedd1cac01a43d1ff19c67d513526326529966a30  mir_top/6_final.def
14e62c23e7ce7234d1c16fd218eb46275704d1c2c8e501662eece2a66ca139db  mir_top/6_final.v
