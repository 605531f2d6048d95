# ======================================================================
# fix_xcheck_enable_loop.sed : netlist copy with an unreset enable flop
# ======================================================================
# The write outlier enable flop takes its D pin from its own QN, so it
# toggles on every configuration clock edge and keeps its unknown start
# state through reset.
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* spare_c35_sdf1 /,/\.SI(/ s/\.D(fix_enable_d_1)/.D(fix_enable_n_1)/
