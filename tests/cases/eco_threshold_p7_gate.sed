# ======================================================================
# eco_threshold_p7_gate.sed : threshold register on the P7 gate, as R17 warns
# ======================================================================
/always_ff @(posedge config_clk) begin/{N;N;s/always_ff @(posedge config_clk) begin\(\n *if (rst) begin\n *first_response_threshold <=\)/always_ff @(posedge exchange_analytics_tb.dut.u_update.p7_clk) begin\1/}
