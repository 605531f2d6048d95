# ======================================================================
# compact_xcheck_head_valid_loop.sed : netlist with an unreset head flag
# ======================================================================
# The outlier queue's head valid flop takes its D pin from its own QN, so
# it toggles on every clock edge and keeps its unknown start state, which
# reaches outlier_valid. The router writes the flop's pins in either
# order of D and QN, over several lines, so they are joined up to the
# scan input first.
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_outlier\.head_valid\$_SDFF_PP0_ /{
  :pins
  /\.SI(/!{
    N
    b pins
  }
  s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
  t
  s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(\2)\1.QN(\2)/
}
