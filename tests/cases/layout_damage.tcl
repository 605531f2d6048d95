# ======================================================================
# layout_damage.tcl : placed database with one macro, pin and keep-out wrong
# ======================================================================

# The floorplan check must fail on these four items and pass the rest:
# a west macro turned to face west, a register-port pin moved from the
# east edge to the north edge, the sliver blockage under an east macro
# removed, and a scan chain cut ahead of its last flop, which leaves the
# chain one flop short of its output.
set turned_macro   u_itl_bank0.u_sram.u_macro
set turned_orient  R0
set moved_pin      reg_ack
set moved_x        430.0
set bared_macro    u_xch_bank2.u_sram.u_macro
set cut_chain      3

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {value} { return [format %.3f [ord::dbu_to_microns $value]] }

# ---------------------------------------------------------------- macro turned
set macro [$block findInst $turned_macro]
if {$macro eq "NULL"} { error "layout damage: no macro $turned_macro" }
set status [$macro getPlacementStatus]
set before [$macro getOrient]
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient $turned_orient
$macro setLocation {*}$corner
$macro setPlacementStatus $status
puts "layout damage: $turned_macro turned from $before to [$macro getOrient] at ([um [lindex $corner 0]], [um [lindex $corner 1]])"

# ---------------------------------------------------------------- pin moved
# The new shape is a north pin's: on M5, at the top edge of the die.
set bterm [$block findBTerm $moved_pin]
if {$bterm eq "NULL"} { error "layout damage: no pin $moved_pin" }
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [ord::microns_to_dbu $moved_x]
set half_width [ord::microns_to_dbu 0.012]
set depth [ord::microns_to_dbu 0.084]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - $half_width}] [expr {[$die yMax] - $depth}] \
  [expr {$x + $half_width}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "layout damage: $moved_pin moved to the north edge at x $moved_x um"

# ---------------------------------------------------------------- keep-out removed
set macro [$block findInst $bared_macro]
if {$macro eq "NULL"} { error "layout damage: no macro $bared_macro" }
set middle [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set removed ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [$box xMin] < $middle && [$box xMax] > $middle} {
    set removed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    odb::dbBlockage_destroy $blockage
    break
  }
}
if {$removed eq ""} { error "layout damage: no blockage under $bared_macro" }
puts "layout damage: blockage under $bared_macro removed, ($removed) um"

# ---------------------------------------------------------------- chain cut
# The chain is followed back from its output through buffers to the
# last scan flop, whose scan input is taken off its net.
set net [[$block findBTerm "scan_out\[$cut_chain\]"] getNet]
set last ""
for {set step 0} {$step < 8 && $last eq ""} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "layout damage: no driver of [$net getName]" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set last $inst
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    error "layout damage: scan_out\[$cut_chain\] is driven by $master"
  }
}
if {$last eq ""} { error "layout damage: no scan flop ahead of scan_out\[$cut_chain\]" }
set scan_input [$last findITerm SI]
set link [[$scan_input getNet] getName]
$scan_input disconnect
puts "layout damage: chain $cut_chain cut at [$last getName]/SI, off net $link"

write_db $::env(DAMAGE_OUTPUT)
