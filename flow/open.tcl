# ======================================================================
# open.tcl : kit views and the design for one stage
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------- views
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib

# ---------------------------------------------------------------- design
if {$stage_input eq "netlist"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $results_dir/$stage_input.odb
}

if {![info exists read_constraints] || $read_constraints} {
  read_sdc $::env(SDC_FILE)
}
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis.
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
file mkdir $reports_dir

# Stage checks of the tool
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
