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
# From the centre outward on each side: the high output queue macro, the
# output's channel and the low queue macro facing it. The allocator's
# channel between the two high queue macros has no macro pins. The queue
# macros, shorter than the strip, leave a corridor below them.
set cluster_width 120.0
set allocator_channel 12.0
set centre_x [expr {$die_width / 2}]

proc cluster_layout {centre_channel side_channel} {
  set layout {}
  foreach {side step} {west -1 east 1} {
    set x [expr {$::centre_x + $step * $centre_channel / 2}]
    set channel_index 0
    foreach {pattern orient} [dict get $::top_macro_row $side] {
      set inst [lindex [instances_matching $pattern] 0]
      if {$inst eq ""} {
        error "top_regions: no macro matches $pattern"
      }
      set width [um [[$inst getMaster] getWidth]]
      set height [um [[$inst getMaster] getHeight]]
      set lx [snap [expr {$step < 0 ? $x - $width : $x}] $::site_width]
      # The output queue macros, shorter than the strip, sit against its
      # north edge. Below them runs a corridor in which M2 and M4 carry the
      # strip's buses past the cluster.
      set ly [snap_up [expr {$::strip_bottom + ($::strip_height - $height) / 2}] $::row_height $::core_ly]
      if {$height < $::strip_height - 2 * $::row_height} {
        set ly [expr {$::core_ly + floor(($::strip_top - $height - $::core_ly) / $::row_height + 1e-9) * $::row_height}]
      }
      lappend layout [list $inst $lx $ly $width $height $orient]
      # Pins on the outer side face a channel; a back on the outer side abuts the next macro
      set pins_outward [expr {($orient eq "R0") == ($step < 0)}]
      set gap $::top_back_gap
      if {$pins_outward} {
        set gap $side_channel
      }
      set x [expr {$x + $step * ($width + $gap)}]
    }
  }
  return $layout
}

# Encapsulation macros
# Each stands at one end of the strip, beyond the last bus that runs along
# it. Anywhere else its full height would leave only M6 for the strip's
# horizontal nets, and with both macros beside the allocator the top's
# global route overflowed by 12,649, and by 6,162 with them at the
# cluster's ends.
set end_boxes {}
foreach {side entries} $top_end_macros {
  foreach {pattern orient} $entries {
    set inst [lindex [instances_matching $pattern] 0]
    if {$inst eq ""} {
      error "top_regions: no macro matches $pattern"
    }
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set lx [expr {$side eq "west" ? $core_lx : $core_lx + floor(($core_ux - $width - $core_lx) / $site_width + 1e-9) * $site_width}]
    set ly [snap_up [expr {$strip_bottom + ($strip_height - $height) / 2}] $row_height $core_ly]
    place_block $inst $lx $ly $orient
    dict set end_boxes $side [list $lx [expr {$lx + $width}]]
  }
}

# The two output channels take what the macros and the allocator's channel
# leave of the cluster's width
set layout [cluster_layout $allocator_channel 0.0]
set macro_span [expr {[tcl::mathfunc::max {*}[lmap item $layout {expr {[lindex $item 1] + [lindex $item 3]}}]] - \
  [tcl::mathfunc::min {*}[lmap item $layout {lindex $item 1}]]}]
set output_channel [expr {($cluster_width - $macro_span) / 2}]
set layout [cluster_layout $allocator_channel $output_channel]
foreach item $layout {
  lassign $item inst lx ly width height orient
  place_block $inst $lx $ly $orient
}

# Channels between facing macros, west to east
set channels {}
set ordered [lsort -real -index 1 $layout]
foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
  set lx [expr {[lindex $left 1] + [lindex $left 3]}]
  set ux [lindex $right 1]
  if {$ux - $lx > 2 * $macro_halo + $site_width} {
    lappend channels [list $lx $ux]
  }
}
if {[llength $channels] != 3} {
  error "top_regions: expected three channels in the centre cluster, found [llength $channels]"
}

# One fence a channel: output 0's logic in the west channel, the allocator
# in the middle and output 1's logic in the east. Each fence is sized at the
# target utilization over the strip's full height and centred in its
# channel. The rest of the channel is left to the hold buffers of the macro
# pins and to repeaters.
set fences {}
foreach {name pattern} {output0 u_queue0.* centre u_alloc.* output1 u_queue1.*} channel $channels {
  lassign $channel channel_lx channel_ux
  set members [member_instances [list $pattern]]
  set area [expr {([cell_area $members] + [island_area full [dict get $spare_clocks(mir_top) $name]]) / $top_region_util}]
  set width [expr {$area / $rows_height}]
  set ly $strip_bottom
  set uy $core_uy
  # A fence narrower than a few sites is made shorter instead
  if {$width < $top_min_channel_rows} {
    set width $top_min_channel_rows
    set height [expr {$area / $width}]
    set ly [expr {($strip_bottom + $core_uy - $height) / 2}]
    set uy [expr {$ly + $height}]
  }
  set middle [expr {($channel_lx + $channel_ux) / 2}]
  if {$width > $channel_ux - $channel_lx - 2 * $macro_halo} {
    error "top_regions: fence $name ([format %.2f $width] um) does not fit its channel"
  }
  lappend fences $name [list [list [expr {$middle - $width / 2}] $ly [expr {$middle + $width / 2}] $uy]] $members
  puts [format "top_regions: channel %s %.2f um wide" $name [expr {$channel_ux - $channel_lx}]]
}

# Register corner at the west end of the strip
set corner_members [member_instances $top_corner_pattern]
set corner_width [expr {([cell_area $corner_members] + [island_area full [dict get $spare_clocks(mir_top) corner]]) / $top_region_util / $rows_height}]
set corner_lx [expr {[lindex [dict get $end_boxes west] 1] + $macro_halo}]
set corner_boxes [list [list $corner_lx $strip_bottom [snap [expr {$corner_lx + $corner_width}] $site_width] $core_uy]]

# Fences: members are placed inside and all other cells outside. Cells that
# later steps add inside a fence join it before legalization.
foreach {name boxes members} [concat $fences [list corner $corner_boxes $corner_members]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    # Fence edges on the site and row grid. The width and height are
    # rounded to whole sites and rows, within the core: cutting both ends
    # inward took up to a site and two rows off the narrow centre fence,
    # 2.5% of its area (clean-24).
    set width [expr {round(($ux - $lx) / $site_width) * $site_width}]
    set height [expr {round(($uy - $ly) / $row_height) * $row_height}]
    set lx [snap_up $lx $site_width $core_lx]
    set ly [snap_up $ly $row_height $core_ly]
    set ux [expr {min($lx + $width, $core_lx + floor(($core_ux - $core_lx) / $site_width + 1e-9) * $site_width)}]
    set uy [expr {min($ly + $height, $core_ly + floor(($core_uy - $core_ly) / $row_height + 1e-9) * $row_height)}]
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
