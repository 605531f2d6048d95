# ======================================================================
# burst_schedule_slow.sed : exchange and ITL checks hold back two entries
# ======================================================================
s/^\(  *assign \(exchange\|itl\)_ok\[b\] *= ~(\(exchange\|itl\)_booked\[1\] & \(exchange\|itl\)_now\)\[DEPTH-1\]/\1[DEPTH-3]/
