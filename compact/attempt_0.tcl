# ======================================================================
# attempt_0.tcl : outline trial, the 873 MHz grade's placement settings
# ======================================================================
# The derivative's outline, pins and spare grid with the placement of the
# 873 MHz grade: slivers blocked and one density target everywhere.

source [file join [file dirname [info script]] settings.tcl]

set sliver_limit     14.0
unset channel_density
