# Bump feed points of the top's grid, printed as [power] sources for the top's sign-off configuration
#
# Usage: DB=build/mir_top/2_floorplan.odb OUT=sources.toml openroad -no_init -exit scripts/power_sources.tcl

# Each rail gets a bump every 43.2 um in x and y (on every eighth of its M9
# straps, which stand 5.4 um apart), staggered against the other rail's. A
# bump is a 16 um pad, so its feed points run along the M9 strap under it,
# 4 um apart.
set bump_pitch 43.2
set pad_size 16.0
set point_step 4.0

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

set out [open $::env(OUT) w]
set first_row [expr {$pad_size / 2 + 2.0}]
set row_offset(VDD) 0.0
set row_offset(VSS) [expr {$bump_pitch / 2}]

foreach rail {VDD VSS} {
  # Centres of the rail's M9 straps, west to east
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] < 2} {
    error "power_sources: $rail has [llength $straps] M9 straps"
  }
  set pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]
  set every [expr {max(1, int(round($bump_pitch / $pitch)))}]

  set points {}
  set bumps 0
  for {set y [expr {$first_row + $row_offset($rail)}]} {$y < $die_height - $pad_size / 2} {set y [expr {$y + $bump_pitch}]} {
    set row [expr {int(round(($y - $first_row) / ($bump_pitch / 2)))}]
    for {set index [expr {($row % 2) * ($every / 2)}]} {$index < [llength $straps]} {incr index $every} {
      set centre [lindex $straps $index]
      incr bumps
      # Every strap of the rail under the pad takes points
      foreach x $straps {
        if {abs($x - $centre) > $pad_size / 2} {
          continue
        }
        for {set dy [expr {-$pad_size / 2}]} {$dy <= $pad_size / 2} {set dy [expr {$dy + $point_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
        }
      }
    }
  }
  puts $out "# $rail: $bumps bumps, [llength $points] feed points"
  puts $out "sources.$rail = \[[join $points {, }]\]"
}
close $out
