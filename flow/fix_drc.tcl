# ======================================================================
# fix_drc.tcl : router's design rule check of changed areas
# ======================================================================

source [file join $::env(FLOW_DIR) settings.tcl]
source [file join $::env(FLOW_DIR) read_layout.tcl]

read_layout $::env(DRC_DEF)
set out_dir $::env(DRC_OUT)
file mkdir $out_dir

# ---------------------------------------------------------------- areas
set file [open $::env(DRC_BOXES)]
while {[gets $file line] >= 0} {
  lassign $line name x0 y0 x1 y1
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $out_dir/$name.rpt
  set report [open $out_dir/$name.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  puts "drc: $name ($x0 $y0) ($x1 $y1): $markers markers"
}
close $file
