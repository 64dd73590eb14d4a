f15c3f2594bd6431e307e286d883b95fa7524fc0822ff2ede317b3a3d12debb1  mir_part/6_final.odb
7fc9ed3ab96ad424606c90932c3cc35e67a945c14a2889c7f0277d262a409fdc  mir_top/6_final.odb
