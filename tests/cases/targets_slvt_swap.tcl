# Bad threshold mix: every standard cell of the partition swapped for its SLVT twin
# (the spare gates are dont_touch, which swapMaster refuses, and stay as they are)
set block [dict get $blocks mir_part]
set db [[$block getChip] getDb]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && ![physical [$inst getMaster]] && ![$inst isDoNotTouch]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
