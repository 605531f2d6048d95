# ======================================================================
# window_power.tcl : power of one simulated window, per instance
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

set power_dir $::env(WINDOW_POWER_DIR)
set window    $::env(WINDOW_NAME)
file mkdir $power_dir

# ---------------------------------------------------------------- window
# The simulation writes its window as FIGURE lines. The dump must start
# and end on those times, and span the window's cycles at the clock
# period, or a cut or empty dump would read as a quiet window.
set figures_file $::env(WINDOW_FIGURES)
set stream [open $figures_file]
while {[gets $stream line] >= 0} {
  if {[regexp "^FIGURE window_${window}_(\\w+) (\\S+)\$" $line -> key value]} {
    set figure($key) $value
  }
}
close $stream
foreach key {start_ns end_ns cycles period_ns} {
  if {![info exists figure($key)] || ![string is double -strict $figure($key)]} {
    error "$figures_file: no figure window_${window}_$key"
  }
}

set vcd_file $::env(WINDOW_VCD)
set stream [open $vcd_file]
set header ""
set header_end 0
while {[gets $stream line] >= 0} {
  append header $line "\n"
  if {[string match {*$enddefinitions*} $line]} {
    set header_end 1
    break
  }
}
if {!$header_end} {
  error "$vcd_file: the header does not end"
}
set first_stamp ""
while {[gets $stream line] >= 0} {
  if {[regexp {^#(\d+)$} $line -> first_stamp]} {
    break
  }
}
set last_stamp ""
seek $stream 0 end
set size [tell $stream]
seek $stream [expr {max(0, $size - 65536)}] start
foreach line [split [read $stream] "\n"] {
  regexp {^#(\d+)$} $line -> last_stamp
}
close $stream

if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> scale_count scale_unit]} {
  error "$vcd_file: no timescale in the header"
}
if {$first_stamp eq "" || $last_stamp eq ""} {
  error "$vcd_file: no time stamp after the header"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $scale_unit]
set vcd_start_ns [expr {$first_stamp * $scale_count * $unit_ns}]
set vcd_end_ns   [expr {$last_stamp * $scale_count * $unit_ns}]
set window_ns    [expr {$figure(cycles) * $figure(period_ns)}]
set tolerance_ns 0.001
foreach {what dump expected} [list start $vcd_start_ns $figure(start_ns) end $vcd_end_ns $figure(end_ns) \
                                   length [expr {$vcd_end_ns - $vcd_start_ns}] $window_ns] {
  if {abs($dump - $expected) > $tolerance_ns} {
    error [format "%s: dump %s %.3f ns, the %s window's %.3f ns" $vcd_file $what $dump $window $expected]
  }
}
puts [format "window %s: %.3f to %.3f ns, %d cycles of %.4f ns" $window $vcd_start_ns $vcd_end_ns \
  $figure(cycles) $figure(period_ns)]

# ---------------------------------------------------------------- libraries
# The kit's SIMPLE libraries warn on every timing group of an output pin.
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib

# ---------------------------------------------------------------- layout
# The DEF holds the netlist that was simulated, and the fill, decap and
# tap cells besides, which the drop analysis needs a row for.
set layout $::env(WINDOW_LAYOUT)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $layout

# ---------------------------------------------------------------- parasitics
# Drivers without a load may go unannotated, such as reserved inputs and
# unused carry outputs. Any other one means an extraction of another
# layout.
set spef $::env(WINDOW_SPEF)
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net unknown
  }
  if {$net eq "unknown" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0)} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "$spef leaves [llength $loaded] drivers of loaded nets of $layout unannotated, first [lindex $loaded 0]"
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)

set core_period_ns [expr {[get_property [get_clocks clk] period] * 1e-3}]
if {abs($core_period_ns - $figure(period_ns)) > $tolerance_ns} {
  error [format "the window ran at %.4f ns, the constraints give clk %.4f ns" $figure(period_ns) $core_period_ns]
}

# ---------------------------------------------------------------- activity
read_vcd -scope $::env(WINDOW_SCOPE) $vcd_file
sta::redirect_string_begin
report_activity_annotation
set activity [sta::redirect_string_end]
puts $activity

# Every pin of the layout's cells must take its activity from the dump,
# because a pin left out would fall back to the timer's default activity.
# This also shows that the dump is of the layout's netlist. The report
# has no row for a source that annotated nothing.
if {![regexp {unannotated\s+(\d+)} $activity -> unannotated]} {
  error "activity annotation report not read"
}
if {![regexp {vcd\s+(\d+)} $activity -> from_dump]} {
  set from_dump 0
}
if {$unannotated > 0 || $from_dump == 0} {
  error "$vcd_file annotates $from_dump pins and leaves $unannotated without activity"
}

# ---------------------------------------------------------------- power
report_power -digits 6 > $power_dir/power.rpt

set scene [sta::cmd_scene]
foreach group {cells macros} {
  foreach part {internal switching leakage total} {
    set sum($group,$part) 0.0
  }
}
set macro_count 0
set stream [open $power_dir/instances.tsv w]
puts $stream [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach inst [get_cells *] {
  set name   [get_full_name $inst]
  set master [get_property $inst ref_name]
  set powers [sta::instance_power $inst $scene]
  set group [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macros" : "cells"}]
  if {$group eq "macros"} {
    incr macro_count
  }
  foreach part {internal switching leakage total} watts $powers {
    if {![string is double -strict $watts]} {
      error "power of $name is '$watts'"
    }
    set sum($group,$part) [expr {$sum($group,$part) + $watts}]
  }
  puts $stream [join [list $name $master {*}$powers] "\t"]
}
close $stream

# ---------------------------------------------------------------- summary
set stream [open $power_dir/power.rpt]
set timer_report [string trimright [read $stream]]
close $stream

set stream [open $power_dir/power_summary.txt w]
foreach channel [list stdout $stream] {
  puts $channel "window        $window, [format {%.3f to %.3f ns, %d cycles} $vcd_start_ns $vcd_end_ns $figure(cycles)]"
  puts $channel "layout        $layout"
  puts $channel "parasitics    $spef"
  puts $channel "activity      $vcd_file, $from_dump pins"
  puts $channel [format "%-12s  %10s  %10s  %10s  %10s" group internal switching leakage total]
  foreach group {cells macros} {
    set label [expr {$group eq "macros" ? "macros ($macro_count)" : $group}]
    puts $channel [format "%-12s  %7.3f mW  %7.3f mW  %7.3f mW  %7.3f mW" $label \
      [expr {$sum($group,internal) * 1e3}] [expr {$sum($group,switching) * 1e3}] \
      [expr {$sum($group,leakage) * 1e3}] [expr {$sum($group,total) * 1e3}]]
  }
  puts $channel [format "%-12s  %7.3f mW  %7.3f mW  %7.3f mW  %7.3f mW" all \
    [expr {($sum(cells,internal) + $sum(macros,internal)) * 1e3}] \
    [expr {($sum(cells,switching) + $sum(macros,switching)) * 1e3}] \
    [expr {($sum(cells,leakage) + $sum(macros,leakage)) * 1e3}] \
    [expr {($sum(cells,total) + $sum(macros,total)) * 1e3}]]
  puts $channel $timer_report
}
close $stream
