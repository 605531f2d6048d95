# ======================================================================
# port_slacks.tcl : port slacks of the final layout under one SDC
# ======================================================================

source [file join [file dirname [info script]] handoff_timing.tcl]

read_sdc $::env(SDC_FILE)
write_port_slacks $::env(PORT_SLACKS)
