# ======================================================================
# port_inputs_delay_cells.sed : netlist copy with every input buffer slow
# ======================================================================
# Every port input buffer that is still a plain buffer becomes the kit's
# smallest delay cell, as a hold repair run without its cell list would
# leave it.
s/^\( *\)BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \(input[0-9]* \)/\1HB1xp67_ASAP7_75t_R \2/
