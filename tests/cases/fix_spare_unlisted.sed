# ======================================================================
# fix_spare_unlisted.sed : fixed layout using a spare the list lacks
# ======================================================================
# Input A of the second NAND in island regfile leaves the tie-low net
# for the new net fix_match.
/^NETS /,/^END NETS/ {
  s/ ( spare_regfile_nand1 A )//
  s/^\(    - fix_match\) /\1 ( spare_regfile_nand1 A ) /
}
