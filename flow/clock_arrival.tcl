# ======================================================================
# clock_arrival.tcl : clock insertion delay at the port registers
# ======================================================================

set stage_input [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "9_eco"}]
source [file join [file dirname [info script]] settings.tcl]

# Stage checks of the tool
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# ---------------------------------------------------------------- views
# One corner a session, both modes.
set corner $::env(CLOCK_CORNER)
set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*]] 0]
  }
}
lappend libs $lib_dir/$macro_master.lib
foreach file $libs {
  read_liberty $file
}

# ---------------------------------------------------------------- design
read_db $results_dir/$stage_input.odb

set_mode func
define_scene func  -mode func  -liberty $libs
set_mode shift
define_scene shift -mode shift -liberty $libs

set spef $::env(CLOCK_SPEF)
read_spef -corner func  $spef
read_spef -corner shift $spef

set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

# ======================================================================
# Port registers
# ======================================================================

# A port register captures from a data input or launches to an output
# under the mode's own budgets. The reset pins are asynchronous and
# scan_en is held by case analysis, so neither counts.
set static_ports {clk reg_clk rst_n reg_rst_n scan_en}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $static_ports} { lappend data_inputs $port }
}

proc port_registers {data_inputs} {
  set found {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -unique_paths_to_endpoint \
                  -group_path_count 1000000 -endpoint_path_count 100] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} { dict set found [get_full_name $cell] 1 }
  }
  return $found
}

# ======================================================================
# Arrivals
# ======================================================================

# Each clock pin counts midway between its early and late rising
# arrival, as the port budgets of the constraints do.
proc pin_arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set clock_dir $::env(CLOCK_DIR)
file mkdir $clock_dir
set report [open $clock_dir/clock_arrival_$corner.rpt w]
puts $report "# layout $stage_input, parasitics $spef, corner $corner"
puts $report "# arrival of the rising clock edge at the register clock pins (ps)"
puts $report [format "%-6s %-6s %-8s %-10s %6s %8s %8s %8s" \
  corner mode clock registers count min mean max]

foreach mode {func shift} {
  set_mode $mode
  set ports [port_registers $data_inputs]
  foreach clock {clk reg_clk} {

    # Clock gates and the lockup latch are no registers here, so a path
    # that ends on a gate's enable drops out.
    set port_arrivals {}
    set all_arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $macro_master} { continue }
      set arrival [pin_arrival [get_full_name $pin]]
      lappend all_arrivals $arrival
      if {[dict exists $ports [get_full_name $cell]]} { lappend port_arrivals $arrival }
    }

    foreach {label values} [list port $port_arrivals all $all_arrivals] {
      if {[llength $values] == 0} {
        error "no $label registers of $clock in mode $mode"
      }
      lassign [spread $values] count low mean high
      puts $report [format "%-6s %-6s %-8s %-10s %6d %8.1f %8.1f %8.1f" \
        $corner $mode $clock $label $count $low $mean $high]
    }
  }
}

# ======================================================================
# Skew between the clock ports in shift
# ======================================================================

# The tester clock reaches both ports in shift, and the paths between
# the two clocks bound the skew that the chip may leave between them.
set_mode shift
puts $report "# worst slack between the clocks in shift (ps)"
puts $report [format "%-6s %-8s %-8s %-5s %8s  %s" corner from to check slack endpoint]
foreach {from to} {clk reg_clk reg_clk clk} {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    if {[llength $paths] == 0} {
      error "no $check path from $from to $to in shift"
    }
    set path [lindex $paths 0]
    puts $report [format "%-6s %-8s %-8s %-5s %8.1f  %s" $corner $from $to $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
