# ======================================================================
# stage_def.tcl : DEF of one stage's database
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
read_db $results_dir/$::env(DEF_STAGE).odb
write_def $results_dir/$::env(DEF_STAGE).def
