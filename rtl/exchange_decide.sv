// ============================================================================
// exchange_decide.sv : P3 to P5, exchange and ITL decisions
// ============================================================================

module exchange_decide
  import ea_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Issued operation, P2
  input  logic          p2_valid,
  input  operation_t    p2_operation,

  // Return buses, P4
  input  logic [127:0]  exchange_return,
  input  logic [74:0]   itl_return,

  // Sweep and allocator
  input  logic [31:0]   now,
  input  logic [30:0]   sweep_timeout,
  input  logic          slot_reset,

  // Table writes, P6
  output logic [3:0]    exchange_write_enable,
  output logic [7:0]    exchange_write_address,
  output logic [127:0]  exchange_write_data,
  output logic [3:0]    itl_write_enable,
  output logic [7:0]    itl_write_address,
  output logic [127:0]  itl_write_data,

  // Flow access, P6
  output logic [3:0]    flow_read_enable,
  output logic [7:0]    flow_read_address,
  output logic [3:0]    flow_write_decided,
  output logic          p6_valid,
  output flow_request_t p6_request,

  // Indirect reads of the exchange and ITL tables
  output logic          indirect_done,
  output logic [127:0]  indirect_word,

  // Counters
  output logic          inc_orphans,
  output logic          inc_untracked_opened,
  output logic          inc_untracked_closed,
  output logic          inc_replaced,
  output logic          inc_timeouts,
  output logic          inc_aborts,
  output logic [10:0]   slots_used,

  output logic          busy
);

  // Stage registers
  logic           p3_valid;
  logic           p4_valid;
  logic           p5_valid;
  operation_t     p3_operation;
  operation_t     p4_operation;
  operation_t     p5_operation;
  logic           p3_clk;
  logic           p4_clk;
  logic           p5_clk;

  // Write registers
  logic           exchange_write_valid;
  logic [9:0]     exchange_write_index;
  exchange_word_t exchange_write_word;
  logic           itl_write_valid;
  logic [9:0]     itl_write_index;
  itl_word_t      itl_write_word;
  logic           exchange_write_clk;
  logic           itl_write_clk;
  logic           request_clk;
  logic           slot_clk;

  // Windows
  logic           exchange_near;
  exchange_word_t exchange_merged;
  logic           itl_near;
  itl_word_t      itl_merged;

  // Decide
  exchange_word_t exchange_word;
  itl_word_t      itl_word;
  logic [2:0]     kind;
  logic           is_command;
  logic           is_stamp;
  logic           is_response;
  logic           is_abort;
  logic           is_sweep;
  logic           is_read_exchange;
  logic           is_read_itl;
  logic           is_read_flow;
  logic           entry_used;
  logic           key_match;
  logic [31:0]    elapsed;
  logic [28:0]    elapsed_first;
  logic [31:0]    age;
  logic           timed_out;
  logic [63:0]    itl_key;
  logic           itl_hit;
  logic           allocate;
  logic           tracked;
  logic [9:0]     command_slot;
  logic           stamp_write;
  logic           close_entry;
  logic           tracked_close;
  logic           exchange_write;
  exchange_word_t exchange_next;
  itl_word_t      itl_next;
  logic           flow_access;
  logic           flow_writes;
  logic [9:0]     flow_slot;
  flow_request_t  request_next;

  // --------------------------------------------------------------------------
  // P3 and P4 stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
    end
  end

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_operation <= p2_operation;
  end

  clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_operation <= p3_operation;
  end

  clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (p4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    p5_operation <= p4_operation;
  end

  // --------------------------------------------------------------------------
  // Forward windows, looked up at P4
  // --------------------------------------------------------------------------

  forward_window #(
    .WIDTH (128)
  ) u_exchange_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (exchange_write_valid),
    .write_index   (exchange_write_index),
    .write_data    (exchange_write_word),
    .pending_write (p5_valid),
    .pending_index (p5_operation.exchange_index),
    .lookup_valid  (p4_valid),
    .lookup_index  (p4_operation.exchange_index),
    .bank_data     (exchange_return),
    .near_match    (exchange_near),
    .merged_data   (exchange_merged)
  );

  forward_window #(
    .WIDTH (75)
  ) u_itl_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (itl_write_valid),
    .write_index   (itl_write_index),
    .write_data    (itl_write_word),
    .pending_write (p5_valid),
    .pending_index (p5_operation.lookup_index),
    .lookup_valid  (p4_valid),
    .lookup_index  (p4_operation.lookup_index),
    .bank_data     (itl_return),
    .near_match    (itl_near),
    .merged_data   (itl_merged)
  );

  // --------------------------------------------------------------------------
  // P5 words
  // --------------------------------------------------------------------------

  // Previous operation's write first
  assign exchange_word = (exchange_near & exchange_write_valid) ? exchange_write_word : exchange_merged;
  assign itl_word      = (itl_near & itl_write_valid) ? itl_write_word : itl_merged;

  // --------------------------------------------------------------------------
  // P5 decisions
  // --------------------------------------------------------------------------

  assign kind             = p5_operation.kind;
  assign is_command       = p5_valid & (kind == OP_COMMAND);
  assign is_stamp         = p5_valid & (kind == OP_STAMP);
  assign is_response      = p5_valid & (kind == OP_RESPONSE);
  assign is_abort         = p5_valid & (kind == OP_ABORT);
  assign is_sweep         = p5_valid & (kind == OP_SWEEP);
  assign is_read_exchange = p5_valid & (kind == OP_READ_EXCHANGE);
  assign is_read_itl      = p5_valid & (kind == OP_READ_ITL);
  assign is_read_flow     = p5_valid & (kind == OP_READ_FLOW);

  // Exchange entry match
  assign entry_used = exchange_word.code != STATE_FREE;
  assign key_match  = entry_used & (exchange_word.key_high == p5_operation.key_high);

  // Latency and first-response delay, modulo 2^32
  assign elapsed       = p5_operation.timestamp - exchange_word.command_time;
  assign elapsed_first = (|elapsed[31:29]) ? '1 : elapsed[28:0];

  // Sweep age, signed
  assign age       = now - exchange_word.command_time;
  assign timed_out = entry_used & ~age[31] & (age[30:0] > sweep_timeout);

  // ITL lookup and slot allocation
  assign itl_key      = {p5_operation.key_high[53:6], p5_operation.lun};
  assign itl_hit      = itl_word.valid & (itl_word.key == itl_key);
  assign allocate     = is_command & ~itl_word.valid & ~slots_used[10];
  assign tracked      = itl_hit | allocate;
  assign command_slot = itl_hit ? itl_word.flow_slot : slots_used[9:0];

  // Exchange entry update
  assign stamp_write    = is_stamp & key_match & (exchange_word.code == STATE_OPEN);
  assign close_entry    = ((is_response | is_abort) & key_match) | (is_sweep & timed_out);
  assign tracked_close  = is_response & key_match & (exchange_word.code != STATE_UNTRACKED);
  assign exchange_write = is_command | stamp_write | close_entry;

  always_comb begin
    exchange_next = '0;
    if (is_command) begin
      exchange_next.key_high     = p5_operation.key_high;
      exchange_next.direction    = p5_operation.direction;
      exchange_next.code         = tracked ? STATE_OPEN : STATE_UNTRACKED;
      exchange_next.flow_slot    = tracked ? command_slot : 10'd0;
      exchange_next.command_time = p5_operation.timestamp;
    end else if (stamp_write) begin
      exchange_next              = exchange_word;
      exchange_next.code         = STATE_STAMPED;
      exchange_next.first_delay  = elapsed_first;
    end
  end

  assign itl_next.key       = itl_key;
  assign itl_next.valid     = 1'b1;
  assign itl_next.flow_slot = slots_used[9:0];

  // Flow access
  assign flow_access = tracked_close | is_read_flow;
  assign flow_writes = tracked_close | (is_read_flow & p5_operation.clear);
  assign flow_slot   = is_read_flow ? p5_operation.lookup_index : exchange_word.flow_slot;

  assign request_next.response    = tracked_close;
  assign request_next.clear       = p5_operation.clear;
  assign request_next.direction   = exchange_word.direction;
  assign request_next.slot        = flow_slot;
  assign request_next.latency     = elapsed;
  assign request_next.first_delay = (exchange_word.code == STATE_STAMPED) ? exchange_word.first_delay : elapsed_first;

  // Indirect reads
  assign indirect_done = is_read_exchange | is_read_itl;
  assign indirect_word = is_read_itl ? {itl_word, 53'd0} : exchange_word;

  // --------------------------------------------------------------------------
  // Slot allocator
  // --------------------------------------------------------------------------

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (allocate | slot_reset | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst | slot_reset) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // P6 registers
  // --------------------------------------------------------------------------

  // Payload gates open for every operation in P5, which keeps the decisions
  // off the gate enables. The valid bits tell which payloads count.

  always_ff @(posedge clk) begin
    if (rst) begin
      exchange_write_valid  <= 1'b0;
      exchange_write_enable <= '0;
      itl_write_valid       <= 1'b0;
      itl_write_enable      <= '0;
      p6_valid              <= 1'b0;
      flow_read_enable      <= '0;
      flow_write_decided    <= '0;
      inc_orphans           <= 1'b0;
      inc_untracked_opened  <= 1'b0;
      inc_untracked_closed  <= 1'b0;
      inc_replaced          <= 1'b0;
      inc_timeouts          <= 1'b0;
      inc_aborts            <= 1'b0;
    end else begin
      exchange_write_valid  <= exchange_write;
      exchange_write_enable <= {4{exchange_write}} & bank_decode(p5_operation.exchange_index[1:0]);
      itl_write_valid       <= allocate;
      itl_write_enable      <= {4{allocate}} & bank_decode(p5_operation.lookup_index[1:0]);
      p6_valid              <= flow_access;
      flow_read_enable      <= {4{flow_access}} & bank_decode(flow_slot[1:0]);
      flow_write_decided    <= {4{flow_writes}} & bank_decode(flow_slot[1:0]);
      inc_orphans           <= (is_stamp | is_response | is_abort) & ~key_match;
      inc_untracked_opened  <= is_command & ~tracked;
      inc_untracked_closed  <= is_response & key_match & (exchange_word.code == STATE_UNTRACKED);
      inc_replaced          <= is_command & entry_used;
      inc_timeouts          <= is_sweep & timed_out;
      inc_aborts            <= is_abort & key_match;
    end
  end

  clock_gate u_exchange_write_gate (
    .clk         (clk),
    .enable      (p5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (exchange_write_clk)
  );

  always_ff @(posedge exchange_write_clk) begin
    exchange_write_index <= p5_operation.exchange_index;
    exchange_write_word  <= exchange_next;
  end

  clock_gate u_itl_write_gate (
    .clk         (clk),
    .enable      (p5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (itl_write_clk)
  );

  always_ff @(posedge itl_write_clk) begin
    itl_write_index <= p5_operation.lookup_index;
    itl_write_word  <= itl_next;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (p5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    p6_request <= request_next;
  end

  assign exchange_write_address = exchange_write_index[9:2];
  assign exchange_write_data    = exchange_write_word;
  assign itl_write_address      = itl_write_index[9:2];
  assign itl_write_data         = {itl_write_word, 53'd0};
  assign flow_read_address      = p6_request.slot[9:2];

  assign busy = p3_valid | p4_valid | p5_valid | p6_valid | exchange_write_valid | itl_write_valid;

endmodule
