73ce5c3526798379f2db7c7d5edaeffed58c86122c23854035c40a1a8d81c9d6  mir_part/6_final.def
7ed02bec24c4bf8735b15713d13c63a2df35ccfdf992b00949db461bff5611c4  mir_part/6_final.v
fcf6c9f9b9b08e4324fbcc27aa9c6c949a7c184f1ee233bc7c9cf4bd27465751  mir_top/6_final.def
6be80da845bc08a6c5c25609a1acbdbd16288ce49d35945719aaa7cc01a7f134  mir_top/6_final.v
