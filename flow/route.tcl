# ======================================================================
# route.tcl : fill, detailed route and the hand-off files
# ======================================================================

set stage_input 7_global_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]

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
