# ======================================================================
# read_layout.tcl : read a final layout from a database or a DEF
# ======================================================================

proc read_layout {layout} {
  global platform_dir vt_flavours macro_master
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
    return
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_def $layout
}
