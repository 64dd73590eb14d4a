# Power grid
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, straps on M5 every 2.7 um and on M6 every 5.4 um. The
# partition's supply pins are its M6 straps, which the top reaches from M7.
# Inside the partition most of the static drop sat in the rails between M5
# straps (0.67% against its 0.5% share at 5.4 um), so the M5 straps are
# twice as dense as M6.
if {$level eq "mir_part"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "mir_top"} {
  # Top mesh on M7 to M9 over the whole die, partitions included. The cut
  # pitches keep the M6-M7 and M8-M9 via arrays within the deck's spacing.
  # The block draws about 3.6 W/mm2, and with straps every 21.6 um on M8
  # and M9 and every 10.8 um on M7 the top's drop was 4.6% against its 2%
  # share, so the mesh is four times denser on M8 and M9 (2 um is the
  # widest strap the deck allows there) and twice on M7.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0 -extend_to_boundary
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Macro grids
# SRAM supply pins are horizontal M4 bars. The core grid's M5 straps pass
# over the macros, and these grids add the M4-M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $used_macros($level) \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

if {$level eq "mir_top"} {
  # Partitions: their M6 pins meet the top's M7 straps
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $part_master
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen

require_supplies

write_stage 2_floorplan
