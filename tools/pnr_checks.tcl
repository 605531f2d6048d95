# ======================================================================
# pnr_checks.tcl : laypnr's end-of-run checks for each stage
# ======================================================================

# Under --no-guess a run ends failed unless the checks named here pass.
# Slack is judged from the reports, not here, since placement comes
# before the clock tree and its repairs.  Unconstrained endpoints are
# judged by the flow itself, which counts a set_max_delay as a bound, so
# the stop at the timer's own list (STA-9764) is lifted.
# The stage is named by the database that it starts from.
switch -- $stage_input {
  3_scan_swap     { check_run -allow STA-9764 clocked }
  4_global_place  { check_run -allow STA-9764 {placement power_grid clocked} }
  default         { check_run clocked }
}
