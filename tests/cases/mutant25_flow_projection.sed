# ======================================================================
# mutant25_flow_projection.sed : drain term lost in flow bank 3 projection
# ======================================================================
# In the first look-ahead step of flow bank 3, bit 3 of the projected
# occupancy loses its idle term (~read & ~write & above[4]), as if ~read
# were stuck at 0. Applied to rtl/bank_schedule.sv.
/^  endfunction$/a\
\
  function automatic level_t occupancy_step_mutant(input level_t level, input logic read, input logic write);\
    level_t next;\
    next    = occupancy_step(level, read, write);\
    next[3] = (read & write & level[2]) | ((read ^ write) & level[3]);\
    return next;\
  endfunction
s/^        flow_ahead = occupancy_step(flow_ahead, read_booked\[k\], write_ahead\[k\]);$/        flow_ahead = (b == 3 \&\& k == 1) ? occupancy_step_mutant(flow_ahead, read_booked[k], write_ahead[k])\
                                         : occupancy_step(flow_ahead, read_booked[k], write_ahead[k]);/
