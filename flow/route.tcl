# ======================================================================
# route.tcl : fill, detailed route and the hand-off files
# ======================================================================

set stage_input 7_global_route
source [file join [file dirname [info script]] settings.tcl]

# Stage checks of the tool
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# ---------------------------------------------------------------- views
# Setup is repaired at the slow corner and hold at both, as sign-off
# checks it.  The SRAM has a typical view only, which serves both.
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  set corner_libs($corner) {}
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend corner_libs($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]] 0]
    }
  }
  lappend corner_libs($corner) $lib_dir/$macro_master.lib
}
foreach file [concat $corner_libs(slow) [lrange $corner_libs(fast) 0 end-1]] {
  read_liberty $file
}

# ---------------------------------------------------------------- design
read_db $results_dir/$stage_input.odb

# Scan shift is timed beside the functional mode, so that hold repair
# covers the chains and their crossings too.  Each mode gets its scenes
# before its constraints, whose port budgets time the registers.
source $platform_dir/setRC.tcl
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_mode func
define_scene slow       -mode func  -liberty $corner_libs(slow)
define_scene fast       -mode func  -liberty $corner_libs(fast)
set_mode shift
define_scene shift_slow -mode shift -liberty $corner_libs(slow)
define_scene shift_fast -mode shift -liberty $corner_libs(fast)
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
file mkdir $reports_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- fill
# Fillers and decaps go in before detailed routing, since decaps added
# afterwards can break spacing to the wires.  Each threshold voltage
# needs its own fillers, which continue its implant.
set filler_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/route_placement.rpt

# ---------------------------------------------------------------- detailed route
# The seed is fixed, as is the thread count, so that runs repeat exactly.
set route_seed 1
detailed_route -output_drc $reports_dir/route_drc.rpt -or_seed $route_seed -verbose 1

# ---------------------------------------------------------------- outputs
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results_dir/8_routed.odb
write_def $results_dir/routed.def
write_verilog -include_pwr_gnd $results_dir/routed_pg.v
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/routed.v

# The kit has one set of extraction rules, so one SPEF serves the slow
# and the fast corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/routed.spef
read_spef $results_dir/routed.spef

# ---------------------------------------------------------------- reports
set report $reports_dir/route.rpt
report_worst_slack -max -digits 1        >  $report
report_tns -max -digits 1                >> $report
report_worst_slack -min -digits 1        >> $report
report_tns -min -digits 1                >> $report
report_clock_latency                     >> $report
report_clock_skew -setup                 >> $report
report_clock_skew -hold                  >> $report
report_design_area                       >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 \
  -format full_clock_expanded > $reports_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/route_limits.rpt
