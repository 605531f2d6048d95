# ======================================================================
# attempt_3.tcl : outline attempt, bank channels placed at a lower density
# ======================================================================
# The placer fills the channels to its common 62% target and repair adds
# about 6% there. The channels are placed at 54% instead, by partial
# blockages that hold through global placement, and the excess goes to
# the centre. These are the settings that the derivative keeps.

source [file join [file dirname [info script]] attempt_0.tcl]

set channel_density  0.54
