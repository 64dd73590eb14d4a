# Floorplan: die, scan flops, macros, pins, rows and taps
source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc snap_up {value pitch {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

# Scan flops
# Each plain flop becomes its scan twin under the same name, so that the
# register names of the netlist survive. The scan enable is wired now and
# the scan inputs by the stitch after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "floorplan: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [dict get $scan_swap $master_name]]
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die
set site_width 0.054
set row_height 0.27
if {$level eq "mir_part"} {
  # The width is fixed by the row of four partitions at the top. The height
  # gives the target utilization of the free core over the cell area, and
  # never less than the macro columns need.
  set die_width $part_die_width
  set core_width [expr {$die_width - 2 * $core_margin}]
  set column_height 0.0
  foreach pattern [dict get $part_macro_pattern west] {
    set inst [lindex [instances_matching $pattern] 0]
    if {$inst eq ""} {
      error "floorplan: no macro matches $pattern"
    }
    set column_height [expr {$column_height + [um [[$inst getMaster] getHeight]] + $part_macro_gap}]
  }
  set core_height [expr {($cell_area / $part_target_util + $macro_area) / $core_width}]
  set core_height [expr {max($core_height, $column_height + 10.0)}]
  set die_height [snap_up [expr {$core_height + 2 * $core_margin}] $row_height]
} else {
  # Four partitions in a row along the south edge, the strip above them
  set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_matching "u_part*"]]
  if {[llength $parts] != 4} {
    error "floorplan: expected four partitions, found [llength $parts]"
  }
  set part_width [um [[[lindex $parts 0] getMaster] getWidth]]
  set part_height [um [[[lindex $parts 0] getMaster] getHeight]]
  # The strip's height is set by its tallest macro with a keep-out on each side
  set strip_macro_height 0.0
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ne $part_master} {
      set strip_macro_height [expr {max($strip_macro_height, [um [[$inst getMaster] getHeight]])}]
    }
  }
  set strip_height [expr {$strip_macro_height + 2 * $macro_halo + $core_margin}]
  set die_width $top_die_width
  set die_height [snap_up [expr {$top_south_margin + $part_height + $strip_height}] $row_height]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# Macros
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

if {$level eq "mir_part"} {
  # Ingress column on the west edge and egress on the east, each with the
  # session pair to the south and the bucket above it. Macro pins sit on the
  # left edge of the LEF, so the west column is mirrored to face the logic.
  foreach {side orient} {west MY east R0} {
    set y $core_ly
    foreach pattern [dict get $part_macro_pattern $side] {
      set inst [lindex [instances_matching $pattern] 0]
      set width [um [[$inst getMaster] getWidth]]
      set height [um [[$inst getMaster] getHeight]]
      if {$side eq "west"} {
        set x $core_lx
      } else {
        set x [expr {$core_ux - $width}]
      }
      place_block $inst $x [snap_up $y $row_height $core_ly] $orient
      set y [expr {[snap_up $y $row_height $core_ly] + $height + $part_macro_gap}]
    }
  }
} else {
  # Partitions west to east along the south edge
  set row_width [expr {4 * $part_width + 3 * $top_channel}]
  set x [snap [expr {($die_width - $row_width) / 2}] $site_width]
  foreach inst $parts {
    place_block $inst $x $top_south_margin R0
    set x [expr {$x + $part_width + $top_channel}]
  }
  set strip_ly [expr {$top_south_margin + $part_height}]

  # Channels between the partitions stay plain. Without a blockage, repair
  # buffers on nets from the west pins to the far partitions were placed in
  # them, and the nets between those buffers crossed the partitions, where
  # the top has no horizontal layer.
  # The rows in them are cut away before the taps go in.
  foreach left [lrange $parts 0 end-1] right [lrange $parts 1 end] {
    set channel_lx [[$left getBBox] xMax]
    set channel_ux [[$right getBBox] xMin]
    set channel_uy [[$left getBBox] yMax]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $channel_uy || [$box xMax] <= $channel_lx || [$box xMin] >= $channel_ux} {
        continue
      }
      set site [$row getSite]
      set site_step [$row getSpacing]
      set name [$row getName]
      lassign [$row getOrigin] origin_x origin_y
      set orient [$row getOrient]
      set row_ux [$box xMax]
      odb::dbRow_destroy $row
      set west_sites [expr {($channel_lx - $origin_x) / $site_step}]
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_step
      }
      set east_x [expr {$origin_x + int(ceil(double($channel_ux - $origin_x) / $site_step)) * $site_step}]
      set east_sites [expr {($row_ux - $east_x) / $site_step}]
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_step
      }
    }
  }

  # Centre cluster and register corner
  source $flow_root/flow/top_regions.tcl
}

require_legal_macros

# Pins
# Each group is spread evenly over its span, on the layer's tracks, in the
# order given: buses from bit 0 upwards, west to east or south to north.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_pin_row {names edge from to} {
  if {$edge in {north south}} {
    set layer $::pin_layer_vertical
    set pitch 0.048
    set offset 0.012
    set size {0.024 0.384}
  } else {
    set layer $::pin_layer_horizontal
    set pitch 0.048
    set offset 0.012
    set size {0.384 0.024}
  }
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    # The location is the pin's centre, half a pin length inside the die
    set inset 0.192
    switch $edge {
      north { set location [list $track [expr {$::die_height - $inset}]] }
      south { set location [list $track $inset] }
      west { set location [list $inset $track] }
      east { set location [list [expr {$::die_width - $inset}] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    set position [expr {$position + $step}]
  }
}

proc trigger_ports {prefix} {
  return [port_names [list ${prefix}_valid ${prefix}_session* ${prefix}_length* ${prefix}_handle* ${prefix}_timestamp*]]
}

if {$level eq "mir_part"} {
  # Triggers on the south edge between the macro columns, ingress west
  set column_width [um [[[lindex [instances_matching [lindex [dict get $part_macro_pattern west] 0]] 0] getMaster] getWidth]]
  set logic_lx [expr {$core_lx + $column_width + $macro_halo}]
  set logic_ux [expr {$core_ux - $column_width - $macro_halo}]
  set middle [expr {($logic_lx + $logic_ux) / 2}]
  place_pin_row [trigger_ports trig_ig] south $logic_lx $middle
  place_pin_row [trigger_ports trig_eg] south $middle $logic_ux

  # North edge: the clock at the centre, ingress descriptors and the
  # configuration requests to the west, replies, resets, straps, test and
  # egress descriptors to the east
  set centre [expr {$die_width / 2}]
  place_pin_row clk north [expr {$centre - 0.024}] [expr {$centre + 0.024}]
  set west_names [port_names {desc_ig_valid desc_ig_data* desc_ig_ready cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set east_names [port_names {cfg_ack cfg_rdata* rst_n part_id* scan_en test_mode scan_in* scan_out* desc_eg_valid desc_eg_data* desc_eg_ready}]
  place_pin_row $west_names north 2.0 [expr {$centre - 0.5}]
  place_pin_row $east_names north [expr {$centre + 0.5}] [expr {$die_width - 2.0}]
} else {
  # Triggers under their partition, each straight below the partition pin
  # that it feeds, so in the partition's order
  foreach inst $parts {
    set index [string index [$inst getName] end]
    foreach dir {ig eg} {
      foreach name [trigger_ports trig_$dir$index] {
        set pin [string map [list trig_$dir$index trig_$dir] $name]
        set box [[$inst findITerm $pin] getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        place_pin_row [list $name] south [expr {$x - 0.024}] [expr {$x + 0.024}]
      }
    }
  }

  # Mirror outputs on the north edge above their output queue
  foreach {output patterns} $top_mirror_macros {
    set span {}
    foreach pattern $patterns {
      set box [[lindex [instances_matching $pattern] 0] getBBox]
      lappend span [um [$box xMin]] [um [$box xMax]]
    }
    set lx [tcl::mathfunc::min {*}$span]
    set ux [tcl::mathfunc::max {*}$span]
    place_pin_row [port_names [list mirror${output}_valid mirror${output}_data* mirror${output}_credit]] north $lx $ux
  }

  # Clock at the northwest corner, the register port and test ports west.
  # The west end of the strip holds an encapsulation macro, so these pins
  # sit below the strip, beside the first partition, and reach the register
  # corner through the margin west of it.
  place_pin_row clk north 2.0 2.1
  set west_names [port_names {reg_clk reg_rst_n rst_n csr_req csr_write csr_addr* csr_wdata* csr_ack csr_rdata* scan_en test_mode scan_in* scan_out*}]
  place_pin_row $west_names west [expr {$strip_ly - 60.0}] [expr {$strip_ly - 1.0}]
}

# Rows, keep-outs and taps
# Rows are cut around every macro by the halo, which is the keep-out for
# standard cells. Taps every 25 um keep each cell within the kit's 30 um.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Figures
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set out [open $reports/floorplan.txt w]
puts $out [format "die_um %.3f %.3f" $die_width $die_height]
puts $out [format "core_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "utilization_free_core %.3f" [expr {$cell_area / ($core_area - $macro_area)}]]
puts $out [format "utilization_core %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $out
puts [format "floorplan: cells %.0f um2 over the free core: %.1f%%" $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]

write_stage 2_1_floorplan
