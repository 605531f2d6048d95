# ======================================================================
# route_checks.tcl : laypnr's end-of-run checks after placement
# ======================================================================

# Under --no-guess a run ends failed unless the checks named here pass.
# Both corners' cell libraries are loaded and split into scenes, so the
# stop at cells read twice (STA-9719) is lifted.  The kit's fast RVT
# view of XOR2x2 and XNOR2x2 lacks one arc of the slow view (STA-1122):
# the flow then times that arc at the slow corner alone.  The timer's
# note that commands without a scene take the first (STA-1556) is
# expected with several scenes.  No router step holds the technology LEF's
# metal density rules on M5 and Pad (DRT-9890): the block adds no metal
# fill, and sign-off's deck judges density.  The timing views leave out
# exceptions with -to (LPN-0006): these bound the crossings between the
# two clocks inside the block, on which no arc of the model lies.  The
# stage is named by the database that it starts from.
set allowed {STA-9719 STA-1122 STA-1556 DRT-9890 LPN-0006}
switch -- $stage_input {
  5_placed        { check_run -allow $allowed {placement clocked} }
  6_cts           { check_run -allow $allowed {placement clocked} }
  7_global_route  { check_run -allow $allowed {placement clocked routed route_violations} }
  8_routed        { check_run -allow $allowed {placement clocked routed route_violations} }
  default         { check_run -allow $allowed clocked }
}
