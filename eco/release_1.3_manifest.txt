# Graffias-MIR hand-off views, written by mk/handoff.mk
commit 4318261
database mir_part/6_final.odb sha256 f15c3f2594bd6431e307e286d883b95fa7524fc0822ff2ede317b3a3d12debb1
database mir_top/6_final.odb sha256 de78c55f6f45daa18b6e66062f011bcc3ab04d089ec10c6f2ee688982d8f41c0
# mir_top.gds is the final stage's GDS, which holds the partitions' layout.
# The Liberty views are of the functional mode.
# One SPEF per level serves SS, TT and FF, since ASAP7 has one set of extraction rules.
# The SDC files are written at SS from the final databases, with the port budgets resolved.

level     file                         bytes  sha256
mir_part  mir_part.gds              49182238  240711f2ed1f70c0cdaf631a12e7d885264524cebfc8ef839d0a865f4c1eb5d1
mir_part  mir_part.lef                 70169  05f40a6ffb027a9a7e80e0ac87f2b2ddfbf09b5ab0ad459065303dbe8d5ef7d0
mir_part  mir_part_ss.lib             360676  f24e441a3de3ec3cb877764267aa76a99da3116c26312a5734dfac2ce56d28a2
mir_part  mir_part_tt.lib             359978  3b71ba714b9c63a83e1e42001ea1f8fcebcdbd7129dd1d6de0085c8087faa353
mir_part  mir_part_ff.lib             359739  2b12d3646c70165dedd433c5cec4bda5c4a7b3d49d86de912f9ba11217b9a7c0
mir_part  mir_part.v                 3993857  7ed02bec24c4bf8735b15713d13c63a2df35ccfdf992b00949db461bff5611c4
mir_part  mir_part.spef             53110091  c1528a957a5bb8c992762444cc01c320cde5cbed942babf9aace7b65f21bbfee
mir_part  mir_part_func.sdc           169640  9e70964b1ead9365eab834a7a53465075298c1883c06795ff7ecc9ae89752666
mir_part  mir_part_shift.sdc          557638  bc4c87250fbd45bfdfdac342291973affedf39e4185c3abfa59997e56110790c
mir_top   mir_top.gds              113881988  d1d072ab4d707f5d17970f071f03581499ac56d39fbfc9923d0702f17e8a53cf
mir_top   mir_top.lef                 174776  97394a322265a0c3acaad252852acc859e329a06185060da7f578612ab1ce936
mir_top   mir_top_ss.lib              656727  f13016176512aa1e48d4f19f937189e8a4028eb684dde3d3cda81b0eefd45b58
mir_top   mir_top_tt.lib              655987  765a39cd7e0f0da1501ab1daf879f2fa2cda6e61397334631423da8129c818a4
mir_top   mir_top_ff.lib              655593  ca1d5d82476a6fe8a2e5cfb565745a4459591e44db394a32e4454df3bd7d923e
mir_top   mir_top.v                  2122282  14e62c23e7ce7234d1c16fd218eb46275704d1c2c8e501662eece2a66ca139db
mir_top   mir_top.spef              39457029  0c47ad8560915b922ecc624c86866ad2605603f4f57c2137bf49968c81a4c07b
mir_top   mir_top_func.sdc            401905  8731e8a63489e097c776946ead5d1c0151c926d8ef0a4c49de6149358dcf2588
mir_top   mir_top_shift.sdc           603196  d3a96a57f7644e218fd298f74032696c3ac72ad17afdf0c2d48c99fdc9b246b2
