# ======================================================================
# fix_common.tcl : start table, checks and reports of the fix stage
# ======================================================================

set report $reports_dir/$fix_step.rpt
set file [open $report w]
close $file

proc note {text} {
  global report
  puts "fix: $text"
  set file [open $report a]
  puts $file $text
  close $file
}

# The database keeps the brackets of a name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# ---------------------------------------------------------------- start cells
# Every cell of release 1.3, fill included, with master, place and
# orientation, from the table of its final DEF
set start_state {}
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} { continue }
  lassign [regexp -all -inline {\S+} $line] name master x y orient
  dict set start_state $name [list $master [list $x $y] $orient]
}
close $file
set def_orient {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}

proc changed_cells {} {
  global block start_state def_orient
  set moved {}
  set resized {}
  set removed {}
  set added {}
  dict for {name state} $start_state {
    lassign $state master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne [dict get $def_orient $orient]} { lappend moved $name }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_state [$inst getName]]} { lappend added [$inst getName] }
  }
  return [list $added $removed $moved $resized]
}

proc change_summary {changes} {
  set text {}
  foreach kind {added removed moved resized} cells $changes {
    lappend text [format "%s %d (%s)" $kind [llength $cells] [join [lrange $cells 0 4] " "]]
  }
  return "cells [join $text {, }]"
}

proc report_touched {stage} {
  global touched reports_dir
  set file [open $reports_dir/fix_timing_$stage.rpt w]
  foreach name [lsort [dict keys $touched]] {
    set net [get_nets -quiet [db_name $name]]
    if {$net eq ""} { continue }
    foreach {delay scene} {max slow min fast} {
      set path [lindex [find_timing_paths -through $net -path_delay $delay -scenes $scene] 0]
      if {$path eq ""} {
        puts $file [format "%-34s %-4s %10s" $name $delay "unconstrained"]
      } else {
        puts $file [format "%-34s %-4s %10.1f %s" $name $delay [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $file
}

set filler_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
