# ======================================================================
# fix_checks.tcl : laypnr's end-of-run checks of the fix stage
# ======================================================================

# The edit step leaves the new connections unrouted and the old wiring
# in place, so it is held to placement and clocks; the step after
# routing, and the clock census of the fixed layout, to everything.
set allowed {STA-9719 STA-1122 STA-1556 STA-3192 DRT-9890 LPN-0006}
if {[info exists fix_step] && $fix_step eq "fix"} {
  check_run -allow $allowed {placement clocked}
} else {
  check_run -allow $allowed {placement clocked routed route_violations}
}
