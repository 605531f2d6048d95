# ======================================================================
# scan_swap.tcl : plain flops swapped for scan flops
# ======================================================================

set stage_input 2_pdn
set read_constraints 0
source [file join [file dirname [info script]] open.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------- swap
# The kit's scan flops have QN only and no reset, as the plain flops that
# synthesis is allowed to use; any other register master stops the run.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} { continue }
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]} { continue }
  if {[string match DLL* $base] || [string match DHL* $base]} { continue }
  if {![dict exists $scan_flop_map $base]} {
    error "[$inst getName] is a $base, which has no scan twin"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]

  # The masters differ in pin count, so the flop is made anew under its
  # own name, which keeps the register names for equivalence, and in its
  # own fence.
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# Constraints name registers that were made anew, so they are read now.
read_sdc $::env(SDC_FILE)

write_db $results_dir/3_scan_swap.odb
