# ======================================================================
# check_targets.tcl : floorplan, scan and grid targets of a layout
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc um {value} { return [ord::dbu_to_microns $value] }

set core [$block getCoreArea]
set die  [$block getDieArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_lx core_ly core_ux core_uy
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

# ---------------------------------------------------------------- utilization
source $::env(OUTLINE_FILE)
set outline_text [read [open $::env(OUTLINE_FILE)]]
regexp {cells ([0-9.]+) um2 with scan flops, macros ([0-9.]+) um2} $outline_text -> cell_area macro_area
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set start_util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set rows_ok [expr {abs(($core_uy - $core_ly) - $core_rows * $row_height) < 0.001 && \
                   abs(($core_ux - $core_lx) - $core_sites * $site_width) < 0.001}]
verdict outline $rows_ok [format "%.3f x %.3f um, %d rows of %d sites" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_rows $core_sites]
verdict start_utilization [expr {abs($start_util - 100 * $target_util) <= 1.0}] \
  [format "%.1f %% against %.0f %%" $start_util [expr {100 * $target_util}]]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} { continue }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "      %-22s %.1f %%" utilization_now [expr {100.0 * $placed_area / $core_area}]]

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set names {}
set orients {}
set legal 1
set boxes {}
foreach item [lsort -real -index 0 $macros] {
  set inst [lindex $item 1]
  regexp {(xch|itl|flow)_bank([0-3])[./]} [$inst getName] -> table bank
  lappend names ${table}_bank$bank
  lappend orients [$inst getOrient]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || \
      [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set legal 0 }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [$box xMax] > [lindex $other 0] && \
        [$box yMin] < [lindex $other 3] && [$box yMax] > [lindex $other 1]} { set legal 0 }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macro_order [expr {[join $names " "] eq [join $macro_order " "]}] [join $names " "]
set facing [expr {[lrange $orients 0 5] eq [lrepeat 6 MY] && [lrange $orients 6 end] eq [lrepeat 6 R0]}]
verdict macro_orientation $facing "pins face the centre: [join $orients " "]"
verdict macro_legal $legal "inside the core, fixed, no overlap"

# ---------------------------------------------------------------- keep-outs
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set missing 0
foreach box $boxes {
  lassign [lmap value $box {um $value}] lx ly ux uy
  foreach gap [list [list $core_ly $ly] [list $uy $core_uy]] {
    lassign $gap low high
    if {$high - $low <= 0 || $high - $low >= $sliver_limit} { continue }
    set covered 0
    foreach blockage $blockages {
      lassign $blockage blx bly bux buy
      if {$blx <= $lx && $bux >= $ux && $bly <= $low + 0.001 && $buy >= $high - 0.001} { set covered 1 }
    }
    if {!$covered} { incr missing }
  }
}
verdict sliver_blockages [expr {$missing == 0}] "$missing row slivers under $sliver_limit um left open"

# ---------------------------------------------------------------- pins
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$y >= $die_uy - 0.5 ? "north" : $y <= 0.5 ? "south" : $x >= $die_ux - 0.5 ? "east" : "west"}]
  switch -glob $name {
    clk - rst_n - event* { set want north }
    outlier_*            { set want south }
    reg_*                { set want east }
    scan_*               { set want west }
    default              { set want unknown }
  }
  if {$side ne $want} { lappend wrong "$name:$side" }
  if {$name in {clk rst_n}} { set centre_pin($name) $x }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

set west_inner [um [lindex [lindex $boxes 5] 2]]
set east_inner [um [lindex [lindex $boxes 6] 0]]
set centre_mid [expr {($west_inner + $east_inner) / 2.0}]
set clock_ok [expr {[info exists centre_pin(clk)] && abs($centre_pin(clk) - $centre_mid) < 5.0}]
verdict clock_pin $clock_ok [format "clk at %.2f um, centre at %.2f um" \
  [expr {[info exists centre_pin(clk)] ? $centre_pin(clk) : -1}] $centre_mid]

# ---------------------------------------------------------------- scan chains
# Follows each chain from its input through scan flops, lockup latches
# and repair buffers to its output.
proc next_load {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { return $bterm }
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          lappend buffered [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $buffered
  }
  return ""
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set latches 0
  set reached 0
  for {set step 0} {$net ne "NULL" && $step < 1000000} {incr step} {
    set load [next_load $net $chain]
    if {$load eq ""} { break }
    if {[$load getTypeName] eq "dbBTerm"} {
      set reached 1
      break
    }
    set inst [$load getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count
      set net [[$inst findITerm QN] getNet]
    } else {
      incr latches
      set net [[$inst findITerm Q] getNet]
    }
  }
  lappend lengths $count
  if {!$reached} { lappend chain_faults "chain $chain does not reach scan_out" }
  if {$latches > 1} { lappend chain_faults "chain $chain has $latches lockup latches" }
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $scan_chains}]
set spread 0.0
foreach length $lengths {
  set spread [expr {max($spread, abs($length - $mean) / max($mean, 1.0))}]
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $mean > 0}] \
  "[join $lengths " "] [join $chain_faults ", "]"
verdict scan_balance [expr {$spread <= $scan_balance}] [format "%.2f %% from the mean" [expr {100 * $spread}]]

# ---------------------------------------------------------------- layers
set tech [[ord::get_db] getTech]
set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
set layer_faults {}
foreach layer [list $top_signal $top_clock] {
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    lappend layer_faults "routing up to $layer"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    if {[$net getName] ni {VDD VSS}} {
      foreach swire [$net getSWires] { lappend layer_faults "special [$net getName]" ; break }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
      lappend layer_faults "[$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} { lappend layer_faults "pin [$bterm getName]" }
    }
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  "signal $signal_layers, clock $clock_layers, M8 and M9 power only [lrange $layer_faults 0 3]"

# ---------------------------------------------------------------- power sources
# Each source must lie on its own net's strap, under a bump of that net.
set half [expr {$bump_pad / 2.0}]
set source_faults {}
set source_count 0
set points {}
set current ""
foreach line [split [read [open $::env(POWER_SOURCES)]] "\n"] {
  if {[regexp {^sources\.(\w+) = \[} $line -> current]} { continue }
  if {[regexp {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    lappend points [list $current $layer $x $y]
  }
}
foreach point $points {
  lassign $point net layer x y
  incr source_count
  set on_strap 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
      if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
        set on_strap 1
      }
    }
  }
  set column [expr {round(($x - $bump_first) / $bump_pitch)}]
  set row    [expr {round(($y - $bump_first) / $bump_pitch)}]
  set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
  set under_pad [expr {abs($x - $bump_first - $column * $bump_pitch) <= $half && \
                       abs($y - $bump_first - $row * $bump_pitch) <= $half}]
  if {!$on_strap || !$under_pad || $bump_net ne $net} {
    lappend source_faults "$net $layer $x $y"
  }
}
foreach net {VDD VSS} {
  if {[lsearch -index 0 $points $net] < 0} { lappend source_faults "no sources for $net" }
}
verdict power_sources [expr {[llength $source_faults] == 0 && $source_count > 0}] \
  "$source_count sources, [llength $source_faults] off their net's strap or bump [lrange $source_faults 0 3]"

# ---------------------------------------------------------------- verdict
puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
