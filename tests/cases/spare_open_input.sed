# ======================================================================
# spare_open_input.sed : spare layout with one spare input left open
# ======================================================================
# Input B of the first NAND in island c23 is taken off its tie-low net.
/^NETS /,/^END NETS/ s/ ( spare_c23_nand0 B )//
