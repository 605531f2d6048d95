// ============================================================================
// reg_port.sv : register port, reg_clk side of the crossing
// ============================================================================

module reg_port (
  input  logic        clk,
  input  logic        rst,

  // Host port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the register file
  output logic        xreq_level,
  output logic        xwrite,
  output logic [11:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xactive_level,
  input  logic        xack_level,
  input  logic [31:0] xrdata
);

  localparam int HOLDOFF_CYCLES = 4;

  logic       active_seen;
  logic       ack_seen;
  logic [1:0] holdoff_count;
  logic       idle;
  logic       launch;
  logic       complete;

  // Core levels
  // The active synchronizer is not reset, so that right after a port reset it
  // still shows an access that the core began before the reset.
  sync_2ff #(
    .RESET (1'b0)
  ) u_active_sync (
    .clk (clk),
    .rst (rst),
    .d   (xactive_level),
    .q   (active_seen)
  );

  sync_2ff #(
    .RESET (1'b1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (xack_level),
    .q   (ack_seen)
  );

  // Holdoff after reset
  // A request level cut by the reset can still raise the core's active level,
  // which reaches active_seen by the fourth edge after the cut when both
  // synchronizers resolve late. No access starts before then.
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= 2'(HOLDOFF_CYCLES - 1);
    end else if (holdoff_count != 2'd0) begin
      holdoff_count <= holdoff_count - 2'd1;
    end
  end

  // Access start and end
  assign idle     = !xreq_level && !reg_ack;
  assign launch   = idle && reg_req && holdoff_count == 2'd0 && !active_seen && !ack_seen;
  assign complete = xreq_level && ack_seen;

  // Request level
  always_ff @(posedge clk) begin
    if (rst) begin
      xreq_level <= 1'b0;
    end else if (launch) begin
      xreq_level <= 1'b1;
    end else if (complete) begin
      xreq_level <= 1'b0;
    end
  end

  // Holding registers
  always_ff @(posedge clk) begin
    if (launch) begin
      xwrite <= reg_write;
      xaddr  <= reg_addr;
      xwdata <= reg_wdata;
    end
  end

  // Host acknowledge and read data
  // The acknowledge rises only while reg_req is high. A host drops reg_req
  // while in reset, and the core can still complete the cut access in the
  // two cycles before the synchronized reset arrives here.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else if (complete && reg_req) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= xrdata;
    end
  end

endmodule
