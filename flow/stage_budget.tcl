# ======================================================================
# stage_budget.tcl : worst paths of a stage by endpoint group
# ======================================================================

# After the tree the clocks are propagated and the routed wires extracted.
set stage_input $::env(BUDGET_STAGE)
set ::clock_tree_built [expr {$stage_input ni {4_global_place 5_placed}}]
source [file join [file dirname [info script]] open.tcl]

set budget_ps $::env(BUDGET_PS)
set report    $reports_dir/budget_$stage_input.rpt
set paths     $reports_dir/budget_${stage_input}_paths.rpt

# ---------------------------------------------------------------- parasitics
# Before the tree the clocks are ideal, so an arrival counts from the
# launch edge and reads directly against the logic budget.
if {$::clock_tree_built} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- groups
set groups [list \
  "flow record update"   [get_pins -quiet u_update.*/D] \
  "exchange decide"      [get_pins -quiet u_decide.*/D] \
  "event ingress"        [get_pins -quiet u_ingress*/D] \
  "SRAM clock gates"     [get_pins -quiet u_*_bank*.u_sram.u_clock_gate.u_icg/ENA] \
  "all registers"        [all_registers -data_pins]]

set file [open $report w]
puts $file [format "%-22s %8s %10s %10s %10s  %s" group endpoints slack_ps arrival_ps budget_ps endpoint]
close $file
set file [open $paths w]
close $file

foreach {name pins} $groups {
  if {[llength $pins] == 0} {
    error "stage_budget: no endpoint in group $name"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack   [expr {[get_property $path slack] * 1.0}]
  set arrival [expr {[get_property $path arrival] * 1.0}]
  set endpoint [get_full_name [get_property $path endpoint]]
  set file [open $report a]
  puts $file [format "%-22s %8d %10.1f %10.1f %10.1f  %s" $name [llength $pins] $slack $arrival $budget_ps $endpoint]
  close $file
  set file [open $paths a]
  puts $file "==== $name"
  close $file
  report_checks -to $pins -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $paths
}
puts [read [open $report]]
