# Bad floorplan: the ingress session macro unmirrored in place, so its pins face the west edge of the core
set inst [lindex [instances_matching [lindex [dict get $part_macro_pattern west] 0]] 0]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
