# ======================================================================
# attempt_1.tcl : outline attempt, row slivers above and below macros open
# ======================================================================
# The channels' north halves sit at the placer's density target while the
# 3.1 um slivers above and below each macro stay empty. Opened, they add
# rows beside every channel.

source [file join [file dirname [info script]] attempt_0.tcl]

set sliver_limit     0.0
