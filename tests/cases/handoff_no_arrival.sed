# ======================================================================
# handoff_no_arrival.sed : functional SDC with the clock arrival left out
# ======================================================================
# The helper is dropped and each budget counts from the clock edge at
# the port, as a copy made by hand without the layout's numbers would.
/^source .*sdc\.tcl$/d
s/^set \([a-z_]*\) *\[at_mean_arrival \([a-z_]*\)\]$/set \1 {-clock \2}/
