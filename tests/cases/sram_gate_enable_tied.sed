# ======================================================================
# sram_gate_enable_tied.sed : macro clock gate enable tied high
# ======================================================================
# The macro clock then runs free, while every access stays correct.
# Applied to rtl/sram_256x128.sv.
s/^\( *\.enable *(\)chip_enable)/\11'b1)/
