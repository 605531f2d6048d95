# ======================================================================
# g1_sdc_max_delay_873.sed : grade constraints with an 873 MHz reset bound
# ======================================================================
/^set_max_delay .*-from \[get_ports rst_n\]/ s/^set_max_delay [0-9.]*/set_max_delay 1145/
