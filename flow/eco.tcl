# ======================================================================
# eco.tcl : timing repair on the routed block
# ======================================================================

set stage_input 8_routed
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]

# ---------------------------------------------------------------- parasitics
# Where a sign-off run has left its own extraction, the repair is timed
# on it; otherwise the routed wires are extracted here.
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : ""}]
if {$signoff_dir ne "" && [file exists $signoff_dir/parasitics/SS.spef]} {
  foreach {scene corner} {slow SS fast FF shift_slow SS shift_fast FF} {
    read_spef -corner $scene $signoff_dir/parasitics/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

set report $reports_dir/eco.rpt
report_worst_slack -max -digits 1        >  $report
report_tns -max -digits 1                >> $report
report_worst_slack -min -digits 1        >> $report
report_tns -min -digits 1                >> $report

# ---------------------------------------------------------------- rounds
# A round notes every cell, makes its edits, legalizes the new and
# resized cells with the others locked, so that only these move, and
# routes again every net on a cell that changed.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc route_changes {block before filler_cells reports_dir round} {
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco $round: [llength $unchanged] cells unchanged, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

  filler_placement $filler_cells
  global_connect
  check_placement -verbose -report_file_name $reports_dir/eco_placement.rpt

  # The seed is fixed, as is the thread count, so that runs repeat exactly.
  detailed_route -output_drc $reports_dir/eco_drc.rpt -or_seed 1 -verbose 1
}

set block [ord::get_db_block]
set filler_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ---------------------------------------------------------------- timing round
set before [cell_states $block]
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- port registers
# Sign-off holds the registers on port paths to within 5% of the period
# of their mean clock arrival.  Registers that arrive early by over half
# of that get one more buffer ahead of their clock pins, a pass at a
# time, grouped by leaf net. A group of more than eight registers gets a
# stronger buffer, since a BUFx2 on 25 clock pins gave 72 ps of clock slew
# at the typical corner, over the 60 ps that sign-off allows.
set delay_buffer       BUFx2_ASAP7_75t_L
set group_buffer       BUFx4_ASAP7_75t_L
set delay_buffer_pins  8
set early_limit  [expr {0.05 * [get_property [get_clocks clk] period] / 2}]
set data_inputs  {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n reg_rst_n}} { lappend data_inputs $port }
}
set port_pins {}
foreach end [find_timing_paths -from $data_inputs -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $end endpoint]
}
foreach end [find_timing_paths -to [all_outputs] -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $end startpoint]
}
set port_cells [lsort -unique [lmap pin $port_pins {get_full_name [get_cells -of_objects $pin]}]]

foreach clock {clk reg_clk} {
  set registers [lmap cell [get_cells [all_registers -clock $clock -cells]] {get_full_name $cell}]
  set clock_pins {}
  foreach cell $port_cells {
    if {$cell in $registers} {
      lappend clock_pins [get_pins $cell/CLK]
    }
  }
  for {set pass 0} {$pass < 3 && [llength $clock_pins] > 0} {incr pass} {
    set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early {}
    foreach pin $clock_pins arrival $arrivals {
      if {$arrival < $mean - $early_limit} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "eco: %s port registers %d, mean %.1f ps, %d leaf nets early" $clock [llength $clock_pins] $mean [dict size $early]]
    dict for {net pins} $early {
      set buffer [expr {[llength $pins] > $delay_buffer_pins ? $group_buffer : $delay_buffer}]
      insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clk_port_delay -net_name clk_port_delay
    }
    if {[dict size $early] == 0} { break }
  }
}

# Setup aims at 5% of the period with a few ps in hand, on the routed
# wires, and hold keeps the 5 ps of the global route stage.
set setup_margin 60
set hold_margin  5
set slew_margin  20
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
# The kit's delay cells are barred from every other step as slow cells,
# which is what a hold fix wants.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold  -hold_margin  $hold_margin
set_dont_use [get_lib_cells $hold_cells]
route_changes $block $before $filler_cells $reports_dir timing

# ---------------------------------------------------------------- limits round
# New cells legalized among locked ones can land far from their loads,
# and their nets then break slew limits: these are mended on the
# extracted wires of the first round.
# Sign-off also holds the scan enable tree to the slew limit, which case
# analysis leaves untimed in both modes, so the repair sees it free.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set before [cell_states $block]
remove_fillers
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin $slew_margin
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func
route_changes $block $before $filler_cells $reports_dir limits

# ---------------------------------------------------------------- scan enable round
# The limits round repairs on the wires of the round before, and the
# router can then take a new scan enable net far round a macro: one net
# of 26 um routed over 160 um read 389 ps of slew against 320 at SS, which
# the checks below miss, since case analysis holds the tree constant.  The
# tree is checked again on its own routed wires and mended where needed.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
sta::redirect_string_begin
report_check_types -max_slew -violators
set enable_violators [sta::redirect_string_end]
set enable_count [regexp -all {VIOLATED} $enable_violators]
puts "eco: $enable_count slew violations with the scan enable free"
if {$enable_count > 0} {
  set before [cell_states $block]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
}
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func
if {$enable_count > 0} {
  route_changes $block $before $filler_cells $reports_dir enable
}

# ---------------------------------------------------------------- outputs
write_db $results_dir/9_eco.odb
write_def $results_dir/final.def
write_verilog -include_pwr_gnd $results_dir/final_pg.v
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

report_worst_slack -max -digits 1        >> $report
report_tns -max -digits 1                >> $report
report_worst_slack -min -digits 1        >> $report
report_tns -min -digits 1                >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 \
  -format full_clock_expanded > $reports_dir/eco_hold.rpt
# The limits are reported with the scan enable free, as sign-off checks them
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_limits.rpt
