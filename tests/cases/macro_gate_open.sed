# ======================================================================
# macro_gate_open.sed : netlist copy with one macro clock gate held open
# ======================================================================
# The enable of exchange bank 2's macro gate, and of any copy the clock
# tree made of it, is tied high. The instance may list its pins on one
# line or several, so lines are joined up to the enable pin first.
/^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_xch_bank2\.u_sram\.u_clock_gate\.u_icg[A-Za-z0-9_]* /{
  :pins
  /\.ENA(/!{
    N
    b pins
  }
  s/\.ENA([^)]*)/.ENA(1'b1)/
}
