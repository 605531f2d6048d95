# ======================================================================
# handoff_fast_from_slow.sed : fast timing view that holds slow delays
# ======================================================================
# The slow view renamed to the fast corner, as a session with both
# corners loaded writes it.
s/^library (\([A-Za-z0-9_]*\)_slow)/library (\1_fast)/
s/^\( *nom_temperature : \)100\.0;/\10.0;/
s/^\( *nom_voltage : \)0\.63;/\10.77;/
s/^\( *voltage_map("VDD", \)0\.63);/\10.77);/
