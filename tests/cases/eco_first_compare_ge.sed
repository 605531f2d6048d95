# ======================================================================
# eco_first_compare_ge.sed : first-response compare at or above the threshold
# ======================================================================
s/p6_request.first_delay > first_threshold/p6_request.first_delay >= first_threshold/
