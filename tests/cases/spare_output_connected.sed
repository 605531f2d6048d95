# ======================================================================
# spare_output_connected.sed : spare layout with a spare output in use
# ======================================================================
# The output of the first inverter in island c23 is added to the net of
# input port event0_valid, beside the port's own input buffer.
/^NETS /,/^END NETS/ s/^\(    - event0_valid ( PIN event0_valid )\)/\1 ( spare_c23_inv0 Y )/
