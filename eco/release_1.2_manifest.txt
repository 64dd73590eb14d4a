# Graffias-MIR hand-off views, written by mk/handoff.mk
commit 4b82d3c
database mir_part/6_final.odb sha256 f15c3f2594bd6431e307e286d883b95fa7524fc0822ff2ede317b3a3d12debb1
database mir_top/6_final.odb sha256 7fc9ed3ab96ad424606c90932c3cc35e67a945c14a2889c7f0277d262a409fdc
# mir_top.gds is the final stage's GDS, which holds the partitions' layout.
# The Liberty views are of the functional mode.
# One SPEF per level serves SS, TT and FF, since ASAP7 has one set of extraction rules.
# The SDC files are written at SS from the final databases, with the port budgets resolved.

level     file                         bytes  sha256
mir_part  mir_part.gds              49182238  f7c55c759e53e5cf1c8ccd6934292671f607be382a829d6be2f4c251fd4fbf3b
mir_part  mir_part.lef                 70169  05f40a6ffb027a9a7e80e0ac87f2b2ddfbf09b5ab0ad459065303dbe8d5ef7d0
mir_part  mir_part_ss.lib             360676  f24e441a3de3ec3cb877764267aa76a99da3116c26312a5734dfac2ce56d28a2
mir_part  mir_part_tt.lib             359978  3b71ba714b9c63a83e1e42001ea1f8fcebcdbd7129dd1d6de0085c8087faa353
mir_part  mir_part_ff.lib             359739  2b12d3646c70165dedd433c5cec4bda5c4a7b3d49d86de912f9ba11217b9a7c0
mir_part  mir_part.v                 3993857  7ed02bec24c4bf8735b15713d13c63a2df35ccfdf992b00949db461bff5611c4
mir_part  mir_part.spef             53110091  ba76674e9b699b3942f3bf6102fd6f295a8d21c9273daae804c5f91ce5e93634
mir_part  mir_part_func.sdc           169640  f72d9d5fd82e3ae4bf782c7bdf8e99d9890840be4aa7f2079d4b1e32cd615ccc
mir_part  mir_part_shift.sdc          557638  992db013b925e1101c427846ac58d1ef7006cbbd6cfc7d6906d93a65009c5e76
mir_top   mir_top.gds              113808542  d151aa1c106f10e71e3dab9a9d88063ca09bec35176387a6f57c49ac94a0715d
mir_top   mir_top.lef                 174776  2be476c7da524ccebf1bd8ad749554521195397ff0a3556c859a365907f04553
mir_top   mir_top_ss.lib              656721  6dfd7550e7204ab4ee649188b6e2d0b1531ceae65c56a9cec1e70b804f6fed77
mir_top   mir_top_tt.lib              656001  3b605295a32a7be213c6fdb901902b312264af263d5f7d3b8b462ddd629a4158
mir_top   mir_top_ff.lib              655609  97e61bd05da34c75dc984daf1b763920cc2e8136f7f235ec6b5f61af796f218d
mir_top   mir_top.v                  2121344  6be80da845bc08a6c5c25609a1acbdbd16288ce49d35945719aaa7cc01a7f134
mir_top   mir_top.spef              42279583  3b5d00e4ffda9169ac8c4ffa8d9f6bec67c587231d6315de63dd3d1bbf32cea4
mir_top   mir_top_func.sdc            414969  3c20c53ac70193d9b24d57c63c073c38d167cb5246c90dbd78b086d6e83fb3af
mir_top   mir_top_shift.sdc           616260  cadb51532c3e18f05915b6042703bf9532ee2d7fc14095a18efa0ae5cae7543e
