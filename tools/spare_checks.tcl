# ======================================================================
# spare_checks.tcl : laypnr's end-of-run checks of the spare stage
# ======================================================================

# Under --no-guess the spare stage ends failed unless its layout is
# placed, clocked and routed without violations, with the messages that
# the ECO stage allows.
set allowed {STA-9719 STA-1122 STA-1556 DRT-9890 LPN-0006}
check_run -allow $allowed {placement clocked routed route_violations}
