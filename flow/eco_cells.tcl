# ======================================================================
# eco_cells.tcl : cell ECO from a list on a routed block
# ======================================================================

set stage_input start
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_list $::env(ECO_LIST)
set eco_name $::env(ECO_NAME)
set eco_prefix $::env(ECO_PREFIX)

# ---------------------------------------------------------------- start table
# The start cells come from a table of the start layout's final DEF, not
# from the database, so that a start database that differs from that layout
# stops the stage. Names and places are compared before the extraction,
# which would otherwise stop, unnamed, on the open nets of a moved cell.
proc first_names {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} { append shown ", ..." }
  return $shown
}

set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
if {![info exists ::env(START_CELLS)]} { error "eco: START_CELLS names no start cell table" }
set start_state {}
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} { continue }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![dict exists $def_orient [lindex $fields 4]]} {
    error "eco: cannot read '$line' in $::env(START_CELLS)"
  }
  lassign $fields name master x y orient
  dict set start_state $name [list $master [list $x $y] [dict get $def_orient $orient]]
}
close $file
if {[dict size $start_state] == 0} { error "eco: no start cells in $::env(START_CELLS)" }

set moved {}
set unlisted {}
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name]} {
    dict set found $name 1
    lassign [dict get $start_state $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
  } elseif {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend unlisted $name
  }
}
set missing [lmap name [dict keys $start_state] {if {[dict exists $found $name]} continue; set name}]
if {[llength $moved] > 0 || [llength $missing] > 0 || [llength $unlisted] > 0} {
  error "eco: start layout differs from $::env(START_CELLS): moved [llength $moved] ([first_names $moved]),\
    missing [llength $missing] ([first_names $missing]), not in the table [llength $unlisted] ([first_names $unlisted])"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report $reports_dir/$eco_name.rpt
puts "eco list: $eco_list"
report_worst_slack -max -digits 1 >  $report
report_worst_slack -min -digits 1 >> $report

# ---------------------------------------------------------------- start state
set filler_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
remove_fillers

set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] $net
}
puts "start: [dict size $start_state] cells, [dict size $start_nets] nets"

global_route -start_incremental

# ---------------------------------------------------------------- registers
# Registers go by their RTL names, without the suffix that synthesis
# gives the cell. Other cells, such as clock gates, go by their own.
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [regsub {\$_[A-Z0-9_]+_$} $name {} register]} {
    set register_of($register) $inst
  }
}

proc find_register {name} {
  global register_of block
  if {[info exists register_of($name)]} { return $register_of($name) }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco: no register or cell $name" }
  return $inst
}

# A name that ends in '*' stands for a cell and the copies that the clock
# tree made of it, such as a clock gate's.
proc find_copies {name} {
  global block
  if {[string index $name end] ne "*"} { return [list [find_register $name]] }
  set copies {}
  foreach inst [$block getInsts] {
    if {[string match $name [string map {\\[ [ \\] ]} [$inst getName]]]} { lappend copies $inst }
  }
  if {[llength $copies] == 0} { error "eco: no cell matches $name" }
  return $copies
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The nets that carry a register's value through buffers, hold cells and
# inverters, each with its polarity and number of stages.
proc value_nets {inst} {
  set start [[$inst findITerm QN] getNet]
  set found [list [list $start qn 0]]
  set queue $found
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity stages
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} { continue }
      set next [[$load findITerm Y] getNet]
      if {$next eq "NULL"} { continue }
      set next_polarity $polarity
      if {[string match INV* $master]} {
        set next_polarity [expr {$polarity eq "q" ? "qn" : "q"}]
      }
      set entry [list $next $next_polarity [expr {$stages + 1}]]
      lappend found $entry
      lappend queue $entry
    }
  }
  return $found
}

# ---------------------------------------------------------------- list
# The database keeps the brackets of a name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set signals {}
set pins {}
set cells {}
set flops {}
set rewires {}
set ties {}
set nears {}
set file [open $eco_list]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    signal { dict set signals [lindex $fields 1] [list [find_register [lindex $fields 2]] [lindex $fields 3]] }
    pin {
      lassign [split [lindex $fields 2] /] register pin
      dict set pins [lindex $fields 1] [list [find_register $register] $pin]
    }
    cell { lappend cells [list [db_name [lindex $fields 1]] [lindex $fields 2] [lrange $fields 3 end]] }
    flop { lappend flops [list [db_name [lindex $fields 1]] [lindex $fields 2] [lindex $fields 3] [lrange $fields 4 end]] }
    rewire {
      lassign [split [lindex $fields 1] /] register pin
      foreach inst [find_copies $register] {
        lappend rewires [list $inst $pin [lindex $fields 2]]
      }
    }
    near { dict set nears [db_name [lindex $fields 1]] [find_register [lindex $fields 2]] }
    tie {
      lassign [split [lindex $fields 1] /] register pin
      lappend ties [list [find_register $register] $pin]
    }
    default { error "eco: cannot read '$line'" }
  }
}
close $file
puts "eco list: [dict size $signals] signals, [dict size $pins] pins, [llength $cells] cells, [llength $flops] flops, [llength $rewires] rewired pins, [llength $ties] ties"

# ---------------------------------------------------------------- cells
set touched {}
set new_insts {}
set new_nets {}

proc new_net {name} {
  global block new_nets
  set net_name ${::eco_prefix}_net_[string map {[ _ ] {}} $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  return $net
}

foreach item [concat $cells [lmap flop $flops {list [lindex $flop 0] [lindex $flop 1] [lindex $flop 3]}]] {
  lassign $item name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco: $name already stands in the layout" }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name $inst
  foreach connection $connections {
    lassign [split $connection =] pin signal
    dict lappend uses $signal [list $inst $pin]
  }
}

# The tie that held a pin goes with its net, when nothing else reads it
foreach tie $ties {
  lassign $tie inst pin
  set net [[$inst findITerm $pin] getNet]
  set driver [driver_of $net]
  set tie_cell [$driver getInst]
  if {![string match TIE* [[$tie_cell getMaster] getName]]} { error "eco: [$inst getName]/$pin is not tied" }
  set readers [llength [$net getITerms]]
  if {$readers != 2} { error "eco: the tie on [$inst getName]/$pin has [expr {$readers - 1}] loads" }
  puts "eco: tie [$tie_cell getName] removed from [$inst getName]/$pin"
  lappend removed_ties [$tie_cell getName]
  [$inst findITerm $pin] disconnect
  odb::dbInst_destroy $tie_cell
  dict set touched [$net getName] $net
}

# Pins moved to new drivers keep their old nets as inputs of the ECO
foreach rewire $rewires {
  lassign $rewire inst pin signal
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach name [dict keys $pins] {
    if {[dict get $pins $name] eq [list $inst $pin]} { dict set pin_net $name $old }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  dict lappend uses $signal [list $inst $pin]
}
dict for {name entry} $pins {
  if {![dict exists $pin_net $name]} {
    lassign $entry inst pin
    dict set pin_net $name [[$inst findITerm $pin] getNet]
  }
}

# ---------------------------------------------------------------- places
# Each new cell starts at the mean place of the cells that it connects
# to, found by repeated averaging. A signal with a large buffer tree
# pulls nothing, since its nearest copy is taken later.
foreach name [dict keys $signals] {
  lassign [dict get $signals $name] inst polarity
  set tree($name) [value_nets $inst]
  if {[llength $tree($name)] <= 8} { set anchor($name) [centre $inst] }
}
dict for {name net} $pin_net {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { set anchor($name) [centre [$driver getInst]] }
}

# Links of each new cell: the places it is drawn to
dict for {signal users} $uses {
  foreach user $users {
    set name [[lindex $user 0] getName]
    if {![dict exists $new_insts $name]} { continue }
    if {[info exists anchor($signal)]} { lappend links($name) [list fixed $anchor($signal)] }
    foreach other $users {
      set other_name [[lindex $other 0] getName]
      if {$other_name eq $name} { continue }
      if {[dict exists $new_insts $other_name]} {
        lappend links($name) [list new $other_name]
      } else {
        lappend links($name) [list fixed [centre [lindex $other 0]]]
      }
    }
  }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
dict for {name inst} $new_insts { set place($name) $middle }

# A cell placed near a given cell, such as a gate on a register's input,
# stays there however its other links pull.
dict for {name inst} $nears {
  if {![dict exists $new_insts $name]} { error "eco: near names $name, which is no new cell" }
  set fixed_place($name) [centre $inst]
}

proc relax {rounds} {
  global links place new_insts fixed_place
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name inst} $new_insts {
      if {[info exists fixed_place($name)]} { set place($name) $fixed_place($name); continue }
      if {![info exists links($name)]} { continue }
      set sum_x 0.0
      set sum_y 0.0
      foreach link $links($name) {
        lassign $link kind value
        if {$kind eq "new"} { set value $place($value) }
        set sum_x [expr {$sum_x + [lindex $value 0]}]
        set sum_y [expr {$sum_y + [lindex $value 1]}]
      }
      set count [llength $links($name)]
      set place($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
relax 60

# ---------------------------------------------------------------- clocks
# Each new flop hangs on the leaf net of its clock gate, among the gate's
# copies, nearest to its place, and is placed inside that leaf's spread.
proc leaf_nets {gate_name} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    if {![string match "$gate_name.*" $name]} { continue }
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
          lappend queue [[$load findITerm Y] getNet]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $load
        }
      }
      if {[llength $sinks] > 0} { dict set leaves $net $sinks }
    }
  }
  if {[dict size $leaves] == 0} { error "eco: gate $gate_name drives no leaf" }
  return $leaves
}

# A leaf takes half as many new sinks as it had at most, so that its
# slew and arrival stay near what they were.
set flop_leaf {}
foreach flop $flops {
  lassign $flop name master gate connections
  lassign $place($name) x y
  set best ""
  set best_distance 1e18
  if {![info exists gate_leaves($gate)]} { set gate_leaves($gate) [leaf_nets $gate] }
  dict for {net sinks} $gate_leaves($gate) {
    set taken [llength [lsearch -all -exact [dict values $flop_leaf] [$net getName]]]
    if {$taken >= max(2, [llength $sinks] / 2)} { continue }
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach sink $sinks {
      lassign [centre $sink] sx sy
      set x0 [expr {min($x0, $sx)}]; set x1 [expr {max($x1, $sx)}]
      set y0 [expr {min($y0, $sy)}]; set y1 [expr {max($y1, $sy)}]
    }
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $px $py [llength $sinks]]
    }
  }
  if {$best eq ""} { error "eco: no leaf of $gate can take $name" }
  lassign $best net px py sink_count
  set fixed_place($name) [list $px $py]
  [[dict get $new_insts $name] findITerm CLK] connect $net
  dict set touched [$net getName] $net
  dict set flop_leaf $name [$net getName]
  puts [format "eco: %-52s on %-36s (%3d sinks) %6.1f um from its place" $name [$net getName] $sink_count [expr {double($best_distance) / $dbu}]]
}
relax 60

# ---------------------------------------------------------------- signals
# Each use of a start layout's signal reads the copy of its value with the
# right polarity whose driver is nearest, 5 um counted for each stage.
dict for {signal users} $uses {
  if {[dict exists $signals $signal]} {
    lassign [dict get $signals $signal] register polarity
    foreach user $users {
      lassign $user inst pin
      lassign $place([$inst getName]) x y
      set best ""
      set best_cost 1e18
      foreach entry $tree($signal) {
        lassign $entry net net_polarity stages
        if {$net_polarity ne $polarity} { continue }
        lassign [centre [[driver_of $net] getInst]] dx dy
        set cost [expr {abs($dx - $x) + abs($dy - $y) + 5 * $dbu * $stages}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
        }
      }
      if {$best eq ""} { error "eco: no net carries $polarity of [$register getName]" }
      [$inst findITerm $pin] connect $best
      dict set touched [$best getName] $best
    }
  } elseif {[dict exists $pin_net $signal]} {
    set net [dict get $pin_net $signal]
    foreach user $users {
      lassign $user inst pin
      [$inst findITerm $pin] connect $net
    }
    dict set touched [$net getName] $net
  } else {
    set net [new_net $signal]
    foreach user $users {
      lassign $user inst pin
      [$inst findITerm $pin] connect $net
    }
  }
}

# ---------------------------------------------------------------- scan
# Each new flop goes into the chain segment that passes nearest: between
# two flops of the main clock, ahead of the later one.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDF* $master]} {
      return $inst
    } else {
      return "NULL"
    }
  }
  return "NULL"
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set segments {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  if {[dict exists $new_insts [$inst getName]]} { continue }
  set si [[$inst findITerm SI] getNet]
  set previous [scan_source $si]
  if {$previous eq "NULL"} { continue }
  if {[clock_port [$previous findITerm CLK]] ne "clk" || [clock_port [$inst findITerm CLK]] ne "clk"} { continue }
  lappend segments [list $inst $previous [centre $previous] [centre $inst]]
}
puts "eco: [llength $segments] chain segments between scan flops"

proc segment_distance {point from to} {
  lassign $point x y
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  set length [expr {$dx * $dx + $dy * $dy}]
  set t [expr {$length > 0 ? (($x - $x0) * $dx + ($y - $y0) * $dy) / $length : 0.0}]
  set t [expr {min(max($t, 0.0), 1.0)}]
  return [expr {abs($x - ($x0 + $t * $dx)) + abs($y - ($y0 + $t * $dy))}]
}

set used_segments {}
foreach flop $flops {
  lassign $flop name
  set inst [dict get $new_insts $name]
  set best ""
  set best_distance 1e18
  foreach segment $segments {
    lassign $segment next previous from to
    if {[dict exists $used_segments [$next getName]]} { continue }
    set distance [segment_distance $fixed_place($name) $from $to]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $segment
    }
  }
  lassign $best next previous
  dict set used_segments [$next getName] 1
  set si [$next findITerm SI]
  set old [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $old
  # The new flop's output net, which its logic reads, goes on to the next
  # flop's scan input.
  $si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  dict set touched [$old getName] $old
  dict set touched [[[$next findITerm SE] getNet] getName] [[$next findITerm SE] getNet]
  puts [format "eco: %-52s into the chain from %s to %s" $name [$previous getName] [$next getName]]
}

# Every new pin must be connected
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} { error "eco: $name/[[$iterm getMTerm] getName] is unconnected" }
  }
}

# ---------------------------------------------------------------- legalize
# New cells are set at their places and legalized with every start cell
# locked, so that only new cells move.
dict for {name inst} $new_insts {
  lassign $place($name) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_insts [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- repair
# Repair touches only new nets and the nets that gained or lost a pin:
# every other net and every start cell is held.
dict for {name net} $new_nets { dict set touched [$net getName] $net }
set held_nets 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} { continue }
  $net setDoNotTouch 1
  incr held_nets
}
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach leaf [dict values $flop_leaf] { [$block findNet $leaf] setDoNotTouch 1 }
puts "eco: [dict size $touched] nets open to repair, $held_nets held"

set before_repair {}
foreach inst [$block getInsts] { dict set before_repair [$inst getName] 1 }

foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design -slew_margin 20
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func
repair_timing -setup -setup_margin 60
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells $hold_cells]

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} { lappend repair_cells $inst }
}
puts "eco: repair added [llength $repair_cells] cells"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_state [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# ---------------------------------------------------------------- route
# Every net with a new or moved pin is routed again.
set reroute {}
foreach inst [$block getInsts] {
  if {[dict exists $start_state [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL"} { dict set reroute $name $net }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/${eco_name}_congestion.rpt

filler_placement $filler_cells

# A database read back from a DEF, such as the fixed layout's, holds no
# power connection rules, so the grid's are set again.
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
}
global_connect
check_placement -verbose -report_file_name $reports_dir/${eco_name}_placement.rpt
detailed_route -output_drc $reports_dir/${eco_name}_drc.rpt -or_seed 1 -verbose 1

# ---------------------------------------------------------------- start cells
set moved {}
set removed {}
set resized {}
dict for {name state} $start_state {
  lassign $state master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_state [$inst getName]] && [lsearch -glob $filler_cells [[$inst getMaster] getName]] < 0} { incr added }
}
set moved_names   [expr {[llength $moved] > 0 ? " ([first_names $moved])" : ""}]
set resized_names [expr {[llength $resized] > 0 ? " ([first_names $resized])" : ""}]
set summary [format "start cells moved %d%s, resized %d%s, removed %d (%s); cells added %d (list %d, repair %d); nets rerouted %d" \
  [llength $moved] $moved_names [llength $resized] $resized_names [llength $removed] [first_names $removed] \
  $added [dict size $new_insts] [llength $repair_cells] [dict size $reroute]]
puts "eco: $summary"

# The stage stops, before it writes the layout, if a start cell moved or
# changed size, or went other than a listed tie.
if {![info exists removed_ties]} { set removed_ties {} }
if {[llength $moved] > 0 || [llength $resized] > 0 || [lsort $removed] ne [lsort $removed_ties]} {
  error "eco: start cells changed beyond the list: $summary"
}

# ---------------------------------------------------------------- outputs
write_db $results_dir/eco.odb
write_def $results_dir/final.def
write_verilog -include_pwr_gnd $results_dir/final_pg.v
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

puts $summary
set file [open $report a]
puts $file $summary
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1         >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1         >> $report
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells ${eco_prefix}_*]] \
  -group_path_count 5 -format full_clock_expanded > $reports_dir/${eco_name}_setup.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 \
  -format full_clock_expanded > $reports_dir/${eco_name}_hold.rpt
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${eco_name}_limits.rpt
