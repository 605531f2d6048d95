# ======================================================================
# slvt_share.tcl : share of super-low threshold cells in a netlist
# ======================================================================

set usage "usage: slvt_share.tcl NETLIST LIMIT_PERCENT"
if {[llength $argv] != 2} {
  puts stderr $usage
  exit 2
}
lassign $argv netlist limit
if {![string is double -strict $limit]} {
  puts stderr $usage
  exit 2
}

# Tap, filler and decap cells carry no logic and would only dilute the
# share, so they are left out of both counts. Macros have no flavour and
# are counted apart.
set macro_masters {fakeram_256x128}
set physical      {TAPCELL* FILLER* DECAP*}

# ---------------------------------------------------------------- read
if {[catch {open $netlist r} channel]} {
  puts "FAIL  slvt_share  cannot read $netlist"
  exit 1
}
set text [read $channel]
close $channel

set modules [regexp -all -line {^\s*module\s} $text]
if {$modules != 1} {
  puts "FAIL  slvt_share  $netlist holds $modules modules, a flat netlist has one"
  exit 1
}

# ---------------------------------------------------------------- count
# An instance starts a line with its master and its name, which may be
# an escaped identifier, and opens its pin list.
foreach flavour {R L SL} { set count($flavour) 0 }
set macros   0
set skipped  0
set unknown  {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $text] {
  if {$master in {module input output inout wire assign}} { continue }
  if {$master in $macro_masters} {
    incr macros
    continue
  }
  if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $master -> cell flavour]} {
    lappend unknown $master
    continue
  }
  set is_physical 0
  foreach pattern $physical {
    if {[string match $pattern $cell]} { set is_physical 1 }
  }
  if {$is_physical} {
    incr skipped
  } else {
    incr count($flavour)
  }
}

# ---------------------------------------------------------------- verdict
# Every instance statement ends a line with its pin list, as does the
# module header, so the two counts must agree.
set total      [expr {$count(R) + $count(L) + $count(SL)}]
set read       [expr {$total + $skipped + $macros + [llength $unknown]}]
set statements [expr {[regexp -all -line {\);\s*$} $text] - $modules}]
if {$read != $statements} {
  puts "FAIL  slvt_share  $read instances read, but $statements statements in $netlist"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "FAIL  slvt_share  masters of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}
if {$total == 0} {
  puts "FAIL  slvt_share  no standard cells found in $netlist"
  exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells: %d logic (RVT %d, LVT %d, SLVT %d), %d physical left out, %d macros" \
  $total $count(R) $count(L) $count(SL) $skipped $macros]
set detail [format "%.2f %% SLVT (%d of %d cells), limit %.1f %%" $share $count(SL) $total $limit]
if {$share <= $limit} {
  puts "PASS  slvt_share  $detail"
  exit 0
}
puts "FAIL  slvt_share  $detail"
exit 1
