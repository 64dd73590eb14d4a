# Synthesis of one level: yosys -c flow/synth.tcl, with LEVEL set
yosys -import
source [file join [file dirname [info script]] config.tcl]

set reports $build_dir/reports
file mkdir $reports

# Cell views
set synth_libs [liberty_files SS $synth_vts]
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name [dict keys $macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_view $name lib]
}

# RTL
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions]
if {$level eq "mir_top"} {
  # The partition is hardened on its own, so the top sees only its ports
  lappend slang_args --blackboxed-module $part_master --keep-hierarchy
}
read_slang {*}$slang_args {*}[rtl_files $level]
hierarchy -check -top $level
if {$level eq "mir_top"} {
  blackbox $part_master
}

# The modules of the top's two regions stay whole through mapping, so that
# their cells carry the instance name by which the floorplan finds them
set region_modules {}
if {$level eq "mir_top"} {
  set instances [lsort -unique [lmap pattern [concat $top_centre_pattern $top_corner_pattern] {lindex [split $pattern .] 0}]]
  foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    foreach instance $instances {
      if {[string match "*\$$level.$instance" $module]} {
        setattr -mod -set keep_hierarchy 1 $module
        lappend region_modules $module
      }
    }
  }
  if {[llength $region_modules] != [llength $instances]} {
    error "synth: found [llength $region_modules] of the [llength $instances] region modules"
  }
}

# splitnets leaves the top's wires in an order that differs from run to
# run: three syntheses of one commit gave three top netlists, with other
# internal net numbers in u_cfg, u_queue0 and u_queue1, and each clean
# build another layout. Sorting the design after it, six syntheses (three
# at once, in different build folders) gave one netlist. The partition's
# netlist repeats without it and is left as it is.
proc sort_top {} {
  if {$::level eq "mir_top"} {
    yosys sort
  }
}

# Generic synthesis
synth -top $level -flatten -booth -noabc -run :fine \
  -extra-map $platform_dir/../common/lcu_kogge_stone.v
synth -top $level -flatten -booth -noabc -run fine:check \
  -extra-map $platform_dir/../common/lcu_kogge_stone.v
opt -purge

# Registers keep their RTL names, which equivalence and the scan step rely on
splitnets
sort_top
yosys rename -wire t:*DFF*

# Flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lindex [dict get $cell_libs $primary_vt SS] end]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic
# The flow's delay script balances deep XOR and AND-OR trees (the LFSR's
# 32-step advance, the refill product) that area-recovering scripts leave
# as chains.
setundef -zero
set constraints $build_dir/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $out "set_load $abc_load"
close $out
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
sort_top
opt_clean -purge

# Region modules are flattened last, each cell named under its instance
foreach module $region_modules {
  yosys rename -enumerate -pattern _%_ $module
  setattr -mod -unset keep_hierarchy $module
}
if {[llength $region_modules]} {
  flatten
  opt_clean -purge
}

# Ties and pass-through wires
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge

# The partition is built with its default parameters, and a netlist that
# names them on its instances can't be read by the timer
if {$level eq "mir_top"} {
  set dump [tee -q -s result.string dump t:$part_master]
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    setparam -unset $name t:$part_master
  }
}

# Checks and counts
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args \
  -liberty [macro_view [lindex $used_macros($level) 0] lib] \
  -liberty [macro_view [lindex $used_macros($level) 1] lib]
set cells [llength [split [string trim [tee -q -s result.string select -list t:* ]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF* t:SDF*]] "\n"]]
set gates [llength [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"]]
set out [open $reports/synth_counts.txt w]
puts $out "cells $cells"
puts $out "flops $flops"
puts $out "clock_gates $gates"
close $out
puts "synth: $level has $cells cells, $flops flops and $gates clock gates"

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
