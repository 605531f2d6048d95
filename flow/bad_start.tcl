# ======================================================================
# bad_start.tcl : one start cell changed, before a stage or within it
# ======================================================================

# ---------------------------------------------------------------- late change
# A stage sources this file after routing when LATE_CHANGE holds a case
# and a cell (e.g. "resized _43938_"), so that its end check is seen to
# fail. An added cell is a copy of the named one, placed on top of it.
# No change need be legal, since that check must stop the stage before
# it writes anything.
proc late_change {change} {
  if {![regexp {^\s*(moved|resized|removed|added)\s+(\S+)\s*$} $change -> kind name]} {
    error "late change: cannot read '$change', give moved, resized, removed or added and a cell"
  }
  set block  [ord::get_db_block]
  set inst   [$block findInst $name]
  if {$inst eq "NULL"} { error "late change: no cell $name" }
  set master [[$inst getMaster] getName]

  switch $kind {
    moved {
      set site [[[lindex [$block getRows] 0] getSite] getWidth]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $site}] $y
      puts "late change: moved $name ($master) from ($x $y) to ([expr {$x + $site}] $y)"
    }
    resized {
      if {![regexp {^([A-Z0-9]+x)[a-z0-9]+(_.+)$} $master -> family suffix]} {
        error "late change: $master of $name has no drive strength in its name"
      }
      set db [ord::get_db]
      set sizes {}
      foreach lib [$db getLibs] {
        foreach other [$lib getMasters] {
          set other_name [$other getName]
          if {$other_name ne $master && [string match $family*$suffix $other_name]} { lappend sizes $other_name }
        }
      }
      foreach other_name [lsort -dictionary $sizes] {
        if {[$inst swapMaster [$db findMaster $other_name]]} {
          puts "late change: resized $name from $master to $other_name"
          return
        }
      }
      error "late change: $name takes no other size of $master"
    }
    removed {
      odb::dbInst_destroy $inst
      puts "late change: removed $name ($master)"
    }
    added {
      set copy [odb::dbInst_create $block [$inst getMaster] ${name}_added]
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts "late change: added ${name}_added ($master) at ($x $y)"
    }
  }
}

if {[info exists ::env(LATE_CHANGE)]} {
  late_change $::env(LATE_CHANGE)
  return
}

# ---------------------------------------------------------------- bad start
set bad_case $::env(BAD_START_CASE)
read_db $::env(BAD_START_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# ---------------------------------------------------------------- candidates
# Logic cells within 10 um of the core's centre line, by name, so that
# every run picks the same cell.
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band     [expr {10 * $dbu}]
set fill_at  {}
set logic    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict set fill_at "[$box xMin] [$box yMin]" $inst
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]} { continue }
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  if {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) > $band} { continue }
  lappend logic [list [$inst getName] $inst]
}
set logic [lsort -index 0 $logic]
puts "bad start: [llength $logic] logic cells in the centre"

# A moved or widened cell grows into the site on its right, which must
# hold fill. That fill cell is removed, so the rows stay legal.
proc right_fill {inst} {
  global fill_at
  set box [$inst getBBox]
  set key "[$box xMax] [$box yMin]"
  if {[dict exists $fill_at $key]} { return [dict get $fill_at $key] }
  return "NULL"
}

# ---------------------------------------------------------------- change
set chosen ""
foreach item $logic {
  lassign $item name inst
  set master_name [[$inst getMaster] getName]
  switch $bad_case {
    moved {
      set fill [right_fill $inst]
      if {$fill eq "NULL"} { continue }
      lassign [$inst getLocation] x y
      odb::dbInst_destroy $fill
      $inst setLocation [expr {$x + $site}] $y
      puts "bad start: moved $name ($master_name) from ($x $y) to ([expr {$x + $site}] $y)"
    }
    resized {
      if {![regexp {^INVx1_(ASAP7_75t_.*)$} $master_name -> suffix]} { continue }
      set fill [right_fill $inst]
      if {$fill eq "NULL"} { continue }
      set box [$inst getBBox]
      set before [list [$box xMin] [$box yMin]]
      odb::dbInst_destroy $fill
      if {![$inst swapMaster [$db findMaster INVx2_$suffix]]} { error "bad start: $name takes no INVx2_$suffix" }
      set box [$inst getBBox]
      if {[$box xMin] != [lindex $before 0] || [$box yMin] != [lindex $before 1]} {
        error "bad start: $name moved when it was resized"
      }
      puts "bad start: resized $name from $master_name to INVx2_$suffix at ($before)"
    }
    renamed {
      set new_name ${name}_renamed
      if {![$inst rename $new_name]} { error "bad start: $name cannot be renamed" }
      puts "bad start: renamed $name to $new_name"
    }
    default { error "bad start: no case $bad_case" }
  }
  set chosen $name
  break
}
if {$chosen eq ""} { error "bad start: no cell fits case $bad_case" }

write_db $::env(RESULTS_DIR)/start.odb
