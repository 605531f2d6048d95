# ======================================================================
# fix_route.tcl : route a fix's branches with every other wire held
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

set scratch_def $::env(FIX_SCRATCH_DEF)
set routed_def  $::env(FIX_ROUTED_DEF)
set route_nets  $::env(FIX_ROUTE_NETS)
set fix_layers  M2-M4

# ---------------------------------------------------------------- scratch layout
read_layout $scratch_def
set block [ord::get_db_block]

# The scratch DEF names each net to route in SPECIALNETS too, to hold its
# kept wiring, and the reader then marks it special. Clear that mark so
# that the router takes the net, with the held wires as its own.
set file [open $route_nets]
set names [regexp -all -inline {\S+} [read $file]]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "fix_route: no net $name in $scratch_def" }
  $net clearSpecial
}
puts "fix_route: [llength $names] nets to route"

# ---------------------------------------------------------------- route
# The scratch session has no timing, and the route's own violation report
# also lists the held wiring on the routed nets' old pins, which the
# scratch DEF leaves unconnected. The spliced DEF is checked instead.
set_routing_layers -signal $fix_layers -clock $fix_layers
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $results_dir/fix_route_drc.rpt -verbose 1

write_def $routed_def
