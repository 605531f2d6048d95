# ======================================================================
# slvt_all_logic.sed : netlist copy with every logic cell made SLVT
# ======================================================================
# Flops, lockup latches and taps keep their flavour.
/^ *\(SDF\|DLL\|TAPCELL\)/! s/^\( *[A-Za-z0-9]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /
