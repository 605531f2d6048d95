// ============================================================================
// maintenance_source.sv : indirect accesses, timeout sweep and engine time
// ============================================================================

module maintenance_source
  import ea_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          maint_enable,

  // Register file
  input  logic          ind_req,
  input  logic [1:0]    ind_table,
  input  logic [9:0]    ind_index,
  input  logic          ind_clear,
  output logic          ind_done,
  output logic [127:0]  ind_data,
  input  logic          sweep_enable,

  // Issue
  output logic          maint_valid,
  output operation_t    maint_operation,
  input  logic          maint_issue,

  // Event time, from the issued operation
  input  logic          issued_valid,
  input  logic [2:0]    issued_kind,
  input  logic [31:0]   issued_timestamp,
  output logic [31:0]   now,

  // Indirect results
  input  logic          decide_done,
  input  logic [127:0]  decide_word,
  input  logic          update_done,
  input  logic [127:0]  update_word
);

  // 1,172 / 1,024 ns per cycle, the 873 MHz period within 0.05%
  localparam logic [41:0] TIME_STEP = 42'd1172;

  logic        indirect_busy;
  logic        indirect_waiting;
  logic        sweep_waiting;
  logic [9:0]  sweep_pointer;
  logic [2:0]  indirect_kind;
  logic        event_issued;
  logic [41:0] time_q;

  // --------------------------------------------------------------------------
  // Candidate
  // --------------------------------------------------------------------------

  // Indirect access before the sweep
  assign indirect_waiting = maint_enable & ind_req & ~indirect_busy;
  assign sweep_waiting    = maint_enable & sweep_enable;
  assign maint_valid      = indirect_waiting | sweep_waiting;

  always_comb begin
    case (ind_table)
      TABLE_EXCHANGE: indirect_kind = OP_READ_EXCHANGE;
      TABLE_ITL:      indirect_kind = OP_READ_ITL;
      default:        indirect_kind = OP_READ_FLOW;
    endcase
  end

  assign maint_operation.kind           = indirect_waiting ? indirect_kind : OP_SWEEP;
  assign maint_operation.direction      = 1'b0;
  assign maint_operation.clear          = indirect_waiting & ind_clear;
  assign maint_operation.key_high       = '0;
  assign maint_operation.lun            = '0;
  assign maint_operation.timestamp      = '0;
  assign maint_operation.exchange_index = indirect_waiting ? ind_index : sweep_pointer;
  assign maint_operation.lookup_index   = ind_index;

  // --------------------------------------------------------------------------
  // Indirect access
  // --------------------------------------------------------------------------

  // The request level falls at the edge that takes ind_done
  always_ff @(posedge clk) begin
    if (rst) begin
      indirect_busy <= 1'b0;
    end else if (maint_issue & indirect_waiting) begin
      indirect_busy <= 1'b1;
    end else if (ind_done) begin
      indirect_busy <= 1'b0;
    end
  end

  assign ind_done = decide_done | update_done;
  assign ind_data = ({128{decide_done}} & decide_word) | ({128{update_done}} & update_word);

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pointer <= '0;
    end else if (maint_issue & ~indirect_waiting) begin
      sweep_pointer <= sweep_pointer + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Engine time
  // --------------------------------------------------------------------------

  // Loaded from each issued event and advanced between events, so time
  // moves on while the ports are quiet.
  assign event_issued = issued_valid & (issued_kind <= OP_ABORT);

  always_ff @(posedge clk) begin
    if (rst) begin
      time_q <= '0;
    end else if (event_issued) begin
      time_q <= {issued_timestamp, 10'd0};
    end else begin
      time_q <= time_q + TIME_STEP;
    end
  end

  assign now = time_q[41:10];

endmodule
