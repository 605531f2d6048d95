# ======================================================================
# worst_paths.tcl : worst paths of one mode and corner, broken down
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

# Setup is read at the slow corner and hold at the fast one. Each session
# loads one corner, so that no fast path takes a slow library's delays.
set mode       $::env(PATHS_MODE)
set corner     $::env(PATHS_CORNER)
set path_count $::env(PATHS_COUNT)
set check      [dict get {SS setup FF hold} $corner]
set run        ${mode}_$corner

# ---------------------------------------------------------------- views
# The kit's clock gates put a condition on the open-gate arc from CLK to
# GCLK. With scan_en held high the timer then disables the gate's only
# rising arc, and every register behind a gate goes unclocked in shift
# mode. Each session therefore reads a copy of the sequential views, in
# its own folder, with that one condition removed, as sign-off reads them.
proc open_gate_views {source target} {
  set stream [open $source]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set gates 0
  set removed 0
  set gate_cell 0
  set gate_output 0
  set group ""
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(} $line]} {
      set gate_cell 0
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      set gate_cell 1
      incr gates
    } elseif {[regexp {^\s*pin\s*\(} $line]} {
      set gate_output 0
    } elseif {[regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_output 1
    } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line -> opened]} {
      set group $opened
    } elseif {$gate_cell && $gate_output && $group eq "timing" && \
              [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$gates == 0 || $removed != $gates} {
    error "$source: $removed open-gate conditions removed in $gates clock gates"
  }
  set stream [open $target w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}

# The kit's SIMPLE libraries warn on every timing group of an output pin.
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
set view_dir $results_dir/views_$run
file mkdir $view_dir
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set view [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*]] 0]
    if {$group eq "SEQ"} {
      set copy $view_dir/[file tail $view]
      open_gate_views $view $copy
      set view $copy
    }
    read_liberty $view
  }
}
read_liberty $lib_dir/$macro_master.lib

# ---------------------------------------------------------------- layout
set layout $::env(PATHS_LAYOUT)
read_layout $layout
set spef $::env(PATHS_SPEF)
read_spef $spef

# Drivers without a load may go unannotated, such as reserved inputs and
# unused carry outputs. Any other one means an extraction of another
# layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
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
  if {$net eq "unknown" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0)} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "$spef leaves [llength $loaded] drivers of loaded nets of $layout unannotated, first [lindex $loaded 0]"
}

# ---------------------------------------------------------------- constraints
# The port budgets count from the mean clock arrival, so the constraints
# are read after the parasitics.
set sdc $::env(PATHS_SDC)
set ::clock_tree_built 1
read_sdc $sdc

# ======================================================================
# Paths
# ======================================================================

set delay_type [dict get {setup max hold min} $check]
set ends [find_timing_paths -path_delay $delay_type -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$path_count - 1}]]
if {[llength $ends] == 0} {
  error "no $check path in mode $mode at $corner"
}

set latches {}
foreach latch [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $latch] 1
}

set report_options {-format full -digits 3 -fields {input_pins fanout cap slew}}
sta::parse_report_path_options worst_paths report_options full 1

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc instance_name {pin} {
  return [get_full_name [$pin instance]]
}

# Pins stand at the centre of their shapes, ports at their pin box.
proc pin_location {pin} {
  if {[is_port $pin]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set term [sta::sta_to_db_pin $pin]
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc is_macro {pin} {
  if {[is_port $pin]} {
    return 0
  }
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc clock_name {end property} {
  set clock [get_property $end $property]
  if {$clock in {"" NULL}} {
    return ""
  }
  return [get_full_name $clock]
}

# ---------------------------------------------------------------- timer text
# The clock lines of the timer's own report give the edges, the launch
# and capture insertion delays (at the reference pin for a port budget),
# the port budgets, uncertainty, CRPR and the check's margin. The
# description of the endpoint tells a clock-gating check.
proc timer_text {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  return [sta::redirect_string_end]
}

proc clock_terms {text} {
  set side launch
  set terms [dict create launch_latency 0.0 capture_latency 0.0 launch_clocked 0 capture_clocked 0 \
    input_delay 0.0 output_delay 0.0 uncertainty 0.0 crpr 0.0 margin 0.0]
  set totals  {^\s*(-?[0-9]+\.[0-9]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$}
  set labeled {(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[\^v] )?([a-z_][^()]*(?:\([a-z ]+\))?)$}
  foreach line [split $text "\n"] {
    if {[regexp $totals $line -> value label]} {
      switch -glob -- $label {
        "data arrival*" {
          if {$side eq "launch"} { dict set terms arrival $value }
          set side capture
        }
        "data required*" {
          if {![dict exists $terms required]} { dict set terms required $value }
        }
        "slack*"         { dict set terms slack $value }
      }
      continue
    }
    if {![regexp $labeled $line -> delay time label]} {
      continue
    }
    switch -glob -- $label {
      "clock * edge)" {
        if {![dict exists $terms ${side}_edge]} { dict set terms ${side}_edge $time }
      }
      "clock network delay*" -
      "clock source latency" {
        dict set terms ${side}_latency [expr {[dict get $terms ${side}_latency] + $delay}]
        dict set terms ${side}_clocked 1
      }
      "input external delay"          { dict set terms input_delay $delay }
      "output external delay"         { dict set terms output_delay $delay }
      "clock uncertainty"             { dict set terms uncertainty $delay }
      "clock reconvergence pessimism" { dict set terms crpr $delay }
      "library * time"                { dict set terms margin $delay }
      "max_delay" -
      "min_delay"                     { dict set terms path_delay $time }
    }
  }
  foreach key {arrival required slack} {
    if {![dict exists $terms $key]} {
      error "timer text without a line for $key:\n$text"
    }
  }
  if {![dict exists $terms launch_edge]} { dict set terms launch_edge 0.0 }
  if {![dict exists $terms capture_edge]} { dict set terms capture_edge 0.0 }
  dict set terms gating [regexp {Endpoint:[^()]*\([^()]*clock gating-check} $text]
  return $terms
}

# ======================================================================
# Breakdown
# ======================================================================

set rows {}
set details {}
set index 0
foreach end $ends {
  incr index
  set text  [timer_text $end]
  set terms [clock_terms $text]

  # The timer text must tell the same path as the path object.
  set arrival [ps [$end data_arrival_time]]
  set slack   [ps [$end slack]]
  if {abs($arrival - [dict get $terms arrival]) > 0.01 || abs($slack - [dict get $terms slack]) > 0.01} {
    error [format "path %d: timer text %.3f/%.3f ps against %.3f/%.3f ps" $index \
      [dict get $terms arrival] [dict get $terms slack] $arrival $slack]
  }

  # -------------------------------------------------------------- stages
  set points [get_property $end points]
  set pins {}
  set arrivals {}
  foreach point $points {
    lappend pins [$point pin]
    lappend arrivals [ps [$point arrival]]
  }
  set first [lindex $pins 0]
  set last  [lindex $pins end]

  set launch [expr {[dict get $terms launch_edge] + [dict get $terms launch_latency]}]
  set sums [dict create start [expr {[lindex $arrivals 0] - $launch}] logic 0.0 buffer 0.0 wire 0.0]
  set hops 0.0
  lassign [pin_location $first] x y
  set stages [list [list [get_full_name $first] [expr {[is_port $first] ? "port" : [get_name [[$first instance] liberty_cell]]}] \
    start [dict get $sums start] [lindex $arrivals 0] $x $y 0.0]]
  for {set step 1} {$step < [llength $pins]} {incr step} {
    set from [lindex $pins [expr {$step - 1}]]
    set to   [lindex $pins $step]
    set delay [expr {[lindex $arrivals $step] - [lindex $arrivals [expr {$step - 1}]]}]
    lassign [pin_location $from] from_x from_y
    lassign [pin_location $to] x y
    set hop 0.0
    if {$step == 1 && [is_port $from]} {
      set kind start
    } elseif {[is_port $from] || [is_port $to] || [instance_name $from] ne [instance_name $to]} {
      set kind wire
    } else {
      set cell [[$to instance] liberty_cell]
      set kind [expr {[$cell is_buffer] || [$cell is_inverter] ? "buffer" : "logic"}]
    }
    if {$kind in {start wire}} {
      set hop [expr {abs($x - $from_x) + abs($y - $from_y)}]
      set hops [expr {$hops + $hop}]
    }
    dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
    set cell_name [expr {[is_port $to] ? "port" : [get_name [[$to instance] liberty_cell]]}]
    lappend stages [list [get_full_name $to] $cell_name $kind $delay [lindex $arrivals $step] $x $y $hop]
  }

  lassign [pin_location $first] first_x first_y
  lassign [pin_location $last] last_x last_y
  set span [expr {hypot($last_x - $first_x, $last_y - $first_y)}]

  # -------------------------------------------------------------- class
  set launch_clock  [clock_name $end startpoint_clock]
  set capture_clock [clock_name $end endpoint_clock]
  set end_port [expr {[is_port $last] ? "" : [[$last liberty_port] name]}]
  if {$launch_clock ne "" && $capture_clock ne "" && $launch_clock ne $capture_clock} {
    set class crossing
  } elseif {[is_port $first]} {
    set class port-in
  } elseif {[is_port $last]} {
    set class port-out
  } elseif {[is_macro $first]} {
    set class macro-read
  } elseif {[is_macro $last]} {
    set class macro-write-pin
  } elseif {$end_port in {SI SE} || [dict exists $latches [instance_name $first]] || \
            [dict exists $latches [instance_name $last]]} {
    set class scan
  } elseif {[dict get $terms gating]} {
    set class clock-gate
  } else {
    set class register
  }

  # -------------------------------------------------------------- clocks
  # A bound set with -ignore_clock_latency times neither insertion delay.
  set clocked [expr {[dict get $terms launch_clocked] || [dict get $terms capture_clocked]}]
  set launch_latency  [dict get $terms launch_latency]
  set capture_latency [dict get $terms capture_latency]
  set skew [expr {$capture_latency - $launch_latency}]

  set row [dict create index $index class $class \
    start [get_full_name $first] end [get_full_name $last] \
    start_delay [dict get $sums start] logic [dict get $sums logic] buffer [dict get $sums buffer] \
    wire [dict get $sums wire] launch $launch_latency capture $capture_latency skew $skew \
    clocked $clocked span $span hops $hops slack $slack]
  lappend rows $row
  set group unknown
  regexp -line {^Path Group: (.+)$} $text -> group
  lappend details [list $row $terms $stages $text $launch_clock $capture_clock $group]
}

# ======================================================================
# Reports
# ======================================================================

proc ps_text {value} {
  return [format %.1f $value]
}

proc table_cells {row} {
  set cells [list [dict get $row index] [dict get $row class] [dict get $row start] [dict get $row end]]
  foreach key {start_delay logic buffer wire} {
    lappend cells [ps_text [dict get $row $key]]
  }
  if {[dict get $row clocked]} {
    foreach key {launch capture skew} {
      lappend cells [ps_text [dict get $row $key]]
    }
  } else {
    lappend cells ignored ignored ignored
  }
  lappend cells [format %.1f [dict get $row span]] [format %.1f [dict get $row hops]] [ps_text [dict get $row slack]]
  return $cells
}

set headings {No. Class Startpoint Endpoint Start Logic Buffer Wire Launch Capture Skew Span Hops Slack}

# Widths of a table with its headings, the names set as literals.
proc table_widths {headings rows literal} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set column 0
    foreach cell [table_cells $row] {
      set length [string length $cell]
      if {$literal && $column in {2 3}} {
        incr length 4
      }
      lset widths $column [expr {max([lindex $widths $column], $length)}]
      incr column
    }
  }
  return $widths
}

proc table_line {cells widths literal} {
  set line {}
  set column 0
  foreach cell $cells width $widths {
    if {$literal && $column in {2 3}} {
      set cell "``$cell``"
    }
    lappend line [format "%-*s" $width $cell]
    incr column
  }
  return [string trimright [join $line "  "]]
}

proc rule_line {widths character} {
  return [join [lmap width $widths { string repeat $character $width }] "  "]
}

# ---------------------------------------------------------------- text report
set report [open $results_dir/$run.rpt w]
puts $report [string repeat = 78]
puts $report "Worst $check paths, mode $mode, corner $corner"
puts $report [string repeat = 78]
puts $report [format "%-14s %s" layout $layout]
puts $report [format "%-14s %s" parasitics $spef]
puts $report [format "%-14s %s" constraints $sdc]
puts $report [format "%-14s %s" libraries "$vt_flavours VT at $corner, $macro_master typical"]
puts $report [format "%-14s %d worst endpoints, one path each" paths [llength $rows]]
puts $report ""
puts $report "Delays in ps, lengths in um. Start is the launch cell's clock-to-output"
puts $report "delay, or a port's input delay, driver and wire to its first cell. Skew"
puts $report "is the capture minus the launch clock arrival, and a port budget counts"
puts $report "from its reference pin. Span is the straight line from the launch pin"
puts $report "to the capture pin, hops the Manhattan length of every net on the path."
puts $report ""
set widths [table_widths $headings $rows 0]
puts $report [table_line $headings $widths 0]
puts $report [rule_line $widths -]
foreach row $rows {
  puts $report [table_line [table_cells $row] $widths 0]
}

foreach detail $details {
  lassign $detail row terms stages text launch_clock capture_clock group
  puts $report ""
  puts $report [format "%s path %d of %d %s" [string repeat - 8] [dict get $row index] [llength $rows] [string repeat - 50]]
  puts $report [format "%-16s %s" class [dict get $row class]]
  puts $report [format "%-16s %s (%s)" startpoint [dict get $row start] [expr {$launch_clock eq "" ? "unclocked" : $launch_clock}]]
  puts $report [format "%-16s %s (%s)" endpoint [dict get $row end] [expr {$capture_clock eq "" ? "unclocked" : $capture_clock}]]
  puts $report [format "%-16s %s" "path group" $group]
  puts $report [format "%-16s %10.1f" slack [dict get $row slack]]
  puts $report [format "%-16s %10.1f   required %.1f" arrival [dict get $terms arrival] [dict get $terms required]]
  puts $report [format "%-16s %10.1f" start [dict get $row start_delay]]
  puts $report [format "%-16s %10.1f" logic [dict get $row logic]]
  puts $report [format "%-16s %10.1f" buffer [dict get $row buffer]]
  puts $report [format "%-16s %10.1f" wire [dict get $row wire]]
  if {[dict get $row clocked]} {
    puts $report [format "%-16s %10.1f   edge %.1f" "launch clock" [dict get $row launch] [dict get $terms launch_edge]]
    puts $report [format "%-16s %10.1f   edge %.1f" "capture clock" [dict get $row capture] [dict get $terms capture_edge]]
    puts $report [format "%-16s %10.1f" skew [dict get $row skew]]
  } else {
    puts $report [format "%-16s %s" clocks "insertion delays ignored by the bound"]
  }
  puts $report [format "%-16s %10.1f" CRPR [dict get $terms crpr]]
  puts $report [format "%-16s %10.1f" uncertainty [dict get $terms uncertainty]]
  puts $report [format "%-16s %10.1f" "$check time" [dict get $terms margin]]
  if {[dict get $terms input_delay] != 0.0} {
    puts $report [format "%-16s %10.1f" "input delay" [dict get $terms input_delay]]
  }
  if {[dict get $terms output_delay] != 0.0} {
    puts $report [format "%-16s %10.1f" "output delay" [dict get $terms output_delay]]
  }
  if {[dict exists $terms path_delay]} {
    puts $report [format "%-16s %10.1f" bound [dict get $terms path_delay]]
  }
  puts $report [format "%-16s %10.1f   hops %.1f" span [dict get $row span] [dict get $row hops]]
  puts $report ""
  puts $report [format "%-52s %-24s %-6s %8s %9s %8s %8s %7s" pin cell kind delay arrival x y hop]
  foreach stage $stages {
    lassign $stage pin cell kind delay arrival x y hop
    puts $report [format "%-52s %-24s %-6s %8.1f %9.1f %8.2f %8.2f %7.1f" $pin $cell $kind $delay $arrival $x $y $hop]
  }
  puts $report ""
  puts $report [string trimright $text]
}
close $report

# ---------------------------------------------------------------- table
set table [open $results_dir/$run.rst w]
set widths [table_widths $headings $rows 1]
puts $table "The [llength $rows] worst $check paths of mode ``$mode`` at $corner are listed below, with"
puts $table "delays in ps and lengths in um. Start is the launch cell's clock-to-output"
puts $table "delay or a port's input delay and driver, and skew is the capture minus the"
puts $table "launch clock arrival."
puts $table ""
puts $table [rule_line $widths =]
puts $table [table_line $headings $widths 1]
puts $table [rule_line $widths =]
foreach row $rows {
  puts $table [table_line [table_cells $row] $widths 1]
}
puts $table [rule_line $widths =]
puts $table ""
close $table

puts "worst_paths: $run, [llength $rows] paths, worst slack [ps_text [dict get [lindex $rows 0] slack]] ps"

# ======================================================================
# Macro pins
# ======================================================================

# Each SRAM's worst slack at its pins in the functional mode, in ps:
# setup at the clock enable and, where a clock gate drives the macro
# clock, at the gate's enable, and hold over every input pin. A macro
# clocked by anything but a gate or a buffer stops the table.
if {$mode eq "func"} {
  set macro_rows {}
  foreach macro [lsort [lmap cell [get_cells -filter "ref_name == $macro_master" *] {get_full_name $cell}]] {
    set clock_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $macro/clk]] \
      -filter "direction == output"]]
    set driver_cell [get_property $clock_driver ref_name]
    if {[string match ICG* $driver_cell]} {
      set gate_pin [get_pins [get_full_name $clock_driver]/ENA]
    } elseif {[string match BUF* $driver_cell]} {
      set gate_pin ""
    } else {
      error "$macro: clock pin driven by $driver_cell"
    }
    set row [list $macro $driver_cell]
    if {$check eq "setup"} {
      lappend row [expr {$gate_pin eq "" ? "-" : [format %.1f [get_property $gate_pin slack_max]]}]
      lappend row [format %.1f [get_property [get_pins $macro/ce_in] slack_max]]
    } else {
      set worst ""
      set worst_slack 1e9
      foreach pin [get_pins $macro/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} { continue }
        set slack [get_property $pin slack_min]
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set worst [get_property $pin lib_pin_name]
        }
      }
      lappend row [format %.1f $worst_slack] $worst
    }
    lappend row [format %.1f [get_property [get_pins $macro/clk] arrival_max_rise]]
    lappend macro_rows $row
  }

  set macro_report [open $results_dir/macro_pins_$run.rpt w]
  puts $macro_report "Macro pins, mode $mode, corner $corner, slack and clock arrival in ps"
  if {$check eq "setup"} {
    puts $macro_report [format "%-36s %-20s %9s %9s %9s" macro "clock driver" enable_setup ce_setup clk_arrival]
    foreach row $macro_rows {
      puts $macro_report [format "%-36s %-20s %9s %9s %9s" {*}$row]
    }
  } else {
    puts $macro_report [format "%-36s %-20s %9s %-12s %9s" macro "clock driver" worst_hold pin clk_arrival]
    foreach row $macro_rows {
      puts $macro_report [format "%-36s %-20s %9s %-12s %9s" {*}$row]
    }
  }
  close $macro_report
}
