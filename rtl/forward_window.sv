// ============================================================================
// forward_window.sv : table writes in flight, merged over bank data
// ============================================================================

module forward_window #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Write register of the consuming stage, at distance 1 next cycle
  input  logic             write_valid,
  input  logic [9:0]       write_index,
  input  logic [WIDTH-1:0] write_data,

  // Operation now in the consuming stage, whose write comes next
  input  logic             pending_write,
  input  logic [9:0]       pending_index,

  // Operation one stage before the consumer, and its bank word
  input  logic             lookup_valid,
  input  logic [9:0]       lookup_index,
  input  logic [WIDTH-1:0] bank_data,

  // Consumer takes write_data on a near match whose write is valid, else
  // merged_data
  output logic             near_match,
  output logic [WIDTH-1:0] merged_data
);

  // Writes at distances 3 and 4 of the consumer
  logic             delay1_valid;
  logic [9:0]       delay1_index;
  logic [WIDTH-1:0] delay1_data;
  logic             delay2_valid;
  logic [9:0]       delay2_index;
  logic [WIDTH-1:0] delay2_data;

  logic             match_write;
  logic             match_delay1;
  logic             match_delay2;
  logic [WIDTH-1:0] older_data;

  logic             delay1_clk;
  logic             delay2_clk;
  logic             merge_clk;

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
    end else begin
      delay1_valid <= write_valid;
      delay2_valid <= delay1_valid;
    end
  end

  clock_gate u_delay1_gate (
    .clk         (clk),
    .enable      (write_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (delay1_clk)
  );

  always_ff @(posedge delay1_clk) begin
    delay1_index <= write_index;
    delay1_data  <= write_data;
  end

  clock_gate u_delay2_gate (
    .clk         (clk),
    .enable      (delay1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (delay2_clk)
  );

  always_ff @(posedge delay2_clk) begin
    delay2_index <= delay1_index;
    delay2_data  <= delay1_data;
  end

  // --------------------------------------------------------------------------
  // Lookup, one stage ahead of the consumer
  // --------------------------------------------------------------------------

  // Newest match first
  assign match_write  = write_valid & (write_index == lookup_index);
  assign match_delay1 = delay1_valid & (delay1_index == lookup_index);
  assign match_delay2 = delay2_valid & (delay2_index == lookup_index);

  always_comb begin
    if (match_write) begin
      older_data = write_data;
    end else if (match_delay1) begin
      older_data = delay1_data;
    end else if (match_delay2) begin
      older_data = delay2_data;
    end else begin
      older_data = bank_data;
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (lookup_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    near_match  <= pending_write & (pending_index == lookup_index);
    merged_data <= older_data;
  end

endmodule
