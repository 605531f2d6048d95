# ======================================================================
# spare_gate_tie_on_flag.sed : netlist copy with a flag on a spare tie
# ======================================================================
# The P7 first-response flag flop takes its D pin from the tie-low net
# of the island beside P6 instead of the P6 compare, so no first-response
# outlier is flagged.
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_update\.p7_first_late\$_DFF_P_ /,/\.D(/ s/\.D(eco_fr_net_gen_0_28)/.D(spare_p6_lo)/
