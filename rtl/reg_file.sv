// ============================================================================
// reg_file.sv : register file, core side of the register port
// ============================================================================

module reg_file (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Crossing from the register port
  input  logic         xreq_level,
  input  logic         xwrite,
  input  logic [11:0]  xaddr,
  input  logic [31:0]  xwdata,
  output logic         xactive_level,
  output logic         xack_level,
  output logic [31:0]  xrdata,

  // Control
  output logic         ctrl_enable,
  output logic         ctrl_sweep_enable,
  output logic         bist_request,
  output logic [31:0]  outlier_threshold,
  output logic [30:0]  sweep_timeout,

  // Indirect access
  output logic         ind_req,
  output logic [1:0]   ind_table,
  output logic [9:0]   ind_index,
  output logic         ind_clear,
  input  logic         ind_done,
  input  logic [127:0] ind_data,

  // Status
  input  logic         core_serving,
  input  logic         status_running,
  input  logic         status_bist_busy,
  input  logic         status_bist_done,
  input  logic [11:0]  bist_fail,
  input  logic [10:0]  slots_used,

  // Counter increments
  input  logic [3:0]   inc_events,
  input  logic         inc_malformed,
  input  logic         inc_orphans,
  input  logic         inc_untracked_opened,
  input  logic         inc_untracked_closed,
  input  logic         inc_replaced,
  input  logic         inc_timeouts,
  input  logic         inc_aborts,
  input  logic         inc_outlier_drops
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CONTROL           = 12'h000;
  localparam logic [11:0] ADDR_STATUS            = 12'h001;
  localparam logic [11:0] ADDR_BIST_FAIL         = 12'h002;
  localparam logic [11:0] ADDR_OUTLIER_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDR_SWEEP_TIMEOUT     = 12'h004;
  localparam logic [11:0] ADDR_INDIRECT_CONTROL  = 12'h008;
  localparam logic [11:0] ADDR_INDIRECT_DATA0    = 12'h009;
  localparam logic [11:0] ADDR_INDIRECT_DATA1    = 12'h00A;
  localparam logic [11:0] ADDR_INDIRECT_DATA2    = 12'h00B;
  localparam logic [11:0] ADDR_INDIRECT_DATA3    = 12'h00C;
  localparam logic [11:0] ADDR_SLOTS_USED        = 12'h01C;

  // Counters sit at 0x010 to 0x01B, in the order of counter_increment
  localparam logic [7:0]  COUNTER_PAGE           = 8'h01;
  localparam int          COUNTERS               = 12;
  localparam int          COUNTER_WORDS          = 16;

  localparam logic [31:0] THRESHOLD_RESET        = 32'hFFFF_FFFF;
  localparam logic [30:0] TIMEOUT_RESET          = 31'h05F5_E100;
  localparam logic [1:0]  TABLE_FLOW             = 2'd2;
  localparam logic [1:0]  TABLE_NONE             = 2'd3;

  logic                           request_seen;
  logic                           access_write;
  logic [11:0]                    access_addr;
  logic [31:0]                    access_wdata;
  logic                           access_waiting;
  logic                           access_start;
  logic                           access_perform;
  logic                           access_abandon;
  logic                           access_release;
  logic                           indirect_start;
  logic                           indirect_finish;
  logic                           indirect_none;
  logic                           write_perform;
  logic                           ind_clear_field;
  logic [127:0]                   indirect_data;
  logic [31:0]                    read_value;
  logic                           access_clk;
  logic                           read_clk;
  logic                           config_enable;
  logic                           config_clk;
  logic                           indirect_enable;
  logic                           indirect_clk;
  logic                           counter_select;
  logic [COUNTERS-1:0]            counter_increment;
  logic [COUNTER_WORDS-1:0][31:0] counter;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  sync_2ff #(
    .RESET (1'b1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (xreq_level),
    .q   (request_seen)
  );

  // Access copy
  // The port holds address and data stable while its request level is high,
  // so they are taken once when the access starts.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= xwrite;
    access_addr  <= xaddr;
    access_wdata <= xwdata;
  end

  // Access steps
  // An access is performed only while its request is still seen, so a request
  // that was acknowledged before a core reset and already withdrawn by the
  // port is dropped during the clear instead of being replayed.
  assign access_waiting  = xactive_level && !xack_level && !ind_req;
  assign access_start    = !xactive_level && request_seen;
  assign access_perform  = access_waiting && request_seen && core_serving;
  assign access_abandon  = access_waiting && !request_seen;
  assign access_release  = xack_level && !request_seen;
  assign write_perform   = access_perform && access_write;
  assign indirect_start  = write_perform && access_addr == ADDR_INDIRECT_CONTROL && access_wdata[13:12] != TABLE_NONE;
  assign indirect_none   = write_perform && access_addr == ADDR_INDIRECT_CONTROL && access_wdata[13:12] == TABLE_NONE;
  assign indirect_finish = ind_req && ind_done;

  // Active, acknowledge and indirect levels
  // An indirect access is always finished, but acknowledged only if its
  // request is still seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      xactive_level <= 1'b0;
    end else if (access_start) begin
      xactive_level <= 1'b1;
    end else if (access_abandon || access_release || (indirect_finish && !request_seen)) begin
      xactive_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xack_level <= 1'b0;
    end else if ((access_perform && !indirect_start) || (indirect_finish && request_seen)) begin
      xack_level <= 1'b1;
    end else if (access_release) begin
      xack_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ind_req <= 1'b0;
    end else if (indirect_start) begin
      ind_req <= 1'b1;
    end else if (indirect_finish) begin
      ind_req <= 1'b0;
    end
  end

  // Read data
  // The read data register has no reset, so that an acknowledge still being
  // synchronized when a core reset hits is taken with the right data.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    xrdata <= access_write ? 32'd0 : read_value;
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // The reset opens the gate, so the registers see their reset edge
  assign config_enable = write_perform || rst;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ctrl_enable       <= 1'b1;
      ctrl_sweep_enable <= 1'b0;
    end else if (write_perform && access_addr == ADDR_CONTROL) begin
      ctrl_enable       <= access_wdata[0];
      ctrl_sweep_enable <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= write_perform && access_addr == ADDR_CONTROL && access_wdata[2];
    end
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      outlier_threshold <= THRESHOLD_RESET;
    end else if (write_perform && access_addr == ADDR_OUTLIER_THRESHOLD) begin
      outlier_threshold <= access_wdata;
    end
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      sweep_timeout <= TIMEOUT_RESET;
    end else if (write_perform && access_addr == ADDR_SWEEP_TIMEOUT) begin
      sweep_timeout <= access_wdata[30:0];
    end
  end

  // --------------------------------------------------------------------------
  // Indirect access window
  // --------------------------------------------------------------------------

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ind_index       <= '0;
      ind_table       <= '0;
      ind_clear_field <= 1'b0;
    end else if (write_perform && access_addr == ADDR_INDIRECT_CONTROL) begin
      ind_index       <= access_wdata[9:0];
      ind_table       <= access_wdata[13:12];
      ind_clear_field <= access_wdata[16];
    end
  end

  assign ind_clear = ind_clear_field && ind_table == TABLE_FLOW;

  assign indirect_enable = indirect_finish || indirect_none || rst;

  clock_gate u_indirect_gate (
    .clk         (clk),
    .enable      (indirect_enable),
    .test_enable (scan_en),
    .gated_clk   (indirect_clk)
  );

  always_ff @(posedge indirect_clk) begin
    if (rst) begin
      indirect_data <= '0;
    end else if (indirect_finish) begin
      indirect_data <= ind_data;
    end else begin
      indirect_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Event and error counters
  // --------------------------------------------------------------------------

  assign counter_increment = {
    inc_outlier_drops,
    inc_aborts,
    inc_timeouts,
    inc_replaced,
    inc_untracked_closed,
    inc_untracked_opened,
    inc_orphans,
    inc_malformed,
    inc_events
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;

    // The reset opens the gate, so the counter sees its reset edge
    assign counter_enable = counter_increment[i] || rst;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // Unused words of the counter page read as zero
  assign counter[COUNTER_WORDS-1:COUNTERS] = '0;

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  assign counter_select = access_addr[11:4] == COUNTER_PAGE;

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_CONTROL:           read_value = {30'd0, ctrl_sweep_enable, ctrl_enable};
      ADDR_STATUS:            read_value = {27'd0, |bist_fail, status_bist_done, status_bist_busy, 1'b0, status_running};
      ADDR_BIST_FAIL:         read_value = {20'd0, bist_fail};
      ADDR_OUTLIER_THRESHOLD: read_value = outlier_threshold;
      ADDR_SWEEP_TIMEOUT:     read_value = {1'b0, sweep_timeout};
      ADDR_INDIRECT_CONTROL:  read_value = {15'd0, ind_clear_field, 2'd0, ind_table, 2'd0, ind_index};
      ADDR_INDIRECT_DATA0:    read_value = indirect_data[31:0];
      ADDR_INDIRECT_DATA1:    read_value = indirect_data[63:32];
      ADDR_INDIRECT_DATA2:    read_value = indirect_data[95:64];
      ADDR_INDIRECT_DATA3:    read_value = indirect_data[127:96];
      ADDR_SLOTS_USED:        read_value = {21'd0, slots_used};
      default: begin
        if (counter_select) begin
          read_value = counter[access_addr[3:0]];
        end
      end
    endcase
  end

endmodule
