# Stand-in for a release 1.2 level: one spare island added to a routed release 1.1 database
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
load_stage $::env(FIXTURE_SOURCE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_routing_layers -clock $clock_routing_layers($level)
set block [ord::get_db_block]
set db [ord::get_db]

# Island place
# The island goes into the free stretch of a row, within 15 um of the
# driver of FIXTURE_NEAR, that fits it nearest to that driver. Fillers
# come out first and are put back after the route.
set near [$block findNet $::env(FIXTURE_NEAR)]
if {$near eq "NULL"} {
  error "fixture: no net $::env(FIXTURE_NEAR)"
}
set driver_box [[[driver_of $near] getInst] getBBox]
set target_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
set target_y [$driver_box yMin]
remove_fillers

set kinds {inv INVx1 inv INVx1 inv INVx1 nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_vt]
set width [$tie_master getWidth]
foreach {kind cell} $kinds {
  incr width [[$db findMaster ${cell}_ASAP7_75t_$primary_vt] getWidth]
}

set reach 15000
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {abs([$box yMin] - $target_y) > $reach} {
    continue
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set best ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  if {abs($y - $target_y) > $reach} {
    continue
  }
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
  set left [$row_box xMin]
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span start end
    set x [expr {max($left, min($start - $width, $target_x - $width / 2))}]
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
    if {$x + $width <= $start} {
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y [$row getOrient]]
      }
    }
    set left [expr {max($left, $end)}]
  }
}
if {$best eq ""} {
  error "fixture: no free stretch of [expr {$width / 1000.0}] um within reach"
}
lassign $best distance x y orient
set island_x $x

# Island cells, named and tied as the spares stage does
if {![info exists ::env(FIXTURE_DIR)]} {
  global_route -start_incremental
}
set low [odb::dbNet_create $block spare_0_low_0]
set tie [odb::dbInst_create $block $tie_master spare_0_tie_0]
[$tie findITerm L] connect $low
set count [dict create]
set cells [list $tie]
foreach {kind cell} $kinds {
  set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  dict set count $kind [expr {$index + 1}]
  set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$primary_vt] spare_0_${kind}_$index]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  lappend cells $inst
}
foreach inst $cells {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
global_connect
if {![info exists ::env(FIXTURE_DIR)]} {
  global_route -end_incremental
}
puts [format "fixture: island spare_0 at %.3f %.3f um, %.1f um from the driver of %s" \
  [expr {$island_x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}] [$near getName]]

# Route and fill
# With FIXTURE_DIR set, the tie net is left for the trial's own route of
# touched nets (eco/spare_trial.tcl, steps route and final, with TRIAL_DIR
# on that folder). Otherwise the router runs on the whole level.
set violations 0
if {![info exists ::env(FIXTURE_DIR)]} {
  set violations [detailed_route_eco $reports/fixture_route_drc.rpt fixture]
}
fill_routed

# Gates and ties are dont_touch as in the spares stage. Set after the
# supply connection, which skips dont_touch cells.
set keep {}
foreach inst $cells {
  $inst setDoNotTouch 1
  lappend keep [$inst getName]
}
if {$violations != 0} {
  error "fixture: detailed route left $violations violations"
}

if {[info exists ::env(FIXTURE_DIR)]} {
  set folder $::env(FIXTURE_DIR)
  file mkdir $folder
  foreach {name items} [list touched.txt [$low getName] dont_touch.txt $keep] {
    set out [open $folder/$name w]
    puts $out [join $items "\n"]
    close $out
  }
  write_db $folder/1_change.odb
  write_def $folder/1_change.def
  puts "fixture: wrote $folder/1_change.odb and .def for the route"
} else {
  write_db $::env(FIXTURE_OUT)
  puts "fixture: wrote $::env(FIXTURE_OUT)"
}
