# Spare islands of the west half of the die removed
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getBBox] xMax] < $die_centre} {
    odb::dbInst_destroy $inst
  }
}
