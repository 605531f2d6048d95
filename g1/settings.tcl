# ======================================================================
# settings.tcl : layout settings of the 1 GHz grade
# ======================================================================

# ---------------------------------------------------------------- hold repair
# At 1 GHz the repair took 1,390 cells, 1,111 of them HB1xp67, mostly two
# in a row on an input port path, over the 1,421 hold cells allowed. With
# the smallest delay cell left out it took 1,174 at the same slack.
set hold_cells       {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                      HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
