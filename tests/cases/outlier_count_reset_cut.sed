# ======================================================================
# outlier_count_reset_cut.sed : netlist copy with an unreset outlier count
# ======================================================================
# The synchronous reset of the outlier queue's store count is cut at the
# three gates ahead of its flops, and the count then keeps its unknown
# start state, which reaches outlier_valid. A cut of the outlier valid
# flop's own reset goes unseen in the netlist, because its next state no
# longer depends on itself while outlier_ready is high.
/^ *NOR2x1_ASAP7_75t_R _67799_ (/ s/\.A(net6659)/.A(1'b0)/
/^ *AND2x2_ASAP7_75t_R _67801_ (/ s/\.A(net5065)/.A(1'b1)/
/^ *AND2x2_ASAP7_75t_L _67803_ (/ s/\.A(net5065)/.A(1'b1)/
