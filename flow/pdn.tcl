# ======================================================================
# pdn.tcl : bump-aligned power mesh from the rails to M9
# ======================================================================

set stage_input 1_floorplan
source [file join [file dirname [info script]] open.tcl]

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- offsets
# Bumps sit on a 50 um grid from (25, 25) um, so a strap pair pitch that
# divides 50 um puts the same pattern under every pad.  VDD straps are
# centred a quarter pitch before each bump line and VSS a quarter after,
# and every 16 um pad covers straps of both nets.  Offsets count from
# the core's corner to a strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
proc pair_offset {origin first pitch width} {
  set centre [expr {$first - $pitch / 4.0}]
  set centre [expr {$centre - floor(($centre - $origin - $width / 2.0) / $pitch) * $pitch}]
  return [format %.3f [expr {$centre - $origin}]]
}

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [pair_offset $core_lx $bump_first $m7_pitch $m7_width]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $strap_pair_pitch \
  -offset [pair_offset $core_ly $bump_first $strap_pair_pitch $m8_width] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pair_pitch \
  -offset [pair_offset $core_lx $bump_first $strap_pair_pitch $m9_width] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---------------------------------------------------------------- macro grid
# M5 straps cross the macros' M4 supply stripes and meet the core's M6.
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
global_connect

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $reports_dir/pdn_$net.rpt
}

write_db $results_dir/2_pdn.odb
