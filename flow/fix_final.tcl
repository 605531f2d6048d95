# ======================================================================
# fix_final.tcl : checks and outputs of the routed metal-only fix
# ======================================================================

set stage_input routed
set fix_step    fix_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]

set block [ord::get_db_block]

source [file join [file dirname [info script]] fix_common.tcl]

# ---------------------------------------------------------------- connections
# Every net keeps the pins that the edits gave it.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

set expected {}
set file [open $results_dir/connections.txt]
while {[gets $file line] >= 0} {
  dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $file
set differ {}
foreach net [$block getNets] {
  set name [plain_name [$net getName]]
  if {![dict exists $expected $name]} {
    lappend differ "$name (not in the edited layout)"
  } elseif {[net_pins $net] ne [dict get $expected $name]} {
    lappend differ $name
  }
}
if {[llength $differ] > 0 || [dict size $expected] != [llength [$block getNets]]} {
  error "fix: [llength $differ] nets differ from the edited layout's connections, first [lrange $differ 0 4]"
}
note "connections: [dict size $expected] nets as the edits left them"

# ---------------------------------------------------------------- start cells
# A test run changes one start cell here, named by LATE_CHANGE, so that
# the check below is seen to fail.
if {[info exists ::env(LATE_CHANGE)]} {
  source [file join [file dirname [info script]] bad_start.tcl]
}
set changes [changed_cells]
note "after routing: [change_summary $changes]"
if {[llength [concat {*}$changes]] > 0} {
  error "fix: cells changed after routing: [change_summary $changes]"
}

# ---------------------------------------------------------------- timing after
set touched {}
set file [open $results_dir/touched.txt]
foreach name [split [string trim [read $file]] \n] { dict set touched $name 1 }
close $file

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_touched after

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1         >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1         >> $report
set_mode shift
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
set_mode func

# ---------------------------------------------------------------- clock branches
# The used flops' clock branches run below the clock rule's layers, so
# their clock paths are reported at SS and FF beside those of the chain
# neighbours on the same leaf.
set flops {}
set file [open $::env(FIX_LIST)]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "cell" && [lindex $words 2] eq "SDF"} { lappend flops [lindex $words 1] }
  if {[lindex $words 0] eq "edit" && [lindex $words 4] eq "fix_enable_n_1" && [lindex $words 2] eq "SI"} {
    lappend flops [lindex $words 1]
  }
}
close $file
set branches $reports_dir/fix_clock_branches.rpt
close [open $branches w]
foreach flop $flops {
  foreach scene {slow fast} {
    foreach delay {max min} {
      report_checks -to [get_pins [db_name $flop]/D] -path_delay $delay -scenes $scene \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $branches
    }
  }
}

# ---------------------------------------------------------------- outputs
write_db $results_dir/fix.odb
write_verilog -include_pwr_gnd $results_dir/final_pg.v
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/final.v
