# ======================================================================
# bist_fail_bit_cut.sed : netlist copy that loses one BIST fail bit
# ======================================================================
# The sticky fail flop of flow bank 1 takes a constant, so a fault in
# that macro can no longer be reported.
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_flow_bank1\.bist_fail\$_SDFF_PP0_ /,/\.D(/ s/\.D([^)]*)/.D(1'b0)/
