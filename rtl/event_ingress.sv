// ============================================================================
// event_ingress.sv : one event port, entry register and key hashing
// ============================================================================

module event_ingress
  import ea_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Event port
  input  logic         event_valid,
  // Bits 43:32 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] event_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         event_ready,

  // Issue side
  input  logic         accept_enable,
  input  logic         head_issue,
  output logic         head_valid,
  output logic         head_malformed,
  output operation_t   head_operation,
  output logic         event_accepted
);

  logic        ready_q;
  logic        accept;
  logic        entry_enable;
  logic        entry_clk;
  logic        responder_frame;
  logic [23:0] originator;
  logic [23:0] responder;
  logic [63:0] exchange_key;
  logic [63:0] itl_key;
  logic [2:0]  event_type;
  logic        malformed;
  logic [2:0]  kind;
  operation_t  entry;

  // --------------------------------------------------------------------------
  // Transfer
  // --------------------------------------------------------------------------

  // Ready mask after the flop
  assign event_ready    = ready_q & ~rst;
  assign accept         = event_valid & event_ready;
  assign event_accepted = accept;

  // Ready for the next cycle
  // Ready rises only when the entry will be empty after this edge, so an
  // accepted event never waits behind an earlier one of its own port, and a
  // single entry is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & ~accept & (~head_valid | head_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (accept) begin
      head_valid <= 1'b1;
    end else if (head_issue) begin
      head_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Key normalization
  // --------------------------------------------------------------------------

  // Responder frames carry S_ID and D_ID swapped
  assign responder_frame = event_data[44];
  assign originator      = responder_frame ? event_data[103:80] : event_data[127:104];
  assign responder       = responder_frame ? event_data[127:104] : event_data[103:80];
  assign exchange_key    = {originator, responder, event_data[79:64]};
  assign itl_key         = {originator, responder, event_data[63:48]};

  // Type to kind
  assign event_type = event_data[47:45];
  assign malformed  = event_type[2] & event_type[1];

  always_comb begin
    case (event_type)
      3'd0, 3'd1: kind = OP_COMMAND;
      3'd2, 3'd3: kind = OP_STAMP;
      3'd4:       kind = OP_RESPONSE;
      default:    kind = OP_ABORT;
    endcase
  end

  assign entry.kind           = kind;
  assign entry.direction      = event_type[0];
  assign entry.clear          = 1'b0;
  assign entry.key_high       = exchange_key[63:10];
  assign entry.lun            = event_data[63:48];
  assign entry.timestamp      = event_data[31:0];
  assign entry.exchange_index = key_index(exchange_key);
  assign entry.lookup_index   = key_index(itl_key);

  // --------------------------------------------------------------------------
  // Entry register
  // --------------------------------------------------------------------------

  // The entry loads whenever ready is high, valid or not, which keeps the
  // port's valid input off the gate enable.
  assign entry_enable = ready_q | rst;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    head_operation <= entry;
    head_malformed <= malformed;
  end

endmodule
