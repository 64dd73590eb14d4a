# Cell, flop and macro counts from the final databases: openroad -no_init -no_splash -exit -threads 2 scripts/size_report.tcl

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_root $flow_root/build
if {[info exists ::env(BUILD_ROOT)] && $::env(BUILD_ROOT) ne ""} {
  set build_root [file normalize $::env(BUILD_ROOT)]
}
set levels {mir_part mir_top}
set part_master mir_part

proc fail {message} {
  puts stderr "size_report: $message"
  exit 1
}

# Databases
set missing {}
foreach level $levels {
  set path($level) $build_root/$level/6_final.odb
  if {![file isfile $path($level)]} {
    lappend missing $path($level)
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# Kinds
set physical_kinds {taps fillers decaps ties}
set cell_kinds {flops clock_gates latches clock_buffers hold_buffers repair_cells logic}
set labels {
  instances      "all instances"
  taps           "tap cells"
  fillers        "fillers"
  decaps         "decaps"
  ties           "tie cells"
  cells          "standard cells"
  flops          "flops"
  scan_flops     "scan flops"
  clock_gates    "clock gates"
  latches        "latches"
  clock_buffers  "clock tree buffers"
  hold_buffers   "hold buffers"
  repair_cells   "repair cells"
  logic          "logic cells"
  flop_inverters "inverters on flop outputs"
  srams          "SRAM macros"
  partitions     "partitions"
}
set repair_pattern {^(place|rebuffer|split|clone|wire|load_slew|max_cap|max_length|input|output)\d+$|_input_buffer\d*$}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [$inst getName]
  if {[$master isBlock]} {
    return [expr {$cell eq $::part_master ? "partitions" : "srams"}]
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
    return taps
  }
  if {[string match DECAP* $cell]} {
    return decaps
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $cell]} {
    return fillers
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $cell]} {
    return ties
  }
  if {$type ni {CORE NONE}} {
    fail "[$inst getName] has a master of type $type ($cell)"
  }
  if {[string match ICG* $cell]} {
    return clock_gates
  }
  if {[regexp {^(ASYNC_)?S?DFF|^SDF} $cell]} {
    return flops
  }
  if {[regexp {^D[HL]L} $cell]} {
    return latches
  }
  if {[drives_clock $inst] || [regexp {^(clkbuf|delaybuf)_} $name]} {
    return clock_buffers
  }
  if {[regexp {^hold\d+$} $name]} {
    return hold_buffers
  }
  if {[regexp $::repair_pattern $name]} {
    return repair_cells
  }
  return logic
}

# Units
# Synthesis flattens the partition and most of the top, so a logic cell
# mostly carries a made-up name (_12345_). Such a cell goes to the unit
# that most of its loads belong to, found through buffers and other
# unnamed logic. A register on a submodule's output takes the name of
# the net above it, so it lands in the level's own row.
set unit_depth 1
if {[info exists ::env(SIZE_UNIT_DEPTH)] && $::env(SIZE_UNIT_DEPTH) ne ""} {
  set unit_depth $::env(SIZE_UNIT_DEPTH)
  if {![string is integer -strict $unit_depth] || $unit_depth < 1} {
    fail "SIZE_UNIT_DEPTH must be a whole number from 1, not $unit_depth"
  }
}
proc named_unit {name} {
  set path [lrange [split $name .] 0 end-1]
  return [join [lrange $path 0 [expr {$::unit_depth - 1}]] .]
}

proc load_unit {inst} {
  if {[dict exists $::unit_of $inst]} {
    return [dict get $::unit_of $inst]
  }
  dict set ::unit_of $inst ""
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      dict incr votes "(output ports)"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set unit [unit_of_cell [$load getInst]]
      if {$unit ne ""} {
        dict incr votes $unit
      }
    }
  }
  set best ""
  foreach unit [lsort [dict keys $votes]] {
    if {$best eq "" || [dict get $votes $unit] > [dict get $votes $best]} {
      set best $unit
    }
  }
  dict set ::unit_of $inst $best
  return $best
}

proc unit_of_cell {inst} {
  set name [$inst getName]
  set unit [named_unit $name]
  if {$unit ne ""} {
    return $unit
  }
  set kind [dict get $::kinds $inst]
  if {$kind in {flops clock_gates latches}} {
    return "(own registers)"
  }
  if {$kind in {logic hold_buffers repair_cells}} {
    return [load_unit $inst]
  }
  return ""
}

# Hold buffers by their loads at the end of the buffer chain
proc hold_target {inst} {
  set targets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend targets ports
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      switch [dict get $::kinds $next] {
        srams - partitions {lappend targets macros}
        flops - latches - clock_gates {lappend targets registers}
        hold_buffers - repair_cells {lappend targets [hold_target $next]}
        default {lappend targets logic}
      }
    }
  }
  foreach target {macros registers logic ports} {
    if {$target in $targets} {
      return $target
    }
  }
  return logic
}

# Counts
foreach level $levels {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path($level)} message]} {
    fail "cannot read $path($level): $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path($level) holds no block"
  }
  set block [$chip getBlock]

  set count [dict create instances 0 cells 0 scan_flops 0]
  foreach kind [concat $physical_kinds $cell_kinds srams partitions] {
    dict set count $kind 0
  }
  set kinds [dict create]
  set masters [dict create]
  set repair_names [dict create]
  foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    dict set kinds $inst $kind
    dict incr count instances
    dict incr count $kind
    if {$kind in $cell_kinds} {
      dict incr count cells
    }
    if {$kind eq "flops" && [string match SDF* [[$inst getMaster] getName]]} {
      dict incr count scan_flops
    }
    if {$kind in {srams partitions}} {
      dict incr masters [[$inst getMaster] getName]
    }
    if {$kind eq "repair_cells"} {
      regsub {\d+$} [$inst getName] {} prefix
      dict incr repair_names $prefix
    }
  }
  if {[dict get $count cells] == 0} {
    fail "$path($level) holds no standard cells"
  }

  # The kit's scan flop has only an inverted output, so most flops drive an inverter
  set flop_inverters 0
  foreach inst [$block getInsts] {
    if {[dict get $kinds $inst] ne "logic" || ![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [dict get $kinds [$driver getInst]] eq "flops"} {
          incr flop_inverters
        }
      }
    }
  }
  dict set count flop_inverters $flop_inverters

  set hold_targets [dict create macros 0 registers 0 logic 0 ports 0]
  foreach inst [$block getInsts] {
    if {[dict get $kinds $inst] eq "hold_buffers"} {
      dict incr hold_targets [hold_target $inst]
    }
  }

  set unit_of [dict create]
  set units [dict create]
  foreach inst [$block getInsts] {
    set kind [dict get $kinds $inst]
    switch $kind {
      flops - clock_gates - latches - logic {set column $kind}
      hold_buffers {set column hold}
      default {continue}
    }
    set unit [unit_of_cell $inst]
    if {$unit eq ""} {
      set unit "(no load)"
    }
    dict update units $unit row {
      dict incr row $column
    }
  }

  set figures($level) $count
  set macro_masters($level) $masters
  set repairs($level) $repair_names
  set holds($level) $hold_targets
  set unit_rows($level) $units
  odb::dbDatabase_destroy $db
}

set part_count [expr {[dict exists $macro_masters(mir_top) $part_master] ? [dict get $macro_masters(mir_top) $part_master] : 0}]
if {$part_count == 0} {
  fail "$path(mir_top) holds no $part_master instance"
}
foreach key [dict keys $figures(mir_part)] {
  dict set figures(block) $key [expr {$part_count * [dict get $figures(mir_part) $key] + [dict get $figures(mir_top) $key]}]
}
dict set figures(block) partitions $part_count
dict for {target cells} $holds(mir_part) {
  dict set holds(block) $target [expr {$part_count * $cells + [dict get $holds(mir_top) $target]}]
}

proc unit_field {row column} {
  return [expr {[dict exists $row $column] ? [dict get $row $column] : 0}]
}

# Unit rows: named units first, then the level's own registers and cells
# without a unit, then the buffers that are counted apart
proc unit_table {level} {
  set rows {}
  set named {}
  set other {}
  foreach unit [dict keys $::unit_rows($level)] {
    if {[string index $unit 0] eq "("} {
      lappend other $unit
    } else {
      lappend named $unit
    }
  }
  foreach unit [concat [lsort -dictionary $named] [lsort $other]] {
    set row [dict get $::unit_rows($level) $unit]
    set flops [unit_field $row flops]
    set gates [expr {[unit_field $row clock_gates] + [unit_field $row latches]}]
    set logic [unit_field $row logic]
    lappend rows [list $unit $flops $gates $logic [expr {$flops + $gates + $logic}] [unit_field $row hold]]
  }
  foreach kind {clock_buffers hold_buffers repair_cells} {
    set cells [dict get $::figures($level) $kind]
    lappend rows [list "([dict get $::labels $kind])" 0 0 0 $cells 0]
  }
  return $rows
}

# Listing
proc line {indent label value} {
  puts [format "%-34s %9s" "[string repeat { } $indent]$label" $value]
}

foreach level {mir_part mir_top block} {
  set count $figures($level)
  if {$level eq "block"} {
    puts "block: $part_count x mir_part + mir_top"
  } else {
    puts "$level: $path($level)"
  }
  line 2 [dict get $labels instances] [dict get $count instances]
  foreach kind $physical_kinds {
    line 2 [dict get $labels $kind] [dict get $count $kind]
  }
  line 2 [dict get $labels cells] [dict get $count cells]
  foreach kind $cell_kinds {
    line 4 [dict get $labels $kind] [dict get $count $kind]
    if {$kind eq "hold_buffers"} {
      dict for {target cells} $holds($level) {
        line 6 "toward $target" $cells
      }
    }
    if {$kind eq "flops"} {
      line 6 [dict get $labels scan_flops] [dict get $count scan_flops]
    }
    if {$kind eq "logic"} {
      line 6 [dict get $labels flop_inverters] [dict get $count flop_inverters]
    }
    if {$kind eq "repair_cells" && $level ne "block"} {
      foreach prefix [lsort [dict keys $repairs($level)]] {
        line 6 "$prefix*" [dict get $repairs($level) $prefix]
      }
    }
  }
  line 2 [dict get $labels srams] [dict get $count srams]
  if {$level ne "block"} {
    foreach master [lsort [dict keys $macro_masters($level)]] {
      if {$master ne $part_master} {
        line 4 $master [dict get $macro_masters($level) $master]
      }
    }
  }
  line 2 [dict get $labels partitions] [dict get $count partitions]
  if {$level ne "block"} {
    # The last column gives the hold buffers, counted in their own row, by the unit they feed
    puts [format "  %-24s %7s %7s %7s %7s %7s" unit flops gates logic cells hold]
    foreach row [unit_table $level] {
      puts [format "  %-24s %7d %7d %7d %7d %7d" {*}$row]
    }
  }
  puts ""
}

# Tables for the plan, with SIZE_FORMAT=rst
proc rst_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [concat [list $header] [list RULE] $rows] {
    if {$row eq "RULE"} {
      lappend lines $rule
      continue
    }
    set fields {}
    set index 0
    foreach field $row {
      lappend fields [format "%-*s" [lindex $widths $index] $field]
      incr index
    }
    lappend lines [string trimright [join $fields " "]]
  }
  lappend lines $rule
  puts [join $lines "\n"]
  puts ""
}

proc grouped {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

if {[info exists ::env(SIZE_FORMAT)] && $::env(SIZE_FORMAT) eq "rst"} {
  set rows {}
  foreach key [concat cells $cell_kinds srams] {
    set row [list [string totitle [dict get $labels $key] 0 0]]
    foreach level {mir_part mir_top block} {
      lappend row [grouped [dict get $figures($level) $key]]
    }
    lappend rows $row
  }
  rst_table {Item {``mir_part``, each} ``mir_top`` Block} $rows

  foreach level {mir_part mir_top} {
    set rows {}
    foreach row [unit_table $level] {
      lassign $row unit flops gates logic cells
      if {[string index $unit 0] eq "("} {
        set unit [string totitle [string range $unit 1 end-1] 0 0]
      } else {
        set unit ``$unit``
      }
      if {$cells == 0} {
        continue
      }
      lappend rows [list $unit [grouped $flops] [grouped $gates] [grouped $logic] [grouped $cells]]
    }
    rst_table [list "``$level`` unit" Flops {Clock gates} {Logic cells} Cells] $rows
  }
}
