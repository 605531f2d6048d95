# ======================================================================
# floorplan.tcl : strip outline, macro row, pins and taps
# ======================================================================

set stage_input netlist
source [file join [file dirname [info script]] open.tcl]

# ---------------------------------------------------------------- outline
if {![file exists $::env(OUTLINE_FILE)]} {
  error "no frozen outline in $::env(OUTLINE_FILE): size the core first"
}
source $::env(OUTLINE_FILE)

initialize_floorplan -site $site_name -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  if {![regexp {(xch|itl|flow)_bank([0-3])[./]} [$inst getName] -> table bank]} {
    error "macro [$inst getName] belongs to no known bank"
  }
  dict set macros ${table}_bank$bank $inst
}
if {[dict size $macros] != [llength $macro_order]} {
  error "found [dict size $macros] macros, expected [llength $macro_order]"
}

set macro_width  [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getWidth]]
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getHeight]]

# Upright and centred in y; y on a multiple of the M4 pitch puts the
# macro's M4 pins on tracks.
set macro_y [expr {round(($core_ly + $core_uy - $macro_height) / 2.0 / 0.048) * 0.048}]

# West half from the west edge, pins facing east (mirrored); east half
# from the east end, pins facing west.  Each pin side keeps a channel.
set pitch [expr {$macro_width + $bank_channel}]
set west_x $core_lx
set east_x [expr {$core_ux - $east_end - 6 * $pitch + $bank_channel}]
foreach bank $macro_order {
  set index [lsearch $macro_order $bank]
  if {$index < 6} {
    set x [expr {$west_x + $index * $pitch}]
    set orient MY
  } else {
    set x [expr {$east_x + ($index - 6) * $pitch}]
    set orient R0
  }
  set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
  place_macro -macro_name [[dict get $macros $bank] getName] -location [list $x $macro_y] \
    -orientation $orient -exact
  [dict get $macros $bank] setPlacementStatus FIRM
}

set centre_lx [expr {$west_x + 6 * $pitch}]
set centre_ux [expr {$east_x - $bank_channel}]
set centre_mid [expr {($centre_lx + $centre_ux) / 2.0}]
puts [format "centre: %.2f to %.2f um, %.1f um long" $centre_lx $centre_ux [expr {$centre_ux - $centre_lx}]]

# ---------------------------------------------------------------- bank fences
# A fence holds each bank scheduler in the channel on its macro's pin
# side.  It needs all of the scheduler's cells named under its instance:
# fencing only the named registers of a flat netlist sends every bank
# path through the centre twice.
if {$bank_fences} {
  foreach bank $macro_order {
    set box [[dict get $macros $bank] getBBox]
    if {[lsearch $macro_order $bank] < 6} {
      set lx [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    } else {
      set lx [expr {[ord::dbu_to_microns [$box xMin]] - $bank_channel}]
    }
    set ux [expr {$lx + $bank_channel - $macro_halo}]
    set region [odb::dbRegion_create $block fence_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $lx] [$core yMin] [ord::microns_to_dbu $ux] [$core yMax]
    set group [odb::dbGroup_create $region fence_$bank]
    foreach inst [$block getInsts] {
      if {[regexp "^u_${bank}\[./\]" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
      }
    }
  }
}

# ---------------------------------------------------------------- keep-outs
# Rows above and below the macros are slivers: block them, and cut them
# with the halo so that no row gets left without a tap.
set gap_below [expr {$macro_y - $core_ly}]
set gap_above [expr {$core_uy - $macro_y - $macro_height}]
set halo_y $macro_halo
foreach gap [list $gap_below $gap_above] {
  if {$gap < $sliver_limit && $gap > $halo_y} { set halo_y $gap }
}
foreach bank $macro_order {
  set box [[dict get $macros $bank] getBBox]
  set lx [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  set ux [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  set lx [expr {max($lx, $core_lx)}]
  set ux [expr {min($ux, $core_ux)}]
  if {$gap_below > 0 && $gap_below < $sliver_limit} {
    create_blockage -region [list $lx $core_ly $ux $macro_y]
  }
  if {$gap_above > 0 && $gap_above < $sliver_limit} {
    create_blockage -region [list $lx [expr {$macro_y + $macro_height}] $ux $core_uy]
  }
}

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y [expr {$halo_y + $row_height}]

# ---------------------------------------------------------------- pins
# The pins were placed once from the constraints below and frozen with
# the outline in a pin file, whose places the chip's floorplan takes.
# Without a pin file named, they are placed from the constraints again.
if {[info exists ::env(PINS_FILE)] && $::env(PINS_FILE) ne ""} {
  if {![file exists $::env(PINS_FILE)]} {
    error "no pin file $::env(PINS_FILE)"
  }
  source $::env(PINS_FILE)
} else {
  set die_uy [ord::dbu_to_microns [[$block getDieArea] yMax]]
  place_pin -pin_name clk   -layer $pin_layer_ver -location [list [expr {$centre_mid - 0.48}] $die_uy] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $pin_layer_ver -location [list [expr {$centre_mid + 0.48}] $die_uy] -force_to_die_boundary

  # Each port's pins lie over its own quarter of the centre, above its skid buffer.
  set quarter [expr {($centre_ux - $centre_lx) / 4.0}]
  for {set port 0} {$port < 4} {incr port} {
    set lx [expr {$centre_lx + $port * $quarter}]
    set_io_pin_constraint -pin_names [get_ports event${port}_*] \
      -region top:[format %.2f $lx]-[format %.2f [expr {$lx + $quarter}]]
  }
  set_io_pin_constraint -pin_names [get_ports outlier_*] \
    -region bottom:[format %.2f $centre_lx]-[format %.2f $centre_ux]
  set_io_pin_constraint -pin_names [get_ports reg_*]  -region right:*
  set_io_pin_constraint -pin_names [get_ports scan_*] -region left:*
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

# Every signal port must have its pin
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} { continue }
  if {[llength [$term getBPins]] != 1} {
    error "[$term getName]: [llength [$term getBPins]] pins after pin placement"
  }
}

# ---------------------------------------------------------------- layers
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $results_dir/1_floorplan.odb
