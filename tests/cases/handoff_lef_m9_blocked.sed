# ======================================================================
# handoff_lef_m9_blocked.sed : abstract with M9 blocked over the block
# ======================================================================
# One obstruction on M9 over the whole block buries the strap pins.
/^  OBS$/a\
    LAYER M9 ;\
     RECT  0 0 541.674 92.34 ;
