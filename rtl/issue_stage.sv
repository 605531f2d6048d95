// ============================================================================
// issue_stage.sv : P1 arbitration, bank schedule check and issue
// ============================================================================

module issue_stage
  import ea_pkg::*;
#(
  parameter int WRITE_BUFFER_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  issue_enable,

  // Port entries
  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_malformed,
  input  operation_t [3:0]      head_operation,
  output logic [3:0]            head_issue,

  // Maintenance
  input  logic                  maint_valid,
  input  operation_t            maint_operation,
  output logic                  maint_issue,

  // Bank requests of this cycle from later stages
  input  logic [3:0]            exchange_write_now,
  input  logic [3:0]            itl_write_now,
  input  logic [3:0]            flow_read_now,
  input  logic [3:0]            flow_write_now,
  input  logic [3:0]            flow_write_decided,

  // Issue registers, P2
  output logic [3:0]            exchange_read_enable,
  output logic [3:0]            itl_read_enable,
  output logic                  p2_valid,
  output operation_t            p2_operation,

  output logic                  inc_malformed,
  output logic                  idle
);

  localparam int CANDIDATES = 5;
  localparam int MAINT      = 4;

  operation_t [CANDIDATES-1:0] candidate;
  logic [CANDIDATES-1:0]       candidate_malformed;
  logic [CANDIDATES-1:0]       candidate_ok;
  logic [CANDIDATES-1:0][3:0]  exchange_mask;
  logic [CANDIDATES-1:0][3:0]  itl_mask;
  logic [CANDIDATES-1:0][3:0]  flow_read_mask;
  logic [CANDIDATES-1:0][3:0]  flow_write_mask;
  logic [CANDIDATES-1:0]       writes_exchange;

  logic [3:0]                  exchange_ok;
  logic [3:0]                  itl_ok;
  logic [3:0]                  flow_ok;
  logic                        schedule_idle;

  logic [3:0]                  port_request;
  logic [3:0]                  masked_request;
  logic [3:0]                  masked_grant;
  logic [3:0]                  plain_grant;
  logic [3:0]                  port_grant;
  logic [3:0]                  priority_mask;
  logic                        maint_request;
  logic                        maint_allowed;
  logic [2:0]                  maint_spacing;
  logic [CANDIDATES-1:0]       grant;
  logic                        issue_any;

  operation_t                  issue_operation;
  logic                        issue_malformed;
  logic [3:0]                  exchange_read_next;
  logic [3:0]                  book_exchange_write;
  logic [3:0]                  itl_read_next;
  logic [3:0]                  book_itl_write;
  logic [3:0]                  book_flow_read;
  logic [3:0]                  book_flow_write;

  logic                        payload_enable;
  logic                        payload_clk;

  // --------------------------------------------------------------------------
  // Candidates and their banks
  // --------------------------------------------------------------------------

  assign candidate[3:0]      = head_operation;
  assign candidate[MAINT]    = maint_operation;
  assign candidate_malformed = {1'b0, head_malformed};

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    logic [2:0] kind;
    logic       event_ok;
    logic       is_response;
    logic       reads_exchange;
    logic       reads_itl;
    logic       reads_flow;
    logic       clears_flow;
    logic [3:0] exchange_bank;
    logic [3:0] lookup_bank;

    assign kind               = candidate[c].kind;
    assign event_ok           = ~candidate_malformed[c];
    assign is_response        = event_ok & (kind == OP_RESPONSE);
    assign reads_exchange     = event_ok & (kind != OP_READ_ITL) & (kind != OP_READ_FLOW);
    assign writes_exchange[c] = kind != OP_READ_EXCHANGE;
    assign reads_itl          = event_ok & ((kind == OP_COMMAND) | (kind == OP_READ_ITL));
    assign reads_flow         = kind == OP_READ_FLOW;
    assign clears_flow        = reads_flow & candidate[c].clear;
    assign exchange_bank      = bank_decode(candidate[c].exchange_index[1:0]);
    assign lookup_bank        = bank_decode(candidate[c].lookup_index[1:0]);

    assign exchange_mask[c]   = {4{reads_exchange}} & exchange_bank;
    assign itl_mask[c]        = {4{reads_itl}} & lookup_bank;
    assign flow_read_mask[c]  = {4{is_response}} | ({4{reads_flow}} & lookup_bank);
    assign flow_write_mask[c] = {4{is_response}} | ({4{clears_flow}} & lookup_bank);

    // Schedule check against every bank the operation touches
    assign candidate_ok[c] = &(~exchange_mask[c] | exchange_ok)
                           & &(~itl_mask[c] | itl_ok)
                           & &(~flow_read_mask[c] | flow_ok);
  end

  // --------------------------------------------------------------------------
  // Bank schedule
  // --------------------------------------------------------------------------

  bank_schedule #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH)
  ) u_schedule (
    .clk                 (clk),
    .rst                 (rst),
    .exchange_read_now   (exchange_read_enable),
    .exchange_write_now  (exchange_write_now),
    .itl_read_now        (itl_read_enable),
    .itl_write_now       (itl_write_now),
    .flow_read_now       (flow_read_now),
    .flow_write_now      (flow_write_now),
    .flow_write_decided  (flow_write_decided),
    .book_exchange_write (book_exchange_write),
    .book_itl_write      (book_itl_write),
    .book_flow_read      (book_flow_read),
    .book_flow_write     (book_flow_write),
    .exchange_ok         (exchange_ok),
    .itl_ok              (itl_ok),
    .flow_ok             (flow_ok),
    .idle                (schedule_idle)
  );

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Maintenance goes first when it is due: ports idle, or seven port issues
  // since its last slot
  assign maint_allowed = ~|head_valid | (maint_spacing == 3'd7);
  assign maint_request = issue_enable & maint_valid & maint_allowed & candidate_ok[MAINT];

  // Round robin over the ports
  assign port_request   = {4{issue_enable & ~maint_request}} & head_valid & candidate_ok[3:0];
  assign masked_request = port_request & priority_mask;
  assign masked_grant   = masked_request & (~masked_request + 4'd1);
  assign plain_grant    = port_request & (~port_request + 4'd1);
  assign port_grant     = (|masked_request) ? masked_grant : plain_grant;

  assign grant       = {maint_request, port_grant};
  assign issue_any   = |grant;
  assign head_issue  = port_grant;
  assign maint_issue = maint_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= 4'hF;
      maint_spacing <= 3'd0;
    end else begin
      if (|port_grant) begin
        priority_mask <= ~(port_grant | (port_grant - 4'd1));
      end
      if (maint_request) begin
        maint_spacing <= 3'd0;
      end else if (|port_grant & (maint_spacing != 3'd7)) begin
        maint_spacing <= maint_spacing + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Granted operation
  // --------------------------------------------------------------------------

  always_comb begin
    issue_operation     = '0;
    issue_malformed     = 1'b0;
    exchange_read_next  = '0;
    book_exchange_write = '0;
    itl_read_next       = '0;
    book_itl_write      = '0;
    book_flow_read      = '0;
    book_flow_write     = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      issue_operation     = issue_operation | (candidate[c] & {$bits(operation_t){grant[c]}});
      issue_malformed     = issue_malformed | (candidate_malformed[c] & grant[c]);
      exchange_read_next  = exchange_read_next | (exchange_mask[c] & {4{grant[c]}});
      book_exchange_write = book_exchange_write | (exchange_mask[c] & {4{grant[c] & writes_exchange[c]}});
      itl_read_next       = itl_read_next | (itl_mask[c] & {4{grant[c]}});
      book_itl_write      = book_itl_write | (itl_mask[c] & {4{grant[c] & (candidate[c].kind == OP_COMMAND)}});
      book_flow_read      = book_flow_read | (flow_read_mask[c] & {4{grant[c]}});
      book_flow_write     = book_flow_write | (flow_write_mask[c] & {4{grant[c]}});
    end
  end

  // --------------------------------------------------------------------------
  // Issue registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid             <= 1'b0;
      exchange_read_enable <= '0;
      itl_read_enable      <= '0;
      inc_malformed        <= 1'b0;
    end else begin
      p2_valid             <= issue_any & ~issue_malformed;
      exchange_read_enable <= exchange_read_next;
      itl_read_enable      <= itl_read_next;
      inc_malformed        <= issue_malformed;
    end
  end

  assign payload_enable = issue_any | rst;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    p2_operation <= issue_operation;
  end

  assign idle = schedule_idle & ~p2_valid & ~|head_valid;

endmodule
