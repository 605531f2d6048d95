// ============================================================================
// sync_2ff.sv : two-stage level synchronizer
// ============================================================================

module sync_2ff #(
  parameter bit RESET = 1'b1
) (
  input  logic clk,
  // The reset is left unconnected inside when RESET is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // Synchronizer stages
  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
