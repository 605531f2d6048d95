// ============================================================================
// fakeram_256x128.sv : behavioural model of the 256 x 128 macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // --------------------------------------------------------------------------
  // Stuck-at cell
  // --------------------------------------------------------------------------

  // Optional fault for BIST tests
  // +stuck_at_macro=TEXT picks every instance whose path contains TEXT.
  // +stuck_at_word, +stuck_at_bit and +stuck_at_value place the cell and
  // default to 0. Without +stuck_at_macro the model is fault free.
  string        stuck_target;
  bit           stuck_enable;
  int unsigned  stuck_word;
  int unsigned  stuck_bit;
  int unsigned  stuck_value;

  function automatic bit path_contains(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_enable = 1'b0;
    stuck_word   = 0;
    stuck_bit    = 0;
    stuck_value  = 0;
    if ($value$plusargs("stuck_at_macro=%s", stuck_target)) begin
      stuck_enable = path_contains($sformatf("%m"), stuck_target);
      void'($value$plusargs("stuck_at_word=%d", stuck_word));
      void'($value$plusargs("stuck_at_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_at_value=%d", stuck_value));
      if (stuck_enable) begin
        $display("%m: word %0d bit %0d stuck at %0d", stuck_word, stuck_bit, stuck_value);
      end
    end
  end

  function automatic logic [127:0] stored_word(logic [7:0] word_address);
    logic [127:0] word;
    word = memory[word_address];
    if (stuck_enable && word_address == stuck_word[7:0]) begin
      word[stuck_bit[6:0]] = stuck_value[0];
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  // One-cycle read, plain write
  // The output is unknown after a write or an idle cycle, as the macro
  // defines it only after a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= stored_word(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
