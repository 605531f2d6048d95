# ======================================================================
# views.tcl : abstract and timing views of the routed block
# ======================================================================

set stage_input [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_routed"}]
source [file join [file dirname [info script]] settings.tcl]

# Stage checks of the tool
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# ---------------------------------------------------------------- views
# One corner a session: with several loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib

# ---------------------------------------------------------------- design
read_db $results_dir/$stage_input.odb

# The views are timed without the constraints' driving cells, which
# would count the slow library's buffer into every arc of the model.
set source_sdc [open $::env(SDC_FILE)]
set view_sdc_file $results_dir/views_$corner.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc_file
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# ---------------------------------------------------------------- hand-off
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
