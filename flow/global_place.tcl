# ======================================================================
# global_place.tcl : timing-driven global placement and scan stitch
# ======================================================================

set stage_input 3_scan_swap
source [file join [file dirname [info script]] open.tcl]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------- scan
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------- checks
# An endpoint is constrained when a clock or a set_max_delay bounds it;
# the timer's own list also holds those that a set_max_delay alone bounds.
catch {check_setup -verbose -unconstrained_endpoints -no_clock > $reports_dir/global_place_setup.rpt}
set unconstrained {}
set report [open $reports_dir/global_place_setup.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} { continue }
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
close $report
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
if {[regexp {unclocked|no clock} [read [open $reports_dir/global_place_setup.rpt]]]} {
  error "registers without a clock: see global_place_setup.rpt"
}

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} { error "$open_supplies supply pins are unconnected" }
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -floorplanning
}

write_db $results_dir/4_global_place.odb
write_def $results_dir/global_place.def
write_verilog $results_dir/global_place.v
