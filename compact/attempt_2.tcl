# ======================================================================
# attempt_2.tcl : outline attempt, placement density below the channels'
# ======================================================================
# The placer fills the channels to its 62% target and leaves the centre
# at 53.5%; repair then adds about 6% of area. A target of 56% sends the
# excess to the centre before repair.

source [file join [file dirname [info script]] attempt_0.tcl]

set place_density    0.56
