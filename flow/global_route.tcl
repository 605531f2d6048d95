# ======================================================================
# global_route.tcl : global route and repair on routed estimates
# ======================================================================

set stage_input 6_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]

# ---------------------------------------------------------------- global route
# The route must end without overflow: a congested route fails here,
# before any time goes into detailed routing.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports_dir/global_route_congestion.rpt

# ---------------------------------------------------------------- repair
# Slew keeps a fifth of its limit in hand for the routed wires.  Hold
# keeps 5 ps, since flat timing at the top reads hold inside a block 4 to
# 6 ps worse than the block alone.
set setup_margin 0
set hold_margin  5
set slew_margin  20
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
# The kit's delay cells are barred from every other step as slow cells,
# which is what a hold fix wants.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold  -hold_margin  $hold_margin
set_dont_use [get_lib_cells $hold_cells]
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
