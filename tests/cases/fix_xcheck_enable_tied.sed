# ======================================================================
# fix_xcheck_enable_tied.sed : netlist copy with an enable flop tied low
# ======================================================================
# The write outlier enable flop takes its D pin from its island's
# tie-low net, as before the fix, so it never takes its reset value.
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* spare_c35_sdf1 /,/\.SI(/ s/\.D(fix_enable_d_1)/.D(spare_c35_lo)/
