# ======================================================================
# global_route.tcl : global route and repair on routed estimates
# ======================================================================

set stage_input 6_cts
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

# ---------------------------------------------------------------- global route
# The route must end without overflow: a congested route fails here,
# before any time goes into detailed routing.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports_dir/global_route_congestion.rpt

# ---------------------------------------------------------------- repair
# Slew keeps a fifth of its limit in hand for the routed wires.
set setup_margin 0
set hold_margin  10
set slew_margin  20
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/global_route_congestion.rpt
check_placement -verbose -report_file_name $reports_dir/global_route_placement.rpt

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
set report $reports_dir/global_route.rpt
report_worst_slack -max -digits 1        >  $report
report_tns -max -digits 1                >> $report
report_worst_slack -min -digits 1        >> $report
report_tns -min -digits 1                >> $report
report_clock_skew -setup                 >> $report
report_design_area                       >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 \
  -format full_clock_expanded > $reports_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/global_route_limits.rpt

write_db $results_dir/7_global_route.odb
