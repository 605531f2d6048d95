# ======================================================================
# fix_enable_after_drop.sed : disabled records still counted as drops
# ======================================================================
# The drop count takes every formed record, as if the enable acted only
# after the full-queue test. Disabled records then take no place but
# count on a full queue.
s/^\(  logic  *\)stage_valid;/&\n\1stage_push;/
s/^\(  *\)stage_valid <= 1'b0;/&\n\1stage_push  <= 1'b0;/
s/^\(  *\)stage_valid <= record_push & .*/&\n\1stage_push  <= record_push;/
s/assign drop  *= stage_valid/assign drop           = stage_push/
