# ======================================================================
# g1_search_named_line.sed : grade constraints with a named 873 MHz figure
# ======================================================================
# The line names the 873 MHz grade, so the period search allows it.
/^create_clock -name clk / i\
# The 873 MHz grade runs clk at 1,145 ps.
