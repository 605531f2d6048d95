// ============================================================================
// flow_update.sv : P6 to P10, flow record update and commit
// ============================================================================

module flow_update
  import ea_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Flow access, P6
  input  logic          p6_valid,
  input  flow_request_t p6_request,

  // Return bus, P8
  input  logic [127:0]  flow_return,

  input  logic [31:0]   outlier_threshold,

  // Committed record, P10
  output logic [3:0]    flow_write_enable,
  output logic [7:0]    flow_write_address,
  output logic [127:0]  flow_write_data,

  // Outlier record, P10
  output logic          outlier_push,
  output logic [63:0]   outlier_record,

  // Indirect reads of the flow table
  output logic          indirect_done,
  output logic [127:0]  indirect_word,

  output logic          busy
);

  typedef struct packed {
    flow_request_t request;
    logic [23:0]   worst_latency;
    logic          outlier;
  } flow_stage_t;

  // Stage registers
  flow_stage_t  p6_stage;
  logic         p7_valid;
  logic         p8_valid;
  logic         p9_valid;
  flow_stage_t  p7_stage;
  flow_stage_t  p8_stage;
  flow_stage_t  p9_stage;
  logic         p7_clk;
  logic         p8_clk;
  logic         p9_clk;

  // Update register
  logic         update_valid;
  logic         update_outlier;
  logic [9:0]   update_slot;
  logic         update_direction;
  logic [31:0]  update_latency;
  flow_record_t update_record;
  logic         update_clk;

  // Window
  logic         near_match;
  flow_record_t merged_record;

  // Update
  flow_record_t base;
  flow_record_t added;
  flow_record_t result;
  logic         response;
  logic         writes;
  logic [36:0]  completion_total;
  logic [36:0]  first_total;
  logic [15:0]  count_selected;

  // --------------------------------------------------------------------------
  // P6 precompute
  // --------------------------------------------------------------------------

  assign p6_stage.request       = p6_request;
  assign p6_stage.worst_latency = (|p6_request.latency[31:24]) ? '1 : p6_request.latency[23:0];
  assign p6_stage.outlier       = p6_request.response & (p6_request.latency > outlier_threshold);

  // --------------------------------------------------------------------------
  // P7 to P9 stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      p7_valid <= 1'b0;
      p8_valid <= 1'b0;
      p9_valid <= 1'b0;
    end else begin
      p7_valid <= p6_valid;
      p8_valid <= p7_valid;
      p9_valid <= p8_valid;
    end
  end

  clock_gate u_p7_gate (
    .clk         (clk),
    .enable      (p6_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (p7_clk)
  );

  always_ff @(posedge p7_clk) begin
    p7_stage <= p6_stage;
  end

  clock_gate u_p8_gate (
    .clk         (clk),
    .enable      (p7_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (p8_clk)
  );

  always_ff @(posedge p8_clk) begin
    p8_stage <= p7_stage;
  end

  clock_gate u_p9_gate (
    .clk         (clk),
    .enable      (p8_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (p9_clk)
  );

  always_ff @(posedge p9_clk) begin
    p9_stage <= p8_stage;
  end

  // --------------------------------------------------------------------------
  // Forward window, looked up at P8
  // --------------------------------------------------------------------------

  forward_window #(
    .WIDTH (128)
  ) u_flow_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (update_valid),
    .write_index   (update_slot),
    .write_data    (update_record),
    .pending_write (writes),
    .pending_index (p9_stage.request.slot),
    .lookup_valid  (p8_valid),
    .lookup_index  (p8_stage.request.slot),
    .bank_data     (flow_return),
    .near_match    (near_match),
    .merged_data   (merged_record)
  );

  // --------------------------------------------------------------------------
  // P9 update
  // --------------------------------------------------------------------------

  // The previous update feeds this one in the next cycle. This loop holds
  // the 36-bit accumulate and cannot be pipelined. The window already knows
  // whether that update writes, so the select is a register.
  assign base = near_match ? update_record : merged_record;

  assign response = p9_stage.request.response;
  assign writes   = p9_valid & (response | p9_stage.request.clear);

  // Saturating fields
  assign completion_total = {1'b0, base.completion_sum} + {5'd0, p9_stage.request.latency};
  assign first_total      = {1'b0, base.first_sum} + {8'd0, p9_stage.request.first_delay};

  assign added.read_count     = (~p9_stage.request.direction & ~&base.read_count) ? base.read_count + 16'd1 : base.read_count;
  assign added.write_count    = (p9_stage.request.direction & ~&base.write_count) ? base.write_count + 16'd1 : base.write_count;
  assign added.completion_sum = completion_total[36] ? '1 : completion_total[35:0];
  assign added.first_sum      = first_total[36] ? '1 : first_total[35:0];
  assign added.worst          = (p9_stage.worst_latency > base.worst) ? p9_stage.worst_latency : base.worst;

  // Read-and-clear writes zero as the update
  always_comb begin
    if (p9_stage.request.clear) begin
      result = '0;
    end else if (response) begin
      result = added;
    end else begin
      result = base;
    end
  end

  assign indirect_done = p9_valid & ~response;
  assign indirect_word = base;

  // --------------------------------------------------------------------------
  // Update register, the commit point
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid      <= 1'b0;
      update_outlier    <= 1'b0;
      flow_write_enable <= '0;
    end else begin
      update_valid      <= writes;
      update_outlier    <= p9_valid & p9_stage.outlier;
      flow_write_enable <= {4{writes}} & bank_decode(p9_stage.request.slot[1:0]);
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (p9_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_slot      <= p9_stage.request.slot;
    update_direction <= p9_stage.request.direction;
    update_latency   <= p9_stage.request.latency;
    update_record    <= result;
  end

  assign flow_write_address = update_slot[9:2];
  assign flow_write_data    = update_record;

  // --------------------------------------------------------------------------
  // Outlier record, P10
  // --------------------------------------------------------------------------

  assign count_selected = update_direction ? update_record.write_count : update_record.read_count;
  assign outlier_push   = update_outlier;
  assign outlier_record = {update_slot, update_direction, 5'd0, count_selected, update_latency};

  assign busy = p7_valid | p8_valid | p9_valid | update_valid;

endmodule
