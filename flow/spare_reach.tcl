# ======================================================================
# spare_reach.tcl : setup slacks and a spare insertion probe
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

set corner     $::env(REACH_CORNER)
set path_count $::env(REACH_PATHS)

# ---------------------------------------------------------------- places
set layout ""
set spef ""
set candidates {}
set stream [open $::env(REACH_PLACES)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    layout { set layout [lindex $fields 1] }
    spef   { set spef [lindex $fields 1] }
    probe  { lappend candidates [lrange $fields 1 end] }
  }
}
close $stream
if {$layout eq "" || $spef eq "" || [llength $candidates] == 0} {
  error "$::env(REACH_PLACES) gives no layout, extraction or probe cell"
}

# ---------------------------------------------------------------- views
# With scan_en held low the kit's open-gate condition on the clock gates
# reduces to ENA and leaves the arc in place, so the functional mode reads
# the sequential views as they stand.
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*]] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib

# ---------------------------------------------------------------- layout
read_layout $layout
read_spef $spef

# A driver without a load may go unannotated. Any other one means an
# extraction of another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} { continue }
  set driver [get_pins -quiet $name]
  set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {$driver ne "" && $net in {"" NULL}} { continue }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    error "$spef leaves the loaded driver $name of $layout unannotated"
  }
}

set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)

set output [open $results_dir/timing.tsv w]
proc emit {args} {
  puts $::output [join $args "\t"]
}

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

# ======================================================================
# Endpoints
# ======================================================================

set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
foreach end $ends {
  emit end [ps [$end slack]] [$end check_role] [get_full_name [$end pin]] \
    [get_full_name [get_property $end startpoint]]
}
emit worst [ps [sta::worst_slack_cmd max]]
puts "spare_reach: [llength $ends] setup ends, worst [ps [sta::worst_slack_cmd max]] ps"

# ======================================================================
# Stages of the worst paths
# ======================================================================
# A stage is a cell output that drives the next cell input of a path:
# the driver, its input on the path with that pin's slew, the edge at the
# driver output, the net's load, the sink with its pin capacitance and
# slew and, where the path goes on through the sink, the sink's output
# and its load. A path begins at the
# output of its launch register, whose input is then its clock pin.
proc driver_input {points index} {
  if {$index > 0} {
    return [[lindex $points [expr {$index - 1}]] pin]
  }
  # A path from an input port has no launch register, and asking the top
  # for its pins crashed the timer.
  if {[[[lindex $points 0] pin] is_top_level_port]} { return "" }
  set clocks {}
  foreach pin [get_pins -quiet -of_objects [[[lindex $points 0] pin] instance] -filter "direction == input"] {
    if {[get_property $pin is_clock]} { lappend clocks $pin }
  }
  if {[llength $clocks] != 1} { return "" }
  return [lindex $clocks 0]
}

proc is_stage {points index} {
  if {$index + 1 >= [llength $points]} { return 0 }
  set to [[lindex $points $index] pin]
  set sink [[lindex $points [expr {$index + 1}]] pin]
  set input [driver_input $points $index]
  if {$input eq "" || [$to is_top_level_port] || [$sink is_top_level_port] || [$input is_top_level_port]} {
    return 0
  }
  if {[get_full_name [$input instance]] ne [get_full_name [$to instance]] ||
      [get_full_name [$to instance]] eq [get_full_name [$sink instance]]} {
    return 0
  }
  set master [[sta::sta_to_db_inst [$to instance]] getMaster]
  return [expr {![$master isBlock]}]
}

proc load_of {pin} {
  return [format %.4f [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]]
}

proc stage_fields {points index} {
  set from [driver_input $points $index]
  set point [lindex $points $index]
  set to [$point pin]
  set sink [[lindex $points [expr {$index + 1}]] pin]
  set sink_out -
  set sink_load 0
  if {$index + 2 < [llength $points]} {
    set next [[lindex $points [expr {$index + 2}]] pin]
    if {![$next is_top_level_port] && [get_full_name [$next instance]] eq [get_full_name [$sink instance]]} {
      set sink_out [get_property $next lib_pin_name]
      set sink_load [load_of $next]
    }
  }
  return [list [get_full_name [$to instance]] [get_name [[$to instance] liberty_cell]] \
    [get_property $from lib_pin_name] [get_property $to lib_pin_name] \
    [expr {[$point edge] eq "^" ? "rise" : "fall"}] [format %.4f [get_property $from slew_max]] [load_of $to] \
    [get_full_name [$sink instance]] [get_name [[$sink instance] liberty_cell]] \
    [get_property $sink lib_pin_name] [get_full_name [get_nets -of_objects $to]] $sink_out $sink_load \
    [format %.4f [get_property [$sink liberty_port] capacitance]] [format %.4f [get_property $sink slew_max]]]
}

set worst_ends [lrange [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
set seen {}
set index 0
foreach end $worst_ends {
  incr index
  set points [get_property $end points]
  for {set step 0} {$step < [llength $points] - 1} {incr step} {
    if {![is_stage $points $step]} { continue }
    set key "[get_full_name [[lindex $points $step] pin]] [get_full_name [[lindex $points [expr {$step + 1}]] pin]]"
    if {[dict exists $seen $key]} { continue }
    dict set seen $key 1
    emit stage $index {*}[stage_fields $points $step]
  }
}
puts "spare_reach: [dict size $seen] stages on the paths of the $path_count worst ends"

# ======================================================================
# Insertion probe
# ======================================================================
# The probe net is the data input, with the least setup slack, of the
# first cell far from every island that has one driven by another cell.
set block [ord::get_db_block]
set probe ""
foreach candidate $candidates {
  lassign $candidate cell distance island spare tiehi spare_distance
  set best ""
  foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [sta::pin_sim_logic_value $pin] in {0 1}} { continue }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} { continue }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || [get_ports -quiet -of_objects [get_nets -of_objects $pin]] ne ""} { continue }
    if {$best eq "" || $slack < [lindex $best 1]} { set best [list $pin $slack [lindex $drivers 0]] }
  }
  if {$best ne ""} {
    set probe [concat $candidate $best]
    break
  }
}
if {$probe eq ""} {
  error "no cell of [llength $candidates] far from the islands has a timed input driven by a cell"
}
lassign $probe cell distance island spare tiehi spare_distance sink slack_extracted driver

set through [find_timing_paths -path_delay max -through $sink -group_path_count 1 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $through] == 0} {
  error "no setup path through [get_full_name $sink]"
}
set points [get_property [lindex $through 0] points]
set at [lsearch -exact [lmap point $points { get_full_name [$point pin] }] [get_full_name $driver]]
if {$at < 0 || ![is_stage $points $at]} {
  error "the worst path through [get_full_name $sink] has no stage into it from [get_full_name $driver]"
}
emit probe_stage {*}[stage_fields $points $at]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc apart {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [format %.4f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set driver_inst [sta::sta_to_db_inst [$driver instance]]
set sink_inst [sta::sta_to_db_inst [$sink instance]]
set gate [$block findInst $spare]
set pin_name [get_property $sink lib_pin_name]
emit probe cell $cell
emit probe pin $pin_name
emit probe net [get_full_name [get_nets -of_objects $sink]]
emit probe driver [get_full_name [$driver instance]]
emit probe spare $spare
emit probe tiehi $tiehi
emit probe slack_extracted [format %.4f $slack_extracted]
emit probe driver_to_sink [apart $driver_inst $sink_inst]
emit probe driver_to_spare [apart $driver_inst $gate]
emit probe spare_to_sink [apart $gate $sink_inst]

# Slack at the sink, every net estimated from placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set before [get_property $sink slack_max]

# The spare's B input goes from the tie-low net to the island's tie-high
# cell, because a low B holds Y high and the timer would then see no path
# through the gate.
set sink_term [sta::sta_to_db_pin $sink]
set net [$sink_term getNet]
foreach term {A B} {
  [$gate findITerm $term] disconnect
}
$sink_term disconnect
[$gate findITerm A] connect $net
set high [odb::dbNet_create $block ${spare}_probe_high]
[[$block findInst $tiehi] findITerm H] connect $high
[$gate findITerm B] connect $high
set out [odb::dbNet_create $block ${spare}_probe_out]
[$gate findITerm Y] connect $out
$sink_term connect $out

estimate_parasitics -placement
if {[sta::pin_sim_logic_value [get_pins $spare/Y]] in {0 1}} {
  error "$spare/Y is constant after the probe's connection"
}
set after [get_property $sink slack_max]
if {$after eq "INF"} {
  error "no setup path through $spare into $cell/$pin_name"
}
emit probe slack_before [format %.4f $before]
emit probe slack_after [format %.4f $after]
close $output
puts [format "spare_reach: probe %s into %s/%s, slack %.1f ps before and %.1f ps after" $spare $cell $pin_name \
  $before $after]
