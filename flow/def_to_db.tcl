# ======================================================================
# def_to_db.tcl : database of a layout given as DEF
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

read_layout $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_DB)
