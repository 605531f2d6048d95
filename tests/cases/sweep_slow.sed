# ======================================================================
# sweep_slow.sed : sweep pointer holds for one visit in twenty
# ======================================================================
# A pass then takes 1,078 visits instead of 1,024, about 5% slower.
/^  logic \[9:0\]  sweep_pointer;$/a\
  logic [4:0]  sweep_hold;
s/^    end else if (maint_issue & ~indirect_waiting) begin$/    end else if (maint_issue \& ~indirect_waiting \& (sweep_hold != 5'd19)) begin/
/^  \/\/ Engine time$/i\
  always_ff @(posedge clk) begin\
    if (rst) begin\
      sweep_hold <= '0;\
    end else if (maint_issue & ~indirect_waiting) begin\
      sweep_hold <= (sweep_hold == 5'd19) ? 5'd0 : sweep_hold + 5'd1;\
    end\
  end\

