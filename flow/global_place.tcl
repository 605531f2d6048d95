# ======================================================================
# global_place.tcl : timing-driven global placement and scan stitch
# ======================================================================

set stage_input 3_scan_swap
source [file join [file dirname [info script]] open.tcl]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- placement
# A grade may give the bank channels a lower density than the rest, by
# partial blockages that hold only through global placement: the placer
# then sends the excess to the centre rather than filling each channel to
# the common target. Detailed placement refuses the taps under them.
set channel_blockages {}
if {[info exists channel_density]} {
  set block [ord::get_db_block]
  set core_ly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set core_uy [ord::dbu_to_microns [[$block getCoreArea] yMax]]
  set share [expr {100.0 * $channel_density / $place_density}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} { continue }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set lx [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    } else {
      set lx [expr {[ord::dbu_to_microns [$box xMin]] - $bank_channel}]
    }
    lappend channel_blockages [create_blockage -region [list $lx $core_ly \
      [expr {$lx + $bank_channel - $macro_halo}] $core_uy] -max_density [format %.1f $share]]
  }
}
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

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
