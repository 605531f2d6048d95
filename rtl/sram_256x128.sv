// ============================================================================
// sram_256x128.sv : wrapper of one 256 x 128 single-port macro
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Macro clock gate
  // The macro's clock pulses only in cycles with chip_enable high: the
  // macro view charges energy on every clock edge, and the banks access
  // their macros in a minority of cycles.  The test enable opens the gate
  // in scan shift, as it does every other gate.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Macro
  // Read data is defined only in the cycle after a read with chip_enable
  // high, so every user masks it with its own read flag.  A cycle with the
  // gate closed is a cycle with chip_enable low, in which the macro does
  // nothing.
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
