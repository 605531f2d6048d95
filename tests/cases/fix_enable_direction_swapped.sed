# ======================================================================
# fix_enable_direction_swapped.sed : record direction selects the wrong enable
# ======================================================================
s/record\[53\] ? enable\[1\] : enable\[0\]/record[53] ? enable[0] : enable[1]/
