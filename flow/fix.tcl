# ======================================================================
# fix.tcl : spare-cell pin edits of a metal-only fix
# ======================================================================

set stage_input start
set fix_step    fix
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]

set block [ord::get_db_block]

source [file join [file dirname [info script]] fix_common.tcl]

set changes [changed_cells]
if {[llength [concat {*}$changes]] > 0} {
  error "fix: the start database differs from its table: [change_summary $changes]"
}
note "start: [dict size $start_state] cells from $::env(START_CELLS), fill included, all in place"

# ---------------------------------------------------------------- fix list
set edits {}
set file [open $::env(FIX_LIST)]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] ne "edit"} { continue }
  lappend edits [lrange $words 1 4]
}
close $file
if {[llength $edits] == 0} { error "fix: no edit in $::env(FIX_LIST)" }

# ---------------------------------------------------------------- timing before
# Worst paths through every existing net that the fix touches, on the
# router's extraction of release 1.3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set touched {}
foreach edit $edits {
  lassign $edit instance pin old new
  foreach name [list $old $new] {
    if {$name ne "-"} { dict set touched $name 1 }
  }
}
report_touched before

# ---------------------------------------------------------------- edits
# Each pin leaves the net that the list names, or the edit stops the stage.
set created 0
foreach edit $edits {
  lassign $edit instance pin old new
  set inst [$block findInst [db_name $instance]]
  if {$inst eq "NULL"} { error "fix: no cell $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "fix: $instance has no pin $pin" }
  set on [$iterm getNet]
  set on_name [expr {$on eq "NULL" ? "-" : [plain_name [$on getName]]}]
  if {$on_name ne $old} { error "fix: $instance/$pin is on $on_name, not on $old" }
  set net [$block findNet [db_name $new]]
  if {$net eq "NULL"} {
    if {![string match fix_* $new]} { error "fix: no net $new" }
    set net [odb::dbNet_create $block $new]
    $net setSigType SIGNAL
    incr created
  }
  # spares and some clock nets are dont_touch, which the edit must pass
  $inst setDoNotTouch 0
  set held {}
  foreach other [list $on $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  if {$on ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach other $held { $other setDoNotTouch 1 }
}
note "[llength $edits] pin edits on [dict size $touched] nets: [expr {[dict size $touched] - $created}] existing, $created new"

# ---------------------------------------------------------------- check
# A test run changes one start cell here, named by LATE_CHANGE, so that
# the check below is seen to fail.
if {[info exists ::env(LATE_CHANGE)]} {
  source [file join [file dirname [info script]] bad_start.tcl]
}
set changes [changed_cells]
note "after the edits: [change_summary $changes]"
if {[llength [concat {*}$changes]] > 0} {
  error "fix: cells changed by the edits: [change_summary $changes]"
}

# ---------------------------------------------------------------- outputs
# The wiring is still release 1.3's; the router's session takes it from
# this DEF.
write_def $results_dir/edited.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/edited.v
set file [open $results_dir/connections.txt w]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  puts $file [concat [list [plain_name [$net getName]]] [lsort $pins]]
}
close $file
set file [open $results_dir/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
