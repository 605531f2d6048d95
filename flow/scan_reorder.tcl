# ======================================================================
# scan_reorder.tcl : chain order by clock leaf after the tree
# ======================================================================

# Chains stitched by location before the tree pass between flops on
# different leaf nets, and every hop onto a leaf that the derated clock
# reaches later needs hold buffers in shift mode.  Each chain segment now
# visits the flops of one leaf net after the other, nearest first within
# a leaf, and takes as its next leaf the one whose hop is least at risk,
# the nearest among equals.  A hop's risk is the late capture less the
# early launch, with the derates of the sign-off constraints on the clock
# paths below the cell where the two part.  Each segment's first and last
# flops stay, and with them the ports, the lockup latch and the chain
# lengths.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- segments
# A segment starts at a flop whose scan input comes from something other
# than a scan flop: a port buffer or the lockup latch.
set next {}
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  set net [[$inst findITerm SI] getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "NULL" && [is_scan_flop [$driver getInst]]} {
    dict set next [[$driver getInst] getName] $inst
  } else {
    lappend heads $inst
  }
}

# ---------------------------------------------------------------- clock paths
# The clock cells from the root down to a flop's leaf, with the arrival
# at each cell's output.
set late_derate  1.05
set early_derate 0.95

proc node_arrival {cell} {
  global node_arrivals
  set name [$cell getName]
  if {![info exists node_arrivals($name)]} {
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    set node_arrivals($name) [get_property [get_pins $name/$output] arrival_max_rise]
  }
  return $node_arrivals($name)
}

proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { break }
    set cell [$driver getInst]
    set path [linsert $path 0 [list [$cell getName] [node_arrival $cell]]]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return $path
}

proc hop_risk {from to} {
  global flop_paths flop_arrivals late_derate early_derate
  set common 0.0
  foreach node_from $flop_paths($from) node_to $flop_paths($to) {
    if {[lindex $node_from 0] ne [lindex $node_to 0]} { break }
    set common [lindex $node_from 1]
  }
  expr {$late_derate * ($flop_arrivals($to) - $common) - $early_derate * ($flop_arrivals($from) - $common)}
}

proc hop_distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  ord::dbu_to_microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

proc nearest {current insts} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    set distance [hop_distance $current $inst]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set moved 0

foreach head $heads {
  set segment [list $head]
  set current $head
  while {[dict exists $next [$current getName]]} {
    set current [dict get $next [$current getName]]
    lappend segment $current
  }
  if {[llength $segment] < 4} { continue }

  set first    [lindex $segment 0]
  set last     [lindex $segment end]
  set interior [lrange $segment 1 end-1]
  set order    [list $first]

  # Leaves of the segment
  set leaves {}
  foreach inst [concat [list $first] $interior] {
    set flop_paths($inst) [clock_path $inst]
    set flop_arrivals($inst) [lindex $flop_paths($inst) end 1]
  }
  foreach inst $interior {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set current $first
  while {[dict size $leaves] > 0} {
    set best_leaf ""
    set best_cost 1e18
    dict for {leaf members} $leaves {
      set entry [nearest $current $members]
      set cost [expr {1000.0 * max(0.0, [hop_risk $current $entry]) + [hop_distance $current $entry]}]
      if {$cost < $best_cost} {
        set best_leaf $leaf
        set best_cost $cost
      }
    }
    set members [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    while {[llength $members] > 0} {
      set current [nearest $current $members]
      lappend order $current
      set members [lsearch -all -inline -not -exact $members $current]
    }
  }
  lappend order $last

  # Each flop's scan input moves to the output net of its new
  # predecessor.
  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set inst [lindex $order $i]
    set previous_net [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous_net} {
      $scan_input disconnect
      $scan_input connect $previous_net
      incr moved
    }
  }
  set inst [lindex $order end]
  set previous_net [[[lindex $order end-1] findITerm QN] getNet]
  if {[[$inst findITerm SI] getNet] ne $previous_net} {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous_net
    incr moved
  }
}
puts "scan reorder: [llength $heads] segments, $moved scan inputs moved"
