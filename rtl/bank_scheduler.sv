// ============================================================================
// bank_scheduler.sv : write buffer and macro port of one bank
// ============================================================================

module bank_scheduler #(
  parameter int WRITE_BUFFER_DEPTH = 4,
  parameter int BANK_ID            = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         buffer_empty,

  input  logic         clear_start,
  output logic         clear_busy,

  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear_fail,
  output logic         bist_fail
);

  localparam int ENTRIES = WRITE_BUFFER_DEPTH;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Write buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_address [ENTRIES];
  logic [127:0]       entry_data    [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_valid_next;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] write_match;
  logic               write_hit;
  logic               allocate;
  logic               buffer_occupied;
  logic               drain;
  logic               head_advance;
  logic [7:0]         drain_address;
  logic [127:0]       drain_data;

  // Read pipeline
  logic [ENTRIES-1:0] read_match;
  logic               read_pending;
  logic               read_held;
  logic [ENTRIES-1:0] forward_select;
  logic               read_from_macro;
  logic [ENTRIES-1:0] forward_take;
  logic               macro_take;
  logic [127:0]       forward_data;
  logic [127:0]       read_result;
  logic               read_enable;
  logic               read_clk;

  // Clear
  logic               clear_enable;
  logic               clear_clk;
  logic [7:0]         clear_address;

  // BIST
  logic               bist_enable;
  logic               bist_clk;
  logic               bist_active;
  logic               bist_write;
  logic               bist_compare;
  logic [7:0]         bist_address;
  logic               bist_pattern;
  logic               compare_pending;
  logic               expected_bit;
  logic               bist_mismatch;

  // Macro port
  logic               maintenance;
  logic               macro_enable;
  logic               macro_write;
  logic [7:0]         macro_address;
  logic [127:0]       macro_write_data;
  logic [127:0]       macro_read_data;

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  // Write compare
  // Coalescing keeps every address in at most one entry, so a match is
  // always the newest copy and needs no age select.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write_match[i] = entry_valid[i] & (entry_address[i] == wr_addr);
    end
  end

  assign write_hit  = |write_match;
  assign allocate   = wr_en & ~write_hit;
  assign entry_load = ({ENTRIES{wr_en}} & write_match) | ({ENTRIES{allocate}} & tail);

  // Drain of the oldest entry
  // A write that coalesces into the draining head keeps the head in place,
  // so its newer data drains again later.
  assign maintenance     = clear_busy | bist_active;
  assign buffer_occupied = |entry_valid;
  assign drain           = buffer_occupied & ~rd_en & ~maintenance;
  assign entry_release   = {ENTRIES{drain}} & head;
  assign head_advance    = drain & ~(wr_en & |(write_match & head));

  assign entry_valid_next = {ENTRIES{~rst}} & (entry_load | (entry_valid & ~entry_release));
  assign entry_enable     = {ENTRIES{rst}} | entry_load | entry_release;

  // Entries
  // Address and data load whenever the gate opens. On a release or a reset
  // they take whatever is on the write bus, and the cleared valid bit hides it.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         valid_q;
    logic [7:0]   address_q;
    logic [127:0] data_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      valid_q   <= entry_valid_next[i];
      address_q <= wr_addr;
      data_q    <= wr_data;
    end

    assign entry_valid[i]   = valid_q;
    assign entry_address[i] = address_q;
    assign entry_data[i]    = data_q;
  end

  // Head and tail pointers, one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      head         <= ENTRIES'(1);
      tail         <= ENTRIES'(1);
      buffer_empty <= 1'b1;
    end else begin
      if (head_advance) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      if (allocate) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      buffer_empty <= ~|entry_valid_next;
    end
  end

  // Head entry select
  always_comb begin
    drain_address = '0;
    drain_data    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_address = drain_address | (entry_address[i] & {8{head[i]}});
      drain_data    = drain_data    | (entry_data[i]    & {128{head[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Read compare, P2
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_match[i] = entry_valid[i] & (entry_address[i] == rd_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending    <= 1'b0;
      read_held       <= 1'b0;
      forward_select  <= '0;
      read_from_macro <= 1'b0;
    end else begin
      read_pending    <= rd_en;
      read_held       <= read_pending;
      forward_select  <= {ENTRIES{rd_en}} & read_match;
      read_from_macro <= rd_en & ~|read_match;
    end
  end

  // --------------------------------------------------------------------------
  // Read merge and bank read register, P3
  // --------------------------------------------------------------------------

  // Buffer copy over macro data
  // The macro output passes one AND-OR level, since it arrives 240 ps into
  // the cycle. The selects are masked in reset so the register clears even
  // when reset lasts a single cycle.
  assign forward_take = forward_select & {ENTRIES{~rst}};
  assign macro_take   = read_from_macro & ~rst;

  always_comb begin
    forward_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      forward_data = forward_data | (entry_data[i] & {128{forward_take[i]}});
    end
  end

  assign read_result = (macro_read_data & {128{macro_take}}) | forward_data;

  // Read register
  // The gate stays open one cycle after each read to load zeros, so idle
  // banks drive zeros onto the shared return bus.
  assign read_enable = rst | read_pending | read_held;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_result;
  end

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------

  assign clear_enable = rst | clear_start | clear_busy;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_busy    <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_busy    <= clear_address != 8'hFF;
      clear_address <= clear_address + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // BIST stage
  // --------------------------------------------------------------------------

  // Broadcast capture, macro access, compare
  // A check issued in cycle c reaches the sticky fail bit at the end of
  // cycle c + 2, counted from the broadcast register in this bank.
  assign bist_enable = rst | bist_en | bist_active | compare_pending | bist_clear_fail;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  assign bist_mismatch = |(macro_read_data ^ {128{expected_bit}});

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      bist_active     <= 1'b0;
      bist_write      <= 1'b0;
      bist_compare    <= 1'b0;
      compare_pending <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      bist_active     <= bist_en;
      bist_write      <= bist_en & bist_we;
      bist_compare    <= bist_en & bist_check;
      compare_pending <= bist_active & bist_compare;
      bist_fail       <= ~bist_clear_fail & (bist_fail | (compare_pending & bist_mismatch));
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_address <= bist_addr;
    bist_pattern <= bist_data;
    expected_bit <= bist_pattern;
  end

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------

  // Port select: BIST, clear, read, drain
  always_comb begin
    if (bist_active) begin
      macro_enable     = 1'b1;
      macro_write      = bist_write;
      macro_address    = bist_address;
      macro_write_data = {128{bist_pattern}};
    end else if (clear_busy) begin
      macro_enable     = 1'b1;
      macro_write      = 1'b1;
      macro_address    = clear_address;
      macro_write_data = '0;
    end else if (rd_en) begin
      macro_enable     = 1'b1;
      macro_write      = 1'b0;
      macro_address    = rd_addr;
      macro_write_data = drain_data;
    end else begin
      macro_enable     = buffer_occupied;
      macro_write      = 1'b1;
      macro_address    = drain_address;
      macro_write_data = drain_data;
    end
  end

  sram_256x128 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(allocate && (&entry_valid) && !drain))
        else $error("bank %0d: write buffer overflow", BANK_ID);
      assert (!((rd_en || wr_en) && maintenance))
        else $error("bank %0d: table access during clear or BIST", BANK_ID);
      assert (!(clear_start && buffer_occupied))
        else $error("bank %0d: clear started with entries in the write buffer", BANK_ID);
    end
  end

endmodule
