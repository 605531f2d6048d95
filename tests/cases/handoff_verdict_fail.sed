# ======================================================================
# handoff_verdict_fail.sed : sign-off report that ends in SIGNOFF FAIL
# ======================================================================
# Only the verdict changes, so the run still names the layout handed over.
s/^\( *"verdict": *\)"[A-Z]*"/\1"FAIL"/
