# ======================================================================
# open_scenes.tcl : both corners and both modes for a stage
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

# Stage checks of the tool
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# ---------------------------------------------------------------- views
# Setup is repaired at the slow corner and hold at both, as sign-off
# checks it.  The SRAM has a typical view only, which serves both.
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  set corner_libs($corner) {}
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend corner_libs($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]] 0]
    }
  }
  lappend corner_libs($corner) $lib_dir/$macro_master.lib
}
foreach file [concat $corner_libs(slow) [lrange $corner_libs(fast) 0 end-1]] {
  read_liberty $file
}

# ---------------------------------------------------------------- design
read_db $results_dir/$stage_input.odb

# Scan shift is timed beside the functional mode, so that hold repair
# covers the chains and their crossings too.  Each mode gets its scenes
# before its constraints, whose port budgets time the registers.
source $platform_dir/setRC.tcl
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_mode func
define_scene slow       -mode func  -liberty $corner_libs(slow)
define_scene fast       -mode func  -liberty $corner_libs(fast)
set_mode shift
define_scene shift_slow -mode shift -liberty $corner_libs(slow)
define_scene shift_fast -mode shift -liberty $corner_libs(fast)
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
file mkdir $reports_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
