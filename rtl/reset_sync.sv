// ============================================================================
// reset_sync.sv : two-stage synchronizer for an asynchronous reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Synchronizer stages
  // The stages carry the active-low level and the inversion sits after the
  // last stage, so the raw reset pin reaches the first flop with no logic.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign rst = !stage2_n;

endmodule
