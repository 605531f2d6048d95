// ============================================================================
// engine_control.sv : table clear, run and BIST sequence
// ============================================================================

module engine_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        ctrl_enable,
  input  logic        bist_request,
  input  logic        bist_busy,
  input  logic [11:0] clear_busy,
  input  logic [11:0] buffer_empty,
  input  logic        pipeline_idle,

  output logic        accept_enable,
  output logic        issue_enable,
  output logic        maint_enable,
  output logic        clear_start,
  output logic        bist_start,
  output logic        slot_reset,

  output logic        core_serving,
  output logic        status_running,
  output logic        status_bist_busy
);

  typedef enum logic [2:0] {
    CLEAR_START = 3'd0,
    CLEARING    = 3'd1,
    RUNNING     = 3'd2,
    DRAINING    = 3'd3,
    BIST_START  = 3'd4,
    TESTING     = 3'd5
  } engine_state_t;

  engine_state_t state;
  engine_state_t state_next;
  logic          drained;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign drained = pipeline_idle & (&buffer_empty);

  always_comb begin
    case (state)
      CLEAR_START: state_next = CLEARING;
      CLEARING:    state_next = (|clear_busy) ? CLEARING : RUNNING;
      RUNNING:     state_next = bist_request ? DRAINING : RUNNING;
      DRAINING:    state_next = drained ? BIST_START : DRAINING;
      BIST_START:  state_next = TESTING;
      TESTING:     state_next = bist_busy ? TESTING : CLEAR_START;
      default:     state_next = CLEAR_START;
    endcase
  end

  // Enables come from their own flops, since they fan out across the issue
  // stage and the port entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= CLEAR_START;
      accept_enable <= 1'b0;
      issue_enable  <= 1'b0;
      maint_enable  <= 1'b0;
    end else begin
      state         <= state_next;
      accept_enable <= (state_next == RUNNING) & ctrl_enable;
      issue_enable  <= (state_next == RUNNING) | (state_next == DRAINING);
      maint_enable  <= state_next == RUNNING;
    end
  end

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  assign clear_start = (state == CLEAR_START) & ~rst;
  assign bist_start  = state == BIST_START;
  assign slot_reset  = state == CLEAR_START;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign core_serving     = ~rst & (state != CLEAR_START) & (state != CLEARING);
  assign status_running   = state == RUNNING;
  assign status_bist_busy = (state == DRAINING) | (state == BIST_START) | (state == TESTING);

endmodule
