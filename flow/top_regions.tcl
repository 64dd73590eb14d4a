# The strip above the partitions: the centre cluster's macros and the two regions of the top's own logic
#
# Sourced by the floorplan with the die set and the partitions placed.

set strip_top [expr {$core_uy - $macro_halo}]
set strip_bottom [expr {$strip_ly + $macro_halo}]
set strip_height [expr {$strip_top - $strip_bottom}]
# Rows run from the partitions' keep-out to the top of the core
set rows_height [expr {$core_uy - $strip_bottom}]

proc member_instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Centre cluster
# From the centre outward on each side: the encapsulation macro facing the
# allocator, back to back with the high output queue macro, which faces the
# low one across a channel. Three channels carry the logic: the allocator's
# between the encapsulation macros, and one between each queue pair. Their
# width is chosen so that the cluster's rows, those above and below the
# shorter queue macros included, come to the target utilization.
set centre_members [member_instances $top_centre_pattern]
set centre_area [cell_area $centre_members]
set centre_x [expr {$die_width / 2}]

proc cluster_layout {channel} {
  set layout {}
  foreach {side step} {west -1 east 1} {
    set x [expr {$::centre_x + $step * $channel / 2}]
    foreach {pattern orient} [dict get $::top_macro_row $side] {
      set inst [lindex [instances_matching $pattern] 0]
      if {$inst eq ""} {
        error "top_regions: no macro matches $pattern"
      }
      set width [um [[$inst getMaster] getWidth]]
      set height [um [[$inst getMaster] getHeight]]
      set lx [snap [expr {$step < 0 ? $x - $width : $x}] $::site_width]
      set ly [snap_up [expr {$::strip_bottom + ($::strip_height - $height) / 2}] $::row_height $::core_ly]
      lappend layout [list $inst $lx $ly $width $height $orient]
      # Pins on the outer side face a channel; a back on the outer side abuts the next macro
      set pins_outward [expr {($orient eq "R0") == ($step < 0)}]
      set x [expr {$x + $step * ($width + ($pins_outward ? $channel : $::top_back_gap))}]
    }
  }
  return $layout
}

# Row area inside the cluster's span, row by row, outside the macros' keep-outs
proc cluster_rows {layout} {
  set lx [tcl::mathfunc::min {*}[lmap item $layout {lindex $item 1}]]
  set ux [tcl::mathfunc::max {*}[lmap item $layout {expr {[lindex $item 1] + [lindex $item 3]}}]]
  set area 0.0
  for {set y $::strip_bottom} {$y + $::row_height <= $::core_uy + 1e-6} {set y [expr {$y + $::row_height}]} {
    set blocked {}
    foreach item $layout {
      lassign $item inst mlx mly width height
      if {$y < $mly + $height + $::macro_halo && $y + $::row_height > $mly - $::macro_halo} {
        lappend blocked [list [expr {$mlx - $::macro_halo}] [expr {$mlx + $width + $::macro_halo}]]
      }
    }
    set free [expr {$ux - $lx}]
    set reach $lx
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span from to
      set from [expr {max($from, $reach)}]
      set to [expr {min($to, $ux)}]
      if {$to > $from} {
        set free [expr {$free - ($to - $from)}]
        set reach $to
      }
    }
    set area [expr {$area + $free * $::row_height}]
  }
  return $area
}

set low [expr {2 * $macro_halo + $top_min_channel_rows}]
set high 40.0
for {set step 0} {$step < 30} {incr step} {
  set channel [expr {($low + $high) / 2}]
  if {$centre_area / [cluster_rows [cluster_layout $channel]] > $top_region_util} {
    set low $channel
  } else {
    set high $channel
  }
}
set channel $high
set layout [cluster_layout $channel]
foreach item $layout {
  lassign $item inst lx ly width height orient
  place_block $inst $lx $ly $orient
}

# The centre fence is the cluster less its macros and their keep-outs: the
# channels at full height, and the rows above and below each shorter macro.
# The placer would otherwise spread the fence's cells over the macros.
set centre_boxes {}
set ordered [lsort -real -index 1 $layout]
foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
  set lx [expr {[lindex $left 1] + [lindex $left 3] + $macro_halo}]
  set ux [expr {[lindex $right 1] - $macro_halo}]
  if {$ux - $lx > $site_width} {
    lappend centre_boxes [list $lx $strip_bottom $ux $core_uy]
  }
}
foreach item $layout {
  lassign $item inst mlx mly width height
  set lx [expr {$mlx - $macro_halo}]
  set ux [expr {$mlx + $width + $macro_halo}]
  if {$mly - $macro_halo - $strip_bottom > $row_height} {
    lappend centre_boxes [list $lx $strip_bottom $ux [expr {$mly - $macro_halo}]]
  }
  if {$core_uy - ($mly + $height + $macro_halo) > $row_height} {
    lappend centre_boxes [list $lx [expr {$mly + $height + $macro_halo}] $ux $core_uy]
  }
}

# Register corner at the west end of the strip
set corner_members [member_instances $top_corner_pattern]
set corner_width [expr {[cell_area $corner_members] / $top_region_util / $rows_height}]
set corner_boxes [list [list $core_lx $strip_bottom [snap [expr {$core_lx + $corner_width}] $site_width] $core_uy]]

# Fences: members are placed inside and all other cells outside. Cells that
# later steps add inside a fence join it before legalization.
foreach {name boxes members} [list centre $centre_boxes $centre_members corner $corner_boxes $corner_members] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    # Fence edges on the site and row grid
    set lx [snap_up $lx $site_width $core_lx]
    set ux [expr {$core_lx + floor(($ux - $core_lx) / $site_width + 1e-9) * $site_width}]
    set ly [snap_up $ly $row_height $core_ly]
    set uy [expr {$core_ly + floor(($uy - $core_ly) / $row_height + 1e-9) * $row_height}]
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "top_regions: %s in %d boxes, %.0f um2, %d cells, %.0f um2 of cells" $name [llength $boxes] $area \
    [llength $members] [cell_area $members]]
}
puts [format "top_regions: centre channels %.2f um" $channel]
