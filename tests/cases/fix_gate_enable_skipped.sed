# ======================================================================
# fix_gate_enable_skipped.sed : netlist copy with one enable flop unlinked
# ======================================================================
# The flop after the two enable flops takes its scan input from the
# first of them, so the second stands in no chain.
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_reg_file\.outlier_threshold\[23\]\$_SDFFE_PP1P_ /,/\.SI(/ s/\.SI(fix_enable_n_1)/.SI(fix_enable_n_0)/
