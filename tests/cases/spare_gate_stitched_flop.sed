# ======================================================================
# spare_gate_stitched_flop.sed : netlist copy with a spare flop in a chain
# ======================================================================
# Spare flop spare_c11_sdf0 is stitched between exchange bank 1's read
# data flops 0 and 13, which share its clock leaf, as a fix that uses it
# would do. Its scan enable comes from bit 13's buffer.
/^ *wire spare_c11_lo;/ a\
 wire spare_gate_link;
/^ *SDFHx1_ASAP7_75t_R spare_c11_sdf0 /,/\.SI(/ {
  s/\.SE(spare_c11_lo)/.SE(scan_en_0_294)/
  s/\.SI(spare_c11_lo));/.SI(_02610_),\n    .QN(spare_gate_link));/
}
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_xch_bank1\.rd_data\[13\]\$_SDFF_PP0_ /,/\.SI(/ s/\.SI(_02610_)/.SI(spare_gate_link)/
