# ======================================================================
# scan_stitch.tcl : eight chains stitched by location
# ======================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- tracing
# Follows a net back through clock gates, buffers and inverters to the
# port that drives it; returns the port's name, or the driving instance.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# ---------------------------------------------------------------- flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops] == 0} { error "no scan flops to stitch" }

set domains {}
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists root($clock_net)]} { set root($clock_net) [net_source $clock_net] }
  set domain $root($clock_net)
  if {$domain ni {clk reg_clk}} { error "[$inst getName] is clocked from no clock port" }
  set clock_of($inst) $domain
  if {$domain ni $domains} { lappend domains $domain }
}

# A synchronizer's first stage, like any register that receives a
# crossing, has a flop of the other clock or an asynchronous reset port in
# the logic before its data pin.  Synchronizers reset synchronously, so
# that logic is more than a wire.
proc receives_crossing {inst} {
  global clock_of
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets] > 0 && [dict size $seen] < 500} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n reg_rst_n}} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {[info exists clock_of($driver)]} {
        if {$clock_of($driver) ne $clock_of($inst)} { return 1 }
      } elseif {![[$driver getMaster] isSequential]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend nets [$input getNet] }
        }
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------- order
# Scan ports are on the west edge, so chains of the main clock run out
# east along the upper half of a band of rows and back west along its
# lower half, and both ends stay near the ports.  The last chain takes
# the other clock's few flops behind the main clock's easternmost ones,
# so that it changes domain once, and runs back west through them.
proc serpentine {insts direction} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(floor([ord::dbu_to_microns $x] / 4.0))}]
    set y [ord::dbu_to_microns $y]
    if {$column % 2} { set y [expr {-$y}] }
    lappend keyed [list [expr {$direction * $column}] $y $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}
proc by_coordinate {insts index} {
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] $index] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

foreach domain $domains { set members($domain) {} }
foreach inst $flops { lappend members($clock_of($inst)) $inst }
set main [lindex $domains 0]
foreach domain $domains {
  if {[llength $members($domain)] > [llength $members($main)]} { set main $domain }
}
set other [lsearch -inline -not -exact $domains $main]
set total [llength $flops]
set band_chains $scan_chains
set main_flops $members($main)

if {$other ne ""} {
  set band_chains [expr {$scan_chains - 1}]
  set east_count [expr {int(round(double($total) / $scan_chains)) - [llength $members($other)]}]
  if {$east_count < 0} { error "the $other domain alone exceeds one chain" }
  set by_x [by_coordinate $main_flops 0]
  set split [expr {[llength $by_x] - $east_count}]
  set main_flops [lrange $by_x 0 [expr {$split - 1}]]
  set chain_cells($band_chains) [concat [serpentine [lrange $by_x $split end] 1] \
                                        [serpentine $members($other) -1]]
}

set by_y [by_coordinate $main_flops 1]
set count [llength $by_y]
for {set band 0} {$band < $band_chains} {incr band} {
  set group [lrange $by_y [expr {$band * $count / $band_chains}] \
                          [expr {($band + 1) * $count / $band_chains - 1}]]
  set half [expr {[llength $group] / 2}]
  set chain_cells($band) [concat [serpentine [lrange $group $half end] 1] \
                                 [serpentine [lrange $group 0 [expr {$half - 1}]] -1]]
}

# ---------------------------------------------------------------- chains
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set cells $chain_cells($chain)

  # Never end on a synchronizer's first stage
  set end [expr {[llength $cells] - 1}]
  set tail [lindex $cells $end]
  for {set i [expr {$end - 1}]} {$i >= 0 && [receives_crossing $tail]} {incr i -1} {
    set candidate [lindex $cells $i]
    if {$clock_of($candidate) eq $clock_of($tail) && ![receives_crossing $candidate]} {
      set cells [lreplace [lreplace $cells $i $i $tail] $end $end $candidate]
      set tail $candidate
    }
  }
  if {[receives_crossing $tail]} { error "chain $chain ends on a synchronizer's first stage" }

  set scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_input eq "NULL"} {
    set scan_input [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $scan_input
  }
  set previous ""
  set crossings 0
  foreach inst $cells {
    if {$previous eq ""} {
      [$inst findITerm SI] connect $scan_input
    } elseif {$clock_of($previous) ne $clock_of($inst)} {
      # Lockup latch, open while the launching clock is low, so the
      # capturing domain sees the bit half a cycle later.
      incr crossings
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
      [$latch findITerm D]   connect [[$previous findITerm QN] getNet]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $latch_net
      [$inst findITerm SI] connect $latch_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
    } else {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    set previous $inst
  }
  if {$crossings > 1} { error "chain $chain changes clock domain $crossings times" }

  # The tied-off output buffer now carries the chain's last flop
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver "NULL"
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set last_net [[$previous findITerm QN] getNet]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $last_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      set output_net [odb::dbNet_create $block scan_out_$chain]
      [$block findBTerm "scan_out\[$chain\]"] connect $output_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
  }
  set scan_length($chain) [llength $cells]
  set order [concat $order $cells]
  puts [format "scan chain %d: %d flops, %s" $chain [llength $cells] \
    [expr {$crossings ? "lockup latch" : "one domain"}]]
}

# ---------------------------------------------------------------- ties
# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

# ---------------------------------------------------------------- balance
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend lengths $scan_length($chain) }
set mean_length [expr {double([tcl::mathop::+ {*}$lengths]) / $scan_chains}]
foreach length $lengths {
  if {abs($length - $mean_length) > $scan_balance * $mean_length} {
    error "chain lengths $lengths are not within [expr {100 * $scan_balance}] % of the mean"
  }
}

# ---------------------------------------------------------------- scan enable
# A buffer for each group of nearby flops and clock gates, and buffers
# for each group of those, until few are left; nearby means close in
# chain order.
set loads {}
foreach inst $order { lappend loads [$inst findITerm SE] }
set scan_enable [[$block findBTerm scan_en] getNet]
set others {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend others [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
}
foreach item [lsort -integer -index 0 $others] { lappend loads [lindex $item 1] }
set level 0
while {[llength $loads] > $scan_en_fanout} {
  set inputs {}
  for {set i 0} {$i < [llength $loads]} {incr i $scan_en_fanout} {
    set group [lrange $loads $i [expr {$i + $scan_en_fanout - 1}]]
    set name scan_en_${level}_[expr {$i / $scan_en_fanout}]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  set loads $inputs
  incr level
}
# Buffers and their nets are named apart, because a netlist in which an
# instance and a net share a name is not legal Verilog.
# One root buffer at the pin leaves the port a single load; repair then
# buffers the root net along the strip.
set root_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_en_root_buffer]
set root_net [odb::dbNet_create $block scan_en_root]
foreach iterm $loads { $iterm connect $root_net }
[$root_buffer findITerm A] connect $scan_enable
[$root_buffer findITerm Y] connect $root_net
set pin_box [[$block findBTerm scan_en] getBBox]
$root_buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
$root_buffer setPlacementStatus PLACED
global_connect
puts "scan enable: $level levels of buffers"
