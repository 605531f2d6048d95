# ======================================================================
# fix_enable_readback_cut.sed : OUTLIER_ENABLE missing from the read data
# ======================================================================
/ADDR_OUTLIER_ENABLE: *read_value/d
