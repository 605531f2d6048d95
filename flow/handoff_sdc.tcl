# ======================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ======================================================================

source [file join [file dirname [info script]] handoff_timing.tcl]

set sdc_file $::env(SDC_FILE)
read_sdc $sdc_file
write_port_slacks $::env(HANDOFF_SIGNOFF_SLACKS)

# ---------------------------------------------------------------- arrivals
# The sign-off constraints count each port budget from the clock arrival
# at a reference register, the one nearest the mean of the port
# registers.  The timer takes that register's late arrival for -max and
# its early arrival for -min, so both are kept.
set source [open $sdc_file]
set text [read $source]
close $source

set arrival_clocks {}
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  dict set arrival_clocks $name $clock
}
if {![dict size $arrival_clocks]} {
  error "handoff_sdc: $sdc_file takes no clock arrival from at_mean_arrival"
}

set arrivals {}
dict for {name clock} $arrival_clocks {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff_sdc: at_mean_arrival $clock gave no reference register ($words)"
  }
  set pin [lindex $words $at+1]
  set pin_name [get_full_name $pin]
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at $pin_name in:\n$report"
  }
  set mean [mean_clock_arrival $clock]
  dict set arrivals $name [dict create clock $clock pin $pin_name early $early late $late mean $mean]
  puts [format "arrival  %-8s %-6s %-8s early %8.3f  late %8.3f  mean of all registers %8.3f  at %s" \
          $::env(HANDOFF_MODE) $corner $clock $early $late $mean $pin_name]
}

# ---------------------------------------------------------------- rewrite
# Each line is copied unless it sources a file, sets the clock tree flag
# or takes an arrival.  A line that uses an arrival in any other form
# stops the run, so that no budget is left counting from the wrong edge.
regsub -all {if\s*\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s*\{\s*(set_propagated_clock[^\n]*)\n\s*\}} \
  $text {\1} text

set header [list \
  "# Written by flow/handoff_sdc.tcl from $sdc_file, with the clock arrival at" \
  "# the port registers of the final layout at the $corner corner ($tag) in ps." \
  "# The file holds for that layout and corner only, and reads no other file." \
  ""]
set lines $header
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
    set helper [open $sourced]
    set helper_text [read $helper]
    close $helper
    if {![regexp {proc\s+(::)?at_mean_arrival\s} $helper_text]} {
      error "handoff_sdc: $sdc_file sources $sourced, which must be written into the file"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set arrival [dict get $arrivals $name]
    lappend lines [format "# %s reaches the reference register at %.3f (early) and %.3f (late)," \
                     $clock [dict get $arrival early] [dict get $arrival late]]
    lappend lines "# added to the budgets of inputs and taken from those of outputs"
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(-?[0-9.]+)(\s.*)$} \
         $line -> indent command gap name gap2 side gap3 budget rest] && [dict exists $arrivals $name]} {
    set arrival [dict get $arrivals $name]
    set offset [dict get $arrival [expr {$side eq "max" ? "late" : "early"}]]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [format %.3f [expr {$budget + $sign * $offset}]]
    lappend lines "$indent$command$gap-clock [dict get $arrival clock]$gap2-$side$gap3$delay$rest"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
    error "handoff_sdc: cannot turn into numbers: $line"
  }
  foreach name [dict keys $arrivals] {
    if {[regexp "\\\$$name\\M" $line]} {
      error "handoff_sdc: cannot turn into numbers: $line"
    }
  }
  lappend lines $line
}

set output [open $::env(HANDOFF_SDC) w]
puts -nonewline $output [join $lines "\n"]
close $output

# ---------------------------------------------------------------- record
set record [open $::env(HANDOFF_ARRIVALS) w]
puts $record "mode\tcorner\tclock\tearly_ps\tlate_ps\tmean_ps\treference"
dict for {name arrival} $arrivals {
  puts $record [join [list $::env(HANDOFF_MODE) $corner [dict get $arrival clock] [dict get $arrival early] \
                        [dict get $arrival late] [format %.3f [dict get $arrival mean]] [dict get $arrival pin]] "\t"]
}
close $record
