# ======================================================================
# picture.tcl : layout and congestion pictures of a layout
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_def $results_dir/$stage.def

set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}

# ---------------------------------------------------------------- layout
# Cells are drawn only at a fine scale; the picture is shrunk afterwards.
save_image -resolution 0.1 {*}$hidden $results_dir/${stage}_full.png

# ---------------------------------------------------------------- congestion
# Estimated from the placement; the router's own map is in the reports.
save_image -width 1400 {*}$hidden \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $results_dir/${stage}_congestion.png
