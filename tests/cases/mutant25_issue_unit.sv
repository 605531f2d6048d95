// ============================================================================
// mutant25_issue_unit.sv : issue stage at the block's depth, for proofs
// ============================================================================

// The issue stage holds the flow-bank projection and the masks that book
// its reads and writes, so mutant 25 is proved on this unit alone. The
// depth is set here because a proof top takes no parameter.
module mutant25_issue_unit
  import ea_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  issue_enable,

  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_malformed,
  input  operation_t [3:0]      head_operation,
  output logic [3:0]            head_issue,

  input  logic                  maint_valid,
  input  operation_t            maint_operation,
  output logic                  maint_issue,

  input  logic [3:0]            exchange_write_now,
  input  logic [3:0]            itl_write_now,
  input  logic [3:0]            flow_read_now,
  input  logic [3:0]            flow_write_now,
  input  logic [3:0]            flow_write_decided,

  output logic [3:0]            exchange_read_enable,
  output logic [3:0]            itl_read_enable,
  output logic                  p2_valid,
  output operation_t            p2_operation,

  output logic                  inc_malformed,
  output logic                  idle
);

  issue_stage #(
    .WRITE_BUFFER_DEPTH (6)
  ) u_issue (.*);

endmodule
