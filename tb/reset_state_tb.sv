// ==========================================================================
// reset_state_tb.sv : no unknown control output after reset
// ==========================================================================

`timescale 1ns / 1ps

module reset_state_tb;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         reg_clk       = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic [3:0]   event_valid   = '0;
  logic [127:0] event_data    = '0;
  wire  [3:0]   event_ready;
  wire          outlier_valid;
  wire  [63:0]  outlier_data;
  logic         outlier_ready = 1'b1;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [11:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  int           failures      = 0;
  int           core_edges    = 0;
  int           reg_edges     = 0;

  exchange_analytics dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .event0_valid  (event_valid[0]),
    .event0_data   (event_data),
    .event0_ready  (event_ready[0]),
    .event1_valid  (event_valid[1]),
    .event1_data   (event_data),
    .event1_ready  (event_ready[1]),
    .event2_valid  (event_valid[2]),
    .event2_data   (event_data),
    .event2_ready  (event_ready[2]),
    .event3_valid  (event_valid[3]),
    .event3_data   (event_data),
    .event3_ready  (event_ready[3]),
    .outlier_valid (outlier_valid),
    .outlier_data  (outlier_data),
    .outlier_ready (outlier_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  always #0.5725 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------------
  // Control outputs, from the third edge of each reset on
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    core_edges++;
    if (core_edges >= 3 && ($isunknown(event_ready) || $isunknown(outlier_valid))) begin
      failures++;
      if (failures <= 10)
        $error("core edge %0d: event ready %b, outlier_valid %b", core_edges, event_ready, outlier_valid);
    end
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges >= 3 && $isunknown(reg_ack)) begin
      failures++;
      if (failures <= 10)
        $error("reg_clk edge %0d: reg_ack %b", reg_edges, reg_ack);
    end
  end

  // ------------------------------------------------------------------------
  // Reset, clear, a few events and a register read
  // ------------------------------------------------------------------------
  initial begin
    repeat (10) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    #1.9;
    reg_rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // read command then response, same key, on every port
    event_data  = {24'h010203, 24'h040506, 16'h0042, 16'h0001, 3'd0, 1'b0, 12'h0, 32'd100};
    event_valid = 4'b0001;
    repeat (4) @(posedge clk);
    event_data  = {24'h040506, 24'h010203, 16'h0042, 16'h0001, 3'd4, 1'b1, 12'h0, 32'd150};
    repeat (4) @(posedge clk);
    event_valid = '0;
    repeat (40) @(posedge clk);

    @(posedge reg_clk);
    reg_addr = 12'h010;
    reg_req  = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    repeat (20) @(posedge clk);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d unknown control outputs)", failures);
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog expired");
    $finish;
  end

endmodule
