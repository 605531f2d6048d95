# ======================================================================
# fix_enable_late.sed : enables reach the queue ten core cycles late
# ======================================================================
s/^  logic  *stage_valid;/&\n  logic [19:0]           enable_late;/
/^  \/\/ One register between commit and queue/i\
  always_ff @(posedge clk) begin\
    if (rst) begin\
      enable_late <= '1;\
    end else begin\
      enable_late <= {enable_late[17:0], enable};\
    end\
  end\

s/record\[53\] ? enable\[1\] : enable\[0\]/record[53] ? enable_late[19] : enable_late[18]/
