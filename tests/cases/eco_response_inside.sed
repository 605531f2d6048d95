# ======================================================================
# eco_response_inside.sed : response AND moved inside the outlier OR
# ======================================================================
s/= p6_request\.response & ((p6_request\.latency > outlier_threshold) | p6_first_late);/= (p6_request.response \& (p6_request.latency > outlier_threshold)) | p6_first_late;/
