# ======================================================================
# place.tcl : repair, detailed placement and placed timing
# ======================================================================

set stage_input 4_global_place
source [file join [file dirname [info script]] open.tcl]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# ---------------------------------------------------------------- legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports_dir/placement.rpt

# ---------------------------------------------------------------- timing
# Clocks are ideal until the tree is built.
estimate_parasitics -placement
report_worst_slack -max > $reports_dir/placed_slack.rpt
report_tns >> $reports_dir/placed_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/placed_limits.rpt
report_design_area > $reports_dir/placed_area.rpt

# ---------------------------------------------------------------- congestion
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports_dir/congestion.rpt

write_db $results_dir/5_placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
