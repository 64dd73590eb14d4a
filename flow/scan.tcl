# Scan chains, stitched by location after global placement
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_1_spares.odb
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop behind a pin, through buffers and inverters only
proc driving_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
      return $driver
    }
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Domains
set domain [dict create]
set all_scan {}
foreach {clock count} $scan_chains($level) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
      if {[dict exists $domain [$inst getName]]} {
        error "scan: [$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
      }
      dict set domain [$inst getName] $clock
      lappend flops $inst
    }
  }
  dict set all_scan $clock $flops
}
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match {SDF*} $master] && ![dict exists $domain [$inst getName]]) || [string match {DFF*} $master]} {
    lappend left_out "[$inst getName] ($master)"
  }
}

# Synchronizer first stages: by name, or a flop fed straight from another domain.
# Each is followed in its chain by the flop that it feeds, so no chain ends on one.
set first_stage [dict create]
set second_of [dict create]
dict for {name clock} $domain {
  set inst [$block findInst $name]
  set source [driving_flop [$inst findITerm D]]
  set crossing [expr {$source ne "" && [dict exists $domain [$source getName]] && [dict get $domain [$source getName]] ne $clock}]
  set named 0
  foreach pattern $sync_first_pattern {
    if {[string match $pattern $name]} {
      set named 1
    }
  }
  if {$named || $crossing} {
    dict set first_stage $name 1
  }
}
dict for {name clock} $domain {
  set source [driving_flop [[$block findInst $name] findITerm D]]
  if {$source ne "" && [dict exists $first_stage [$source getName]] && [dict get $domain [$source getName]] eq $clock} {
    dict set second_of [$source getName] $name
  }
}

# Order
# Each chain takes a vertical stripe of its domain's flops, runs down the
# west half of the stripe and back up the east half, so that it starts and
# ends near the scan ports on the north edge.
proc stripe_order {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $placed $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

set chains {}
set seconds [dict values $second_of]
foreach {clock count} $scan_chains($level) {
  set flops {}
  foreach inst [dict get $all_scan $clock] {
    if {[lsearch -exact $seconds [$inst getName]] < 0} {
      lappend flops $inst
    }
  }
  set flops [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set flops [lmap item $flops {lindex $item 0}]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  set first [dict get $scan_first($level) $clock]
  for {set index 0} {$index < $count} {incr index} {
    set chain {}
    foreach inst [stripe_order [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]] {
      lappend chain $inst
      if {[dict exists $second_of [$inst getName]]} {
        lappend chain [$block findInst [dict get $second_of [$inst getName]]]
      }
    }
    # A chain never ends on a first stage: move it one place up
    if {[llength $chain] > 1 && [dict exists $first_stage [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    lappend chains [list [expr {$first + $index}] $clock $chain]
  }
}

# Stitch
# SDFH has only an inverting output, so every other flop of a chain holds
# its shifted bit inverted. The shift simulation allows for that.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

foreach item $chains {
  lassign $item port clock chain
  set net [[port_net "scan_in\[$port\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }

  # The scan output was tied low in the RTL: drop its driver and take the chain's end
  set bterm [port_net "scan_out\[$port\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        foreach other [$driver getITerms] {
          $other disconnect
        }
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# Chain report, read by the floorplan check and the shift simulation
set out [open $reports/scan_chains.txt w]
set list [open $reports/scan_chains.lst w]
foreach item $chains {
  lassign $item port clock chain
  puts $out "chain $port clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  puts $list "chain $port $clock [lmap inst $chain {$inst getName}]"
}
puts $out "first_stages [dict size $first_stage]"
puts $out "left_out [llength $left_out]"
foreach name $left_out {
  puts $out "left_out $name"
}
close $out
close $list
puts "scan: [llength $chains] chains, [dict size $domain] scan flops, [llength $left_out] flops left out"

write_stage 3_2_scan
