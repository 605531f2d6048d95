# ======================================================================
# cts.tcl : clock trunk, register trees and post-tree repair
# ======================================================================

set stage_input 5_placed
source [file join [file dirname [info script]] open_scenes.tcl]

# The platform prices clock wires at 51 ohm/um; the tree is routed on
# M5 and above, where M5 has 19.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- port buffers
# Sign-off wants a buffer at every port that switches, and placement
# leaves the ports bare.
buffer_ports
detailed_placement
estimate_parasitics -placement

# ======================================================================
# Trunk
# ======================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_lx    [ord::dbu_to_microns [$core xMin]]
set core_ux    [ord::dbu_to_microns [$core xMax]]
set core_ly    [ord::dbu_to_microns [$core yMin]]
set core_uy    [ord::dbu_to_microns [$core yMax]]
set mid_height [expr {$core_ly + round(($core_uy - $core_ly) / 2.0 / $row_height) * $row_height}]

set clock_net    [get_full_name [get_nets -of_objects [get_ports clk]]]
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer   BUFx12f_ASAP7_75t_L

# ---------------------------------------------------------------- channels
# Each macro's channel lies on the side of its clock pin; the centre is
# what lies between the innermost channels.
# Each SRAM's clock passes its own clock gate, which stands in the tree
# where the macro's clock pin stood: the gate's clock pin is the sink of
# the tap in the macro's channel.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == clk"]
set channels    {}
set macro_gates {}
foreach pin $macro_clock_pins {
  set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  regexp {(xch|itl|flow)_bank([0-3])[./]} [$macro getName] -> table bank
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[llength $gate] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
    error "[$macro getName]: the clock pin is not driven by one clock gate"
  }
  set gate_pin [get_pins [get_full_name $gate]/CLK]
  dict set macro_gates [get_full_name $gate] [list ${table}_bank$bank $pin]
  set box      [$macro getBBox]
  set macro_lx [ord::dbu_to_microns [$box xMin]]
  set macro_ux [ord::dbu_to_microns [$box xMax]]
  set pin_x    [ord::dbu_to_microns [[[$macro findITerm clk] getBBox] xMin]]
  if {$pin_x > ($macro_lx + $macro_ux) / 2.0} {
    dict set channels ${table}_bank$bank [list $macro_ux [expr {$macro_ux + $bank_channel}] $gate_pin]
  } else {
    dict set channels ${table}_bank$bank [list [expr {$macro_lx - $bank_channel}] $macro_lx $gate_pin]
  }
}
set macro_gate_pins [lmap gate [dict keys $macro_gates] {get_full_name [get_pins $gate/CLK]}]

set centre_lx $core_lx
set centre_ux $core_ux
dict for {bank channel} $channels {
  lassign $channel lx ux
  if {$ux < ($core_lx + $core_ux) / 2.0} {
    set centre_lx [expr {max($centre_lx, $ux)}]
  } else {
    set centre_ux [expr {min($centre_ux, $lx)}]
  }
}

# The centre is cut into slices of half the macro pitch, each with a tap
# of its own, so that its taps drive trees as shallow as the channels'.
set macro_pitch  [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getWidth]] + $bank_channel}]
set slice_count  [expr {max(1, round(2.0 * ($centre_ux - $centre_lx) / $macro_pitch))}]
set slice_length [expr {($centre_ux - $centre_lx) / $slice_count}]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set lx [expr {$centre_lx + $slice * $slice_length}]
  dict set channels centre_$slice [list $lx [expr {$lx + $slice_length}] {}]
}

proc nearest_region {channels x} {
  set best ""
  set best_distance 1e9
  dict for {region channel} $channels {
    lassign $channel lx ux
    set distance [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0.0)}]
    if {$distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

proc centre_of {block pin} {
  set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- gate copies
# A bank's write-buffer registers spread from its channel into the
# centre, while its clock gates stand in the centre.  Each region that
# holds registers of a gate gets a copy of that gate, so that no gated
# net runs along the strip; the tree builder balances each net on its
# own and cannot even out a net that spans several regions.
set copies 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[dict exists $macro_gates [get_full_name $gate]]} { continue }
  set gate_inst [$block findInst [get_full_name $gate]]
  set output    [$gate_inst findITerm GCLK]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"] {
    lassign [centre_of $block $pin] x y
    dict lappend loads [nearest_region $channels $x] [list $pin $x $y]
  }
  set home ""
  dict for {region members} $loads {
    if {$home eq "" || [llength $members] > [llength [dict get $loads $home]]} { set home $region }
  }
  dict for {region members} $loads {
    if {$region eq $home} {
      set cell $gate_inst
    } else {
      set cell [odb::dbInst_create $block [$gate_inst getMaster] "[$gate_inst getName]_$region"]
      foreach term {CLK ENA SE} {
        [$cell findITerm $term] connect [[$gate_inst findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[[$output getNet] getName]_$region"]
      [$cell findITerm GCLK] connect $net
      foreach member $members {
        set pin [lindex $member 0]
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $cell setPlacementStatus PLACED
  }
}
puts "clock gate copies: $copies"
detailed_placement

# ---------------------------------------------------------------- register groups
# The tree builder balances each net on its own, so every register must
# stand the same number of stages below its tap.  Ungated registers are
# grouped along the strip behind one clock buffer each, which stands in
# the tree where a clock gate stands for gated ones.
set group_buffer BUFx4f_ASAP7_75t_L
set group_size   128
set region_sinks {}
set region_registers {}
foreach pin [get_pins -of_objects [get_nets $clock_net] -filter "direction == input"] {
  if {[get_full_name $pin] in $macro_gate_pins} { continue }
  lassign [centre_of $block $pin] x y
  set region [nearest_region $channels $x]
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend region_sinks $region $pin
  } else {
    dict lappend region_registers $region [list $x $y $pin]
  }
}

dict for {region registers} $region_registers {
  set registers [lsort -real -index 0 $registers]
  set groups [expr {int(ceil([llength $registers] / double($group_size)))}]
  set size   [expr {int(ceil([llength $registers] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $registers [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set buffer [insert_buffer -buffer_cell $group_buffer -load_pins [lmap member $members {lindex $member 2}] \
      -location [list $x $y] -buffer_name clk_group_${region}_$group -net_name clk_group_${region}_$group]
    dict lappend region_sinks $region [get_pins [get_full_name $buffer]/A]
  }
}

# ---------------------------------------------------------------- sinks to taps
# Gates and register groups go to the nearest tap along the strip, and
# each macro's gate to the tap in its own channel for now.
dict for {region channel} $channels {
  if {[lindex $channel 2] ne ""} { dict lappend region_sinks $region [lindex $channel 2] }
}

set taps {}
dict for {region channel} $channels {
  lassign $channel lx ux
  set x [expr {($lx + $ux) / 2.0}]
  set sinks [expr {[dict exists $region_sinks $region] ? [dict get $region_sinks $region] : {}}]
  set tap [insert_buffer -buffer_cell $tap_buffer -load_pins $sinks -location [list $x $mid_height] \
    -buffer_name clk_tap_$region -net_name clk_tap_$region]
  dict set taps $region [list $x [get_full_name $tap]]
  puts [format "tap %-12s x %6.1f um, %4d loads" $region $x [llength $sinks]]
}

# ---------------------------------------------------------------- macro gates
# The SRAMs' gates come off their taps while the tree is built, or the
# tree builder balances the macros as sinks and runs their registers far
# behind; they are hung on the built tree afterwards.
dict for {region channel} $channels {
  set pin [lindex $channel 2]
  if {$pin ne ""} { disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin }
}

# ---------------------------------------------------------------- arms
# One arm buffer drives the taps of each side, and one the centre's,
# from the tap nearest the middle of their span.
set arms {}
foreach side {west centre east} {
  set xs {}
  set inputs {}
  dict for {region tap} $taps {
    lassign $tap x name
    if {[string match centre* $region]} {
      set tap_side centre
    } else {
      set tap_side [expr {$x < ($centre_lx + $centre_ux) / 2.0 ? "west" : "east"}]
    }
    if {$tap_side ne $side} { continue }
    lappend xs $x
    lappend inputs [get_pins $name/A]
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set arm_x [lindex $xs 0]
  foreach x $xs {
    if {abs($x - $middle) < abs($arm_x - $middle)} { set arm_x $x }
  }
  set arm [insert_buffer -buffer_cell $trunk_buffer -load_pins $inputs \
    -location [list $arm_x [expr {$mid_height + 2 * $row_height}]] \
    -buffer_name clk_arm_$side -net_name clk_arm_$side]
  dict set arms $side [list $arm_x [get_full_name $arm]]
}

# ---------------------------------------------------------------- repeaters
# The way from the root to a side arm is about 180 um, too long for one
# stage; a repeater halfway splits it.  The centre arm gets one beside
# the root, so that every tap still lies the same number of stages down.
set root_x     [ord::dbu_to_microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
set arm_inputs {}
dict for {side arm} $arms {
  lassign $arm arm_x name
  set repeater [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $name/A] \
    -location [list [expr {($arm_x + $root_x) / 2.0}] [expr {$mid_height - 2 * $row_height}]] \
    -buffer_name clk_trunk_$side -net_name clk_trunk_$side]
  lappend arm_inputs [get_pins [get_full_name $repeater]/A]
}

# ---------------------------------------------------------------- root
# The root stands at mid-height under the north-centre pin.
insert_buffer -buffer_cell $trunk_buffer -load_pins $arm_inputs \
  -location [list $root_x [expr {$mid_height - 4 * $row_height}]] \
  -buffer_name clk_root -net_name clk_root

detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(root|trunk|arm|tap)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ======================================================================
# Register trees
# ======================================================================

# The tree builder works below the taps and below every clock gate; the
# trunk above them stays as placed.
set tree_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[dict exists $macro_gates [get_full_name $gate]]} { continue }
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
dict for {region tap} $taps {
  set net [get_nets -of_objects [get_pins [lindex $tap 1]/Y]]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
    lappend tree_nets [get_full_name $net]
  }
}
foreach buffer [get_cells clk_group_*] {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}
lappend tree_nets [get_full_name [get_nets -of_objects [get_ports reg_clk]]]

set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tap_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$cts_args

# ---------------------------------------------------------------- macros on the tree
# Each SRAM's gate goes back on its tap and stands at the macro's clock
# pin, which clocks the macro among the registers that launch into it
# rather than ahead of them.  The gate drives one 25 fF pin, and an
# ICGx2 in RVT gives it the delay of the buffer that stood there before
# (93 against 97 ps at SS), where the wrapper's ICGx4 in LVT clocked the
# macros 62 ps ahead of their registers' mean.  The gate's enable arrives
# from the bank's registers with over 100 ps of setup to spare.
set macro_gate_cell ICGx2_ASAP7_75t_R
dict for {bank channel} $channels {
  if {[string match centre* $bank]} { continue }
  set gate_pin [lindex $channel 2]
  connect_pin [get_full_name [get_nets -of_objects [get_pins [lindex [dict get $taps $bank] 1]/Y]]] $gate_pin
  replace_cell [get_full_name [get_cells -of_objects $gate_pin]] $macro_gate_cell
  set gate [$block findInst [get_full_name [get_cells -of_objects $gate_pin]]]
  set macro_pin [lindex [dict get $macro_gates [get_full_name [get_cells -of_objects $gate_pin]]] 1]
  set macro [$block findInst [get_full_name [get_cells -of_objects $macro_pin]]]
  set pin_box [[$macro findITerm clk] getBBox]
  set x [ord::dbu_to_microns [expr {[$pin_box xMin] > [[$macro getBBox] xMin] ? [$pin_box xMax] : [$pin_box xMin]}]]
  set x [expr {$x > [ord::dbu_to_microns [[$macro getBBox] xMin]] ? $x + $macro_halo : $x - $macro_halo}]
  set y [ord::dbu_to_microns [$pin_box yMin]]
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
}
detailed_placement

# ======================================================================
# Post-tree repair
# ======================================================================

# Port budgets count from the mean arrival at the registers, which the
# constraints take from the built tree.
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------- scan order
source [file join [file dirname [info script]] scan_reorder.tcl]

# Hold waits for the global route: the routed clock wires move the
# arrivals of the leaf nets against the placement estimate, and hold
# buffers placed here for the estimate stay where they are no longer
# needed.
set setup_margin 0
set slew_margin  20
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/cts_placement.rpt

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set report $reports_dir/cts.rpt
report_clock_latency                     >  $report
report_clock_skew -setup                 >> $report
report_clock_skew -hold                  >> $report
report_worst_slack -max -digits 1        >> $report
report_tns -max -digits 1                >> $report
report_worst_slack -min -digits 1        >> $report
report_tns -min -digits 1                >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 \
  -format full_clock_expanded > $reports_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_limits.rpt
report_design_area >> $report

# Arrival at each tap, its macro and the registers below it, slow corner
set tap_report [open $reports_dir/cts_taps.rpt w]
puts $tap_report [format "%-12s %9s %8s %8s %8s %8s %8s" tap registers tap_ps macro_ps min_ps mean_ps max_ps]
dict for {region tap} $taps {
  set tap_pin [get_pins [lindex $tap 1]/A]
  set macro_arrival -
  set arrivals {}
  set nets [list [get_nets -of_objects [get_pins [lindex $tap 1]/Y]]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {$master eq $macro_master} {
        set macro_arrival [format %.1f [get_property $pin arrival_max_rise]]
      } else {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if {[llength $arrivals] == 0} { continue }
  puts $tap_report [format "%-12s %9d %8.1f %8s %8.1f %8.1f %8.1f" $region [llength $arrivals] \
    [get_property $tap_pin arrival_max_rise] $macro_arrival [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
close $tap_report

write_db $results_dir/6_cts.odb
