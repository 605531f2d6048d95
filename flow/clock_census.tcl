# ======================================================================
# clock_census.tcl : clock arrivals and hold buffers by endpoint class
# ======================================================================

set stage_input [expr {[info exists ::env(CENSUS_STAGE)] ? $::env(CENSUS_STAGE) : "9_eco"}]
source [file join [file dirname [info script]] settings.tcl]

# Stage checks of the tool
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# ---------------------------------------------------------------- views
# One corner a session, both modes.
set corner [expr {[info exists ::env(CENSUS_CORNER)] ? $::env(CENSUS_CORNER) : "fast"}]
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]] 0]
  }
}
lappend libs $lib_dir/$macro_master.lib
foreach file $libs {
  read_liberty $file
}

read_db $results_dir/$stage_input.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set ::clock_tree_built 1
set_mode func
define_scene func  -mode func  -liberty $libs
set_mode shift
define_scene shift -mode shift -liberty $libs
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func

# ---------------------------------------------------------------- parasitics
# A sign-off extraction where one is given, the router's own extraction
# after routing, the placement estimate before it.
set spef [expr {[info exists ::env(CENSUS_SPEF)] ? $::env(CENSUS_SPEF) : ""}]
if {$spef ne ""} {
  read_spef -corner func  $spef
  read_spef -corner shift $spef
} elseif {[string match {[89]_*} $stage_input]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {[string match {7_*} $stage_input]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

file mkdir $reports_dir
set block  [ord::get_db_block]
set report [open $reports_dir/census_${stage_input}_$corner.rpt w]
puts $report "stage $stage_input, corner $corner, parasitics [expr {$spef ne {} ? $spef : {own}}]"

# ---------------------------------------------------------------- floor regions
# The centre lies between the two innermost macros; each macro's channel
# is the 10 um on its pin side.
set macros [lsort -real -index 0 [lmap inst [lsearch -all -inline -glob [lmap i [$block getInsts] {
  expr {[[$i getMaster] getName] eq $macro_master ? $i : ""}}] ?*] {
  list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]] [$inst getName]}]]
set half [expr {[llength $macros] / 2}]
set centre_lx [lindex $macros [expr {$half - 1}] 1]
set centre_ux [lindex $macros $half 0]
puts $report [format "centre %.1f to %.1f um" $centre_lx $centre_ux]

proc cell_x {block name} {
  set box [[$block findInst $name] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ======================================================================
# Clock arrivals
# ======================================================================

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc spread_line {label arrivals} {
  if {[llength $arrivals] == 0} { return [format "%-28s %6d" $label 0] }
  set sorted [lsort -real $arrivals]
  format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $arrivals] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

puts $report "\nclock arrival (ps, rising edge, late with its derate, mode func)"
puts $report [format "%-28s %6s %8s %8s %8s %8s" sinks count min mean max spread]
foreach clock {clk reg_clk} {
  set register_arrivals {}
  set centre_arrivals {}
  set outer_arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set value [arrival $pin]
    if {$value eq "" || $value eq "INF"} { continue }
    if {[get_property $cell ref_name] eq $macro_master} {
      lappend macro_arrivals $value
      continue
    }
    lappend register_arrivals $value
    set x [cell_x $block [get_full_name $cell]]
    if {$x > $centre_lx && $x < $centre_ux} {
      lappend centre_arrivals $value
    } else {
      lappend outer_arrivals $value
    }
  }
  puts $report [spread_line "$clock registers" $register_arrivals]
  puts $report [spread_line "$clock registers, centre" $centre_arrivals]
  puts $report [spread_line "$clock registers, outside" $outer_arrivals]
  if {[llength $macro_arrivals] > 0} {
    puts $report [spread_line "$clock macro clock pins" $macro_arrivals]
    puts $report [spread_line "$clock registers and macros" [concat $register_arrivals $macro_arrivals]]
  }
}

# ======================================================================
# Hold buffers
# ======================================================================

# A hold buffer is a cell that hold repair inserted; its chain is
# followed to the first pin that is not another hold buffer.
set hold_pattern {^hold[0-9]+$}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} { lappend hold_buffers $inst }
}

# Each buffer is classed by the worst hold path through it, from its
# start and end.
proc path_class {path macro_master centre_lx centre_ux} {
  set block [ord::get_db_block]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_cell [get_cells -quiet -of_objects $start]
  set end_cell   [get_cells -quiet -of_objects $end]
  if {$start_cell ne "" && [get_full_name $start_cell] eq ""} { set start_cell "" }
  if {$end_cell eq "" || [get_full_name $end_cell] eq ""} { return "register to output port" }
  set end_name [get_full_name $end_cell]
  set end_master [get_property $end_cell ref_name]
  if {$end_master eq $macro_master} {
    regexp {u_(xch|itl|flow)_bank} $end_name -> table
    return "into macro, $table"
  }
  if {[get_property $end lib_pin_name] eq "SI"} { return "scan input" }
  if {$start_cell eq ""} { return "input port to register" }
  set start_port [dict exists $::register_port_cells [get_full_name $start_cell]]
  set end_port   [dict exists $::register_port_cells $end_name]
  if {$start_port != $end_port} { return "crossing" }
  if {$end_port} { return "register port (reg_clk)" }
  if {[get_property $start_cell ref_name] eq $macro_master} { return "macro read to register" }
  set inst [$block findInst $end_name]
  if {$inst eq "NULL"} { error "no instance $end_name in the database" }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x > $centre_lx && $x < $centre_ux} { return "register to register, centre" }
  return "register to register, channels"
}

set register_port_cells {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_port_cells [get_full_name $cell] 1
}

set counts {}
set examples {}
set detail [open $reports_dir/census_${stage_input}_${corner}_buffers.txt w]
foreach inst $hold_buffers {
  set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    set class "unconstrained"
    set path ""
  } else {
    set path [lindex $paths 0]
    set class [path_class $path $macro_master $centre_lx $centre_ux]
  }
  dict incr counts $class
  dict lappend examples $class [list [$inst getName] $path]
  puts $detail [format "%-12s %-32s %s" [$inst getName] $class \
    [expr {$path ne "" ? [get_full_name [get_property $path endpoint]] : "-"}]]
}
close $detail

puts $report "\nhold buffers: [llength $hold_buffers]"
puts $report [format "%-32s %6s %8s" class buffers share]
foreach class [lsort [dict keys $counts]] {
  puts $report [format "%-32s %6d %7.1f%%" $class [dict get $counts $class] \
    [expr {100.0 * [dict get $counts $class] / max(1, [llength $hold_buffers])}]]
}

# ---------------------------------------------------------------- typical paths
# The middle example of each class stands for it: the worst hold path
# through its buffer, with the clock arrivals at launch and capture.
puts $report "\ntypical hold path of each class (ps, min paths, mode of the worst)"
puts $report [format "%-32s %8s %8s %8s %8s %6s  %s" class launch capture skew slack holds endpoint]
foreach class [lsort [dict keys $examples]] {
  set list [dict get $examples $class]
  set example [lindex $list [expr {[llength $list] / 2}]]
  lassign $example buffer path
  if {$path eq ""} {
    puts $report [format "%-28s no constrained path through %s" $class $buffer]
    continue
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_cell [get_cells -quiet -of_objects $start]
  set end_cell   [get_cells -quiet -of_objects $end]
  if {$start_cell ne "" && [get_full_name $start_cell] eq ""} { set start_cell "" }
  if {$end_cell ne "" && [get_full_name $end_cell] eq ""} { set end_cell "" }
  set launch -
  set capture -
  if {$start_cell ne ""} {
    set clock_pin [get_pins -quiet [list [get_full_name $start_cell]/CLK [get_full_name $start_cell]/clk]]
    if {$clock_pin ne ""} { set launch [format %.1f [get_property [lindex $clock_pin 0] arrival_min_rise]] }
  }
  if {$end_cell ne ""} {
    set clock_pin [get_pins -quiet [list [get_full_name $end_cell]/CLK [get_full_name $end_cell]/clk]]
    if {$clock_pin ne ""} { set capture [format %.1f [get_property [lindex $clock_pin 0] arrival_max_rise]] }
  }
  set skew [expr {$launch ne "-" && $capture ne "-" ? [format %.1f [expr {$capture - $launch}]] : "-"}]
  set holds 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[regexp $hold_pattern [get_full_name [get_cells -quiet -of_objects $pin]]] &&
        [get_property $pin direction] eq "output"} { incr holds }
  }
  puts $report [format "%-32s %8s %8s %8s %8.1f %6d  %s" $class $launch $capture $skew \
    [get_property $path slack] $holds [get_full_name $end]]
}
close $report
puts [exec cat $reports_dir/census_${stage_input}_$corner.rpt]
