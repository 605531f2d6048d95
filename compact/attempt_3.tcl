# ======================================================================
# attempt_3.tcl : outline attempt, slivers open and channels held lower
# ======================================================================
# Attempt 1's open slivers, which kept the channels full but gained
# timing, with the bank channels placed at 54% against 62% elsewhere:
# repair adds about 6% there after placement. These are the settings
# that the derivative keeps.

source [file join [file dirname [info script]] attempt_0.tcl]

set sliver_limit     0.0
set channel_density  0.54
