# ======================================================================
# settings.tcl : layout settings by stage of the flow
# ======================================================================

set design           exchange_analytics
set platform_dir     $::env(PLATFORM_DIR)
set results_dir      $::env(RESULTS_DIR)
set reports_dir      $results_dir/reports

# ---------------------------------------------------------------- kit
set vt_flavours      {R L SL}
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.270
set tap_master       TAPCELL_ASAP7_75t_R
set macro_master     fakeram_256x128

# ---------------------------------------------------------------- floorplan
set target_util      0.53
set aspect_ratio     6.0
set core_margin      1.08
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# West to east; banks 0 and 1 of each table west of the centre.
set macro_order      {itl_bank0 itl_bank1 xch_bank0 xch_bank1 flow_bank0 flow_bank1
                      flow_bank2 flow_bank3 xch_bank2 xch_bank3 itl_bank2 itl_bank3}
set bank_channel     10.0
set bank_fences      0
set east_end         10.0
set macro_halo       1.0
set sliver_limit     14.0
set tap_distance     25

set pin_layer_hor    M4
set pin_layer_ver    M5
set signal_layers    M2-M7
set clock_layers     M4-M7

# ---------------------------------------------------------------- power grid
# VDD and VSS strap pairs on M8 and M9 repeat at a pitch that divides the
# bump pitch, so every pad sees the same straps.
set bump_pitch       50.0
set bump_first       25.0
set bump_pad         16.0
set strap_pair_pitch 10.0
set m9_width         1.6
set m8_width         1.6
set m7_width         0.544
set m7_pitch         10.0
set m6_width         0.288
set m6_pitch         5.4
set m5_width         0.12
set m5_pitch         5.4
set macro_m5_width   0.12
set macro_m5_pitch   2.16
set m8_m9_rc         {M8 8.4e-03 M9 8.9e-03}
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# ---------------------------------------------------------------- scan
set scan_chains      8
set scan_balance     0.10
set lockup_master    DLLx1_ASAP7_75t_R
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_en_fanout   40

# ---------------------------------------------------------------- placement
set place_density    0.62
set place_seed       1
set max_wire_length  200
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells       {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set route_adjustment 0.25

# ---------------------------------------------------------------- grade
# A grade of the block names a file of its own settings, read last.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
