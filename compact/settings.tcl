# ======================================================================
# settings.tcl : layout settings of the compact derivative
# ======================================================================
# Read after flow/settings.tcl, so that every other setting is the 873
# MHz grade's.

# ---------------------------------------------------------------- outline
# The 873 MHz grade's core, 100 um shorter in its centre: both sides of
# six macros and channels and the east end keep their width, at the same
# height. The outline step counts the shortening in whole sites.
set centre_shorten   100.0
set base_outline     flow/exchange_analytics.outline.tcl

# Starting utilization that the shorter core gives the derivative's
# netlist, by the count of the outline step, which the floorplan check
# holds it to
set target_util      0.65

# ---------------------------------------------------------------- placement
# The shorter centre sends the bank schedulers into their channels, which
# the placer then fills to its common target and repair fills beyond it.
# The channels are placed at 54% instead, which leaves them near 60%
# after repair.
set channel_density  0.54

# ---------------------------------------------------------------- spares
# Four columns at a quarter of the shorter centre, against six at a sixth
# on the 873 MHz grade, so that no cell at the centre's ends lies farther
# from an island than there.
set spare_centre_columns 4

# ---------------------------------------------------------------- hold repair
# With HB1xp67 the repair took 1,217 hold buffers, 1,002 of them HB1xp67,
# and with 208 port buffers sized to delay cells 1,425 hold cells, over
# the 1,421 allowed. Without it, as on the 1 GHz grade, it took 958 and
# 193, at the same hold slack and 2.5 ps more setup slack.
set hold_cells       {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                      HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
