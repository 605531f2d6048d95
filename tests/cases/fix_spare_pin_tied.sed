# ======================================================================
# fix_spare_pin_tied.sed : fixed layout with a used spare input re-tied
# ======================================================================
# Input A of the match NOR in island regfile leaves net4154 for its
# island's tie-low net, as before the fix.
/^NETS /,/^END NETS/ {
  s/ ( spare_regfile_nor0 A )//
  s/^\(    - spare_regfile_lo\) /\1 ( spare_regfile_nor0 A ) /
}
