# ======================================================================
# eco_checks.tcl : laypnr's end-of-run checks of the ECO stage
# ======================================================================

# Under --no-guess the ECO stage ends failed unless its layout is placed,
# clocked and routed without violations. The messages allowed are those
# of the release 1.1 stages (route_checks.tcl gives their reasons).
set allowed {STA-9719 STA-1122 STA-1556 DRT-9890 LPN-0006}
check_run -allow $allowed {placement clocked routed route_violations}
