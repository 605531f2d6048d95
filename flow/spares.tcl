# ======================================================================
# spares.tcl : spare cell islands in the routed block
# ======================================================================

set stage_input start
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report $reports_dir/spares.rpt
set file [open $report w]
close $file

proc note {text} {
  global report
  puts "spares: $text"
  set file [open $report a]
  puts $file $text
  close $file
}

# ---------------------------------------------------------------- module
# One island: the cells that a metal-only fix may need, all RVT
set module {
  sdf0  SDFHx1
  sdf1  SDFHx1
  icg   ICGx1
  nand0 NAND2xp5
  nand1 NAND2xp5
  nor0  NOR2xp33
  nor1  NOR2xp33
  aoi0  AOI22xp5
  aoi1  AOI22xp5
  oai   OAI21xp5
  ao    AO21x1
  xnor0 XNOR2xp5
  xnor1 XNOR2xp5
  inv0  INVx1
  inv1  INVx1
  buf   BUFx2
  hold  HB1xp67
  tielo TIELOx1
  tiehi TIEHIx1
}
set clock_pins {CLK}

# ---------------------------------------------------------------- start state
set filler_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
remove_fillers

# The start cells come from the table of the start layout's DEF, so that a
# database that differs from the released layout stops the stage too.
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
  return [list $moved $resized $removed]
}

proc change_summary {changes} {
  lassign $changes moved resized removed
  return [format "start cells moved %d (%s), resized %d (%s), removed %d (%s)" \
    [llength $moved] [join [lrange $moved 0 4] " "] [llength $resized] [join [lrange $resized 0 4] " "] \
    [llength $removed] [join [lrange $removed 0 4] " "]]
}

set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -glob $filler_cells $master] >= 0} { continue }
  if {![dict exists $start_state [$inst getName]]} { lappend missing [$inst getName] }
}
if {[llength $missing] > 0} {
  error "spares: [llength $missing] cells of the database are not in the start table, first [lrange $missing 0 4]"
}
set changes [changed_cells]
if {[llength [concat {*}$changes]] > 0} {
  error "spares: the start database differs from its table: [change_summary $changes]"
}
note "start: [dict size $start_state] cells from $::env(START_CELLS), all in place"

# Extraction needs every routed net whole, so it follows the start check.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

global_route -start_incremental

# ---------------------------------------------------------------- places
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set core_height [expr {$core_y1 - $core_y0}]

# Macros west to east; the gaps between them are the bank channels, and
# the widest holds the centre between the two flow bank channels.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set macros [lsort -integer -index 0 $macros]
set gaps {}
for {set index 1} {$index < [llength $macros]} {incr index} {
  lappend gaps [expr {[lindex $macros $index 0] - [lindex $macros [expr {$index - 1}] 1]}]
}
set channel [lindex [lsort -integer $gaps] 0]
set widest [lsearch -exact $gaps [lindex [lsort -integer $gaps] end]]
set centre_x0 [expr {[lindex $macros $widest 1] + $channel}]
set centre_x1 [expr {[lindex $macros [expr {$widest + 1}] 0] - $channel}]
note [format "centre %.2f to %.2f um, channels %.2f um" \
  [expr {double($centre_x0) / $dbu}] [expr {double($centre_x1) / $dbu}] [expr {double($channel) / $dbu}]]

# Centre grid: four rows and six columns, or the count of columns that a
# grade's settings give for a centre of another length
set points {}
set columns [expr {[info exists spare_centre_columns] ? $spare_centre_columns : 6}]
set rows 4
for {set row 1} {$row <= $rows} {incr row} {
  for {set column 1} {$column <= $columns} {incr column} {
    set x [expr {$centre_x0 + ($column - 0.5) * ($centre_x1 - $centre_x0) / $columns}]
    set y [expr {$core_y0 + ($row - 0.5) * $core_height / $rows}]
    lappend points c$row$column [list [expr {int($x)}] [expr {int($y)}]]
  }
}

# One island beside each of P6, P9, the outlier queue and the register
# file, at the median place of its registers
set units {
  p6      {u_decide.p6_* u_update.p7_*}
  p9      {u_update.p9_* u_update.update_*}
  outlier {u_outlier.*}
  regfile {u_reg_file.*}
}
foreach {unit patterns} $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { continue }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} { error "spares: no register of $unit" }
  lappend points $unit [list [median $xs] [median $ys]]
}

# Two islands in each bank channel, on the macros' pin side, and two in
# the east end
set index 0
foreach macro $macros {
  lassign $macro x0 x1 name
  set bank [lindex [split $name .] 0]
  set bank [string range $bank 2 end]
  if {$index <= $widest} {
    set x [expr {$x1 + $channel / 2}]
  } else {
    set x [expr {$x0 - $channel / 2}]
  }
  incr index
  lappend points ${bank}_s [list $x [expr {int($core_y0 + $core_height / 4)}]]
  lappend points ${bank}_n [list $x [expr {int($core_y0 + 3 * $core_height / 4)}]]
}
set east_x [expr {([lindex $macros end 1] + $core_x1) / 2}]
lappend points east_s [list $east_x [expr {int($core_y0 + $core_height / 4)}]]
lappend points east_n [list $east_x [expr {int($core_y0 + 3 * $core_height / 4)}]]
note "[expr {[llength $points] / 2}] islands"

# ---------------------------------------------------------------- cells
set spares {}
set island_of {}
foreach {island point} $points {
  lassign $point x y
  foreach {kind master_name} $module {
    set master [$db findMaster ${master_name}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set name spare_${island}_$kind
    if {[$block findInst $name] ne "NULL"} { error "spares: $name already stands in the layout" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set spares $name $inst
    dict set island_of $name $island
  }
}
note "[dict size $spares] cells created"

# Every start cell is locked while the islands are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $spares [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- ties
# Every input but a clock pin is tied low by its own island's tie.
set tie_nets {}
foreach {island point} $points {
  set tie [$block findInst spare_${island}_tielo]
  set net [odb::dbNet_create $block spare_${island}_lo]
  $net setSigType SIGNAL
  [$tie findITerm L] connect $net
  dict set tie_nets [$net getName] $net
  foreach {kind master_name} $module {
    if {$kind in {tielo tiehi}} { continue }
    set inst [$block findInst spare_${island}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[[$iterm getMTerm] getName] in $clock_pins} { continue }
      $iterm connect $net
    }
  }
}

# ---------------------------------------------------------------- clocks
# The leaves of the clk tree: nets that reach register clock pins from
# the port through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# A leaf here drives register clock pins only, so that a spare's load
# delays no branch below it; leaves of the macros are left alone.
set leaves {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[dict exists $spares [$load getName]]} { continue }
    set master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      lappend queue [[$load findITerm Y] getNet]
      incr branches
    } elseif {[string match ICG* $master]} {
      lappend queue [[$load findITerm GCLK] getNet]
      incr branches
    } elseif {$master eq $macro_master} {
      incr branches
    } elseif {$pin eq "CLK"} {
      lappend sinks $load
    }
  }
  if {[llength $sinks] > 0 && $branches == 0} { dict set leaves [$net getName] $sinks }
}
note "[dict size $leaves] leaf nets of clk that drive registers only"

# A leaf takes spares only where every register it clocks keeps hold
# margin at the fast corner in both modes, since its later arrival eats
# into that margin.
set hold_floor 15.0
proc capture_margin {sinks} {
  set margin 1e9
  foreach mode {func shift} {
    set_mode $mode
    foreach sink $sinks {
      foreach pin [get_pins -of_objects [get_cells [$sink getName]] -filter "direction==input"] {
        if {[get_property $pin is_clock]} { continue }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $margin} { set margin $slack }
      }
    }
  }
  set_mode func
  return $margin
}

set usable {}
dict for {name sinks} $leaves {
  set margin [capture_margin $sinks]
  if {$margin < $hold_floor} { continue }
  set places [list [centre [[driver_of [$block findNet $name]] getInst]]]
  foreach sink $sinks { lappend places [centre $sink] }
  dict set usable $name [list $margin $places]
}
note "[dict size $usable] leaf nets keep $hold_floor ps of hold at their registers"

# Each island hangs its clock pins on the usable leaf that passes nearest,
# one island a leaf.
set taken {}
set clock_nets {}
foreach {island point} $points {
  set pins {}
  set xs {}
  set ys {}
  foreach {kind master_name} $module {
    set inst [$block findInst spare_${island}_$kind]
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    foreach iterm [$inst getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in $clock_pins} { lappend pins $iterm }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name entry} $usable {
    if {[dict exists $taken $name]} { continue }
    foreach place [lindex $entry 1] {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $name
      }
    }
  }
  if {$best eq ""} { error "spares: no leaf left for island $island" }
  dict set taken $best $island
  set net [$block findNet $best]
  foreach iterm $pins { $iterm connect $net }
  dict set clock_nets $best $net
  note [format "island %-12s at %7.2f %6.2f um, clock on %-40s %3d sinks, hold margin %5.1f ps, %5.1f um away" \
    $island [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $best [llength [dict get $leaves $best]] \
    [lindex [dict get $usable $best] 0] [expr {double($best_distance) / $dbu}]]
}

# Every spare pin but the outputs must be connected
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal]} { continue }
    if {[$iterm getNet] eq "NULL"} { error "spares: $name/[[$iterm getMTerm] getName] is unconnected" }
  }
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------- route
# Only the tie nets and the leaves that took clock pins are routed again.
set reroute [dict merge $tie_nets $clock_nets]
dict for {name net} $clock_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "[dict size $reroute] nets to route: [dict size $tie_nets] ties, [dict size $clock_nets] clock leaves"
global_route -end_incremental -congestion_report_file $reports_dir/spares_congestion.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/spares_placement.rpt
detailed_route -output_drc $reports_dir/spares_drc.rpt -or_seed 1 -verbose 1

# ---------------------------------------------------------------- start cells
# A test run changes one start cell here, named by LATE_CHANGE, so that
# the check below is seen to fail.
if {[info exists ::env(LATE_CHANGE)]} {
  source [file join [file dirname [info script]] bad_start.tcl]
}

set changes [changed_cells]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_state [$inst getName]]} { continue }
  if {[lsearch -glob $filler_cells [[$inst getMaster] getName]] >= 0} { continue }
  if {![dict exists $spares [$inst getName]]} { error "spares: [$inst getName] is neither a start cell nor a spare" }
  incr added
}
set summary "[change_summary $changes]; cells added $added; nets routed again [dict size $reroute]"
note $summary

# The stage stops before it writes the layout if a start cell changed.
if {[llength [concat {*}$changes]] > 0} {
  error "spares: start cells changed: $summary"
}

# ---------------------------------------------------------------- outputs
write_db $results_dir/spares.odb
write_def $results_dir/final.def
write_verilog -include_pwr_gnd $results_dir/final_pg.v
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1         >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1         >> $report
foreach mode {shift} {
  set_mode $mode
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
}
set_mode func
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 \
  -format full_clock_expanded > $reports_dir/spares_hold.rpt
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/spares_limits.rpt
