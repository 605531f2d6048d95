// ============================================================================
// outlier_queue.sv : eight-record outlier queue with drop count
// ============================================================================

module outlier_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Record formed at P10
  input  logic        record_push,
  input  logic [63:0] record,

  // Outlier port
  output logic        outlier_valid,
  output logic [63:0] outlier_data,
  input  logic        outlier_ready,

  output logic        inc_outlier_drops
);

  // The output register holds the oldest record and the store the next
  // seven, so the queue holds eight in all.
  localparam int STORE = 7;

  logic                  stage_valid;
  logic [63:0]           stage_record;
  logic                  head_valid;
  logic [2:0]            store_count;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [STORE-1:0][63:0] store;

  logic                  pop;
  logic                  head_free;
  logic                  store_empty;
  logic                  drop;
  logic                  stage_to_head;
  logic                  store_to_head;
  logic                  stage_to_store;
  logic [STORE-1:0]      store_write;
  logic [63:0]           store_head;

  logic                  stage_clk;
  logic                  head_clk;
  logic [STORE-1:0]      store_clk;

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  // One register between commit and queue gives the fixed two-cycle delay
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= record_push;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (record_push | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_record <= record;
  end

  // --------------------------------------------------------------------------
  // Queue moves
  // --------------------------------------------------------------------------

  assign pop            = head_valid & outlier_ready;
  assign head_free      = ~head_valid | pop;
  assign store_empty    = store_count == 3'd0;
  assign drop           = stage_valid & head_valid & ~pop & (store_count == 3'(STORE));
  assign stage_to_head  = stage_valid & head_free & store_empty;
  assign store_to_head  = head_free & ~store_empty;
  assign stage_to_store = stage_valid & ~drop & ~stage_to_head;

  assign inc_outlier_drops = drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      store_count   <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      head_valid  <= (head_valid & ~pop) | stage_to_head | store_to_head;
      store_count <= store_count + 3'(stage_to_store) - 3'(store_to_head);
      if (stage_to_store) begin
        write_pointer <= (write_pointer == 3'(STORE - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (store_to_head) begin
        read_pointer <= (read_pointer == 3'(STORE - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic [63:0] entry;

    assign store_write[i] = stage_to_store & (write_pointer == 3'(i));

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (store_clk[i])
    );

    always_ff @(posedge store_clk[i]) begin
      entry <= stage_record;
    end

    assign store[i] = entry;
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | (store[i] & {64{read_pointer == 3'(i)}});
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (stage_to_head | store_to_head | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The data select leaves out outlier_ready, which arrives late
  always_ff @(posedge head_clk) begin
    outlier_data <= store_empty ? stage_record : store_head;
  end

  assign outlier_valid = head_valid & ~rst;

endmodule
