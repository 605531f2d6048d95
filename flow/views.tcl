# ======================================================================
# views.tcl : abstract and timing views of the routed block
# ======================================================================

set stage_input [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_routed"}]
source [file join [file dirname [info script]] settings.tcl]

# Stage checks of the tool
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# ---------------------------------------------------------------- views
# One corner a session: with several loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib

# ---------------------------------------------------------------- design
# The database is read from the stage's folder unless another is named.
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "$results_dir/$stage_input.odb"}]
read_db $database

# The views are timed without the constraints' driving cells, which
# would count the slow library's buffer into every arc of the model.
set source_sdc [open $::env(SDC_FILE)]
set view_sdc_file $results_dir/views_$corner.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc_file

# Parasitics of the corner are read where given, such as sign-off's
# extraction of the final layout, and extracted here otherwise.
if {[info exists ::env(VIEW_PARASITICS)]} {
  read_spef $::env(VIEW_PARASITICS)
} else {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# ---------------------------------------------------------------- hand-off
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
if {$corner eq "typical"} {
  # The chip's bumps land on the straps above the signal layers (M8 and
  # M9), so each strap becomes a pin of its supply in place of the short
  # pins at the block's edges.  The session is not saved, so the database
  # is left as it was.
  set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
  set strap_layers {}
  set obstruction_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] > $top_level} {
      lappend strap_layers [$layer getName]
    } else {
      lappend obstruction_layers [$layer getName]
    }
  }

  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_layers} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
  set abstract_file $results_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract_file

  # The abstract blocks every layer in use, pins and cell layers included.
  # Only the routing layers up to the highest signal layer are kept as
  # obstructions, so that the strap pins stay open to the chip's grid.
  set source [open $abstract_file]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set in_obstruction 0
  set keep_layer 1
  foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep_layer [expr {$layer in $obstruction_layers}]
    }
    if {$in_obstruction && !$keep_layer} continue
    lappend kept $line
  }
  set output [open $abstract_file w]
  puts -nonewline $output [join $kept "\n"]
  close $output
}
