// ==========================================================================
// enable_state.sv : outlier enable flops after reset
// ==========================================================================

`timescale 1ns / 1ps

// Runs as a second top beside the reset state testbench, on the fixed
// netlist only. Each enable flop stores its bit true and drives only its
// QN pin, so an enabled direction reads QN 0.
module enable_state;

  localparam int SETTLED_EDGE = 20;

  // ------------------------------------------------------------------------
  // Observed pins
  // ------------------------------------------------------------------------
  // Bit 0 read outliers, bit 1 write outliers
  wire       clk      = reset_state_tb.clk;
  wire       rst_n    = reset_state_tb.rst_n;
  wire [1:0] enable_n = {reset_state_tb.dut.spare_c35_sdf1.QN, reset_state_tb.dut.spare_regfile_sdf0.QN};

  string     names [2] = '{"spare_regfile_sdf0", "spare_c35_sdf1"};
  int        errors    = 0;
  int        edges     = 0;
  int        checked   = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR enable_state %0.3f ns, core edge %0d: %s", $realtime, edges, message);
  endfunction

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------
  // The core reset is released at edge 10 and leaves its synchronizer two
  // edges later, so from edge 20 on both flops must hold 1.
  always @(posedge clk) begin
    edges++;
    if (edges == SETTLED_EDGE)
      $display("FIGURE enable_qn %b", enable_n);
    if (edges >= SETTLED_EDGE) begin
      if (rst_n !== 1'b1)
        error("core reset still asserted");
      for (int k = 0; k < 2; k++)
        if (enable_n[k] !== 1'b0)
          error($sformatf("%s.QN is %s, expected 0", names[k], enable_n[k] === 1'b1 ? "1" : "x"));
      checked++;
    end
  end

  final begin
    $display("FIGURE enable_edges_checked %0d", checked);
    if (checked == 0)
      error("the run ended before the enables were checked");
    if (errors == 0) begin
      $display("ENABLES PASS");
    end else begin
      $error("enable flop reset check failed");
      $display("ENABLES FAIL: %0d errors", errors);
    end
  end

endmodule
