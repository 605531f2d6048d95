# ======================================================================
# scan_cut_link.sed : netlist copy with one scan chain link cut
# ======================================================================
# The control's accept enable flop takes its scan input from a constant
# instead of the flop before it.
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_control\.accept_enable\$_SDFF_PP0_ /,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/
