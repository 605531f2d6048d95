// ============================================================================
// clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit gate cell
  // The x4 drive is sized for a write-buffer entry of 137 flops, and the
  // smaller groups use the same cell.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
