# Graffias-MIR hand-off views, written by mk/handoff.mk
commit d153439
database mir_part/6_final.odb sha256 1d31fa4ae431146ffde829f9f5e5f39296b23d3d8f6207ae14c9173ed12e2f32
database mir_top/6_final.odb sha256 9cf4e52a59630c9593a28e6e31b21e07798668ed88768548ab3a2ea64c996e55
# mir_top.gds is the final stage's GDS, which holds the partitions' layout.
# The Liberty views are of the functional mode.
# One SPEF per level serves SS, TT and FF, since ASAP7 has one set of extraction rules.
# The SDC files are written at SS from the final databases, with the port budgets resolved.

level     file                         bytes  sha256
mir_part  mir_part.gds              49182238  c3c762c660c96bd0b206ebb6352930af041e93b4ef5be2844c37cd5ffcc29037
mir_part  mir_part.lef                 70169  05f40a6ffb027a9a7e80e0ac87f2b2ddfbf09b5ab0ad459065303dbe8d5ef7d0
mir_part  mir_part_ss.lib             360676  f24e441a3de3ec3cb877764267aa76a99da3116c26312a5734dfac2ce56d28a2
mir_part  mir_part_tt.lib             359978  3b71ba714b9c63a83e1e42001ea1f8fcebcdbd7129dd1d6de0085c8087faa353
mir_part  mir_part_ff.lib             359739  2b12d3646c70165dedd433c5cec4bda5c4a7b3d49d86de912f9ba11217b9a7c0
mir_part  mir_part.v                 3993857  7ed02bec24c4bf8735b15713d13c63a2df35ccfdf992b00949db461bff5611c4
mir_part  mir_part.spef             53110090  ee6ce11d0f6bba9f3f344855f03291a6ea808fedf33c83904ec921fdbb7ac85e
mir_part  mir_part_func.sdc           169640  9e70964b1ead9365eab834a7a53465075298c1883c06795ff7ecc9ae89752666
mir_part  mir_part_shift.sdc          557638  bc4c87250fbd45bfdfdac342291973affedf39e4185c3abfa59997e56110790c
mir_top   mir_top.gds              113923778  ebde28bdb4fbf7fe53826d5b504ab10d66c9771af491c16cd4ebcd8ac39bf575
mir_top   mir_top.lef                 174776  97394a322265a0c3acaad252852acc859e329a06185060da7f578612ab1ce936
mir_top   mir_top_ss.lib              656727  e8466be582177f9d42b060c4fc8d4741a1ca43839059f9934da878c825be917e
mir_top   mir_top_tt.lib              655990  ae79ebccfd00b4c906063089efac6b4739e355ebd5ccf96f9344836d7e2e0c91
mir_top   mir_top_ff.lib              655596  6cb179137b29a3664019f99cf2146063a6d141e18ef5bd7d00b19973427f97bc
mir_top   mir_top.v                  2122777  5ab5e702f7d35325923773cdcda25c040ba8b1b1fc73ae182440f645e74d4572
mir_top   mir_top.spef              39536712  916cea2ab388f05bdae334e86dc3a83f123acb27c91b9098f3c8b925bf9a0da8
mir_top   mir_top_func.sdc            411193  958e84bde5a935e20a2d4168d37942c80841880efab228dfd9d5eafd93f00934
mir_top   mir_top_shift.sdc           612484  be5e4f4274eb81e8d8fc491489f857987481c418c2926afbf828566adbf287f0
