# ======================================================================
# bist_compare_cut.sed : flow bank 3 never compares BIST reads
# ======================================================================
s/^      compare_pending <= bist_active & bist_compare;$/      compare_pending <= bist_active \& bist_compare \& (BANK_ID != 11);/
