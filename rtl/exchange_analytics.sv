// ============================================================================
// exchange_analytics.sv : exchange latency analytics engine, top level
// ============================================================================

module exchange_analytics
  import ea_pkg::*;
#(
  parameter int WRITE_BUFFER_DEPTH = 6
) (
  // Core
  input  logic         clk,
  input  logic         rst_n,

  // Event streams
  input  logic         event0_valid,
  input  logic [127:0] event0_data,
  output logic         event0_ready,
  input  logic         event1_valid,
  input  logic [127:0] event1_data,
  output logic         event1_ready,
  input  logic         event2_valid,
  input  logic [127:0] event2_data,
  output logic         event2_ready,
  input  logic         event3_valid,
  input  logic [127:0] event3_data,
  output logic         event3_ready,

  // Outlier stream
  output logic         outlier_valid,
  output logic [63:0]  outlier_data,
  input  logic         outlier_ready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan, stitched in layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Resets
  logic                rst;
  logic                reg_rst;

  // Event ports
  logic [3:0]          event_valid;
  logic [3:0][127:0]   event_data;
  logic [3:0]          event_ready;
  logic [3:0]          head_valid;
  logic [3:0]          head_malformed;
  operation_t [3:0]    head_operation;
  logic [3:0]          head_issue;
  logic [3:0]          inc_events;

  // Engine control
  logic                accept_enable;
  logic                issue_enable;
  logic                maint_enable;
  logic                clear_start;
  logic                bist_start;
  logic                slot_reset;
  logic                pipeline_idle;
  logic                issue_idle;
  logic                decide_busy;
  logic                update_busy;
  logic                core_serving;
  logic                status_running;
  logic                status_bist_busy;

  // Maintenance
  logic                maint_valid;
  operation_t          maint_operation;
  logic                maint_issue;
  logic [31:0]         now;

  // Issue
  logic                p2_valid;
  operation_t          p2_operation;
  logic [3:0]          exchange_read_enable;
  logic [7:0]          exchange_read_address;
  logic [3:0]          itl_read_enable;
  logic [7:0]          itl_read_address;

  // Decide
  logic [3:0]          exchange_write_enable;
  logic [7:0]          exchange_write_address;
  logic [127:0]        exchange_write_data;
  logic [3:0]          itl_write_enable;
  logic [7:0]          itl_write_address;
  logic [127:0]        itl_write_data;
  logic [3:0]          flow_read_enable;
  logic [7:0]          flow_read_address;
  logic [3:0]          flow_write_decided;
  logic                p6_valid;
  flow_request_t       p6_request;
  logic                decide_done;
  logic [127:0]        decide_word;

  // Update
  logic [3:0]          flow_write_enable;
  logic [7:0]          flow_write_address;
  logic [127:0]        flow_write_data;
  logic                outlier_push;
  logic [63:0]         outlier_record;
  logic                update_done;
  logic [127:0]        update_word;

  // Banks and return buses
  logic [3:0][127:0]   exchange_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][127:0]   itl_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][127:0]   flow_read_data;
  logic [127:0]        exchange_return;
  logic [74:0]         itl_return;
  logic [127:0]        flow_return;
  logic [11:0]         buffer_empty;
  logic [11:0]         clear_busy;

  // BIST
  logic                bist_en;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic                bist_check;
  logic                bist_clear_fail;
  logic [11:0]         bank_fail;
  logic [11:0]         bist_fail;
  logic                bist_busy;
  logic                bist_done;

  // Register file
  logic                xreq_level;
  logic                xwrite;
  logic [11:0]         xaddr;
  logic [31:0]         xwdata;
  logic                xactive_level;
  logic                xack_level;
  logic [31:0]         xrdata;
  logic                ctrl_enable;
  logic                ctrl_sweep_enable;
  logic                bist_request;
  logic [31:0]         outlier_threshold;
  logic [30:0]         sweep_timeout;
  logic                ind_req;
  logic [1:0]          ind_table;
  logic [9:0]          ind_index;
  logic                ind_clear;
  logic                ind_done;
  logic [127:0]        ind_data;
  logic [10:0]         slots_used;
  logic                inc_malformed;
  logic                inc_orphans;
  logic                inc_untracked_opened;
  logic                inc_untracked_closed;
  logic                inc_replaced;
  logic                inc_timeouts;
  logic                inc_aborts;
  logic                inc_outlier_drops;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // --------------------------------------------------------------------------
  // Event ports, P0
  // --------------------------------------------------------------------------

  assign event_valid = {event3_valid, event2_valid, event1_valid, event0_valid};
  assign event_data  = {event3_data, event2_data, event1_data, event0_data};

  assign event0_ready = event_ready[0];
  assign event1_ready = event_ready[1];
  assign event2_ready = event_ready[2];
  assign event3_ready = event_ready[3];

  event_ingress u_ingress0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .event_valid    (event_valid[0]),
    .event_data     (event_data[0]),
    .event_ready    (event_ready[0]),
    .accept_enable  (accept_enable),
    .head_issue     (head_issue[0]),
    .head_valid     (head_valid[0]),
    .head_malformed (head_malformed[0]),
    .head_operation (head_operation[0]),
    .event_accepted (inc_events[0])
  );

  event_ingress u_ingress1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .event_valid    (event_valid[1]),
    .event_data     (event_data[1]),
    .event_ready    (event_ready[1]),
    .accept_enable  (accept_enable),
    .head_issue     (head_issue[1]),
    .head_valid     (head_valid[1]),
    .head_malformed (head_malformed[1]),
    .head_operation (head_operation[1]),
    .event_accepted (inc_events[1])
  );

  event_ingress u_ingress2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .event_valid    (event_valid[2]),
    .event_data     (event_data[2]),
    .event_ready    (event_ready[2]),
    .accept_enable  (accept_enable),
    .head_issue     (head_issue[2]),
    .head_valid     (head_valid[2]),
    .head_malformed (head_malformed[2]),
    .head_operation (head_operation[2]),
    .event_accepted (inc_events[2])
  );

  event_ingress u_ingress3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .event_valid    (event_valid[3]),
    .event_data     (event_data[3]),
    .event_ready    (event_ready[3]),
    .accept_enable  (accept_enable),
    .head_issue     (head_issue[3]),
    .head_valid     (head_valid[3]),
    .head_malformed (head_malformed[3]),
    .head_operation (head_operation[3]),
    .event_accepted (inc_events[3])
  );
  // --------------------------------------------------------------------------
  // Engine control
  // --------------------------------------------------------------------------

  // A port whose ready is high can still take an event at this edge
  assign pipeline_idle = issue_idle & ~decide_busy & ~update_busy & ~|event_ready;

  engine_control u_control (
    .clk              (clk),
    .rst              (rst),
    .ctrl_enable      (ctrl_enable),
    .bist_request     (bist_request),
    .bist_busy        (bist_busy),
    .clear_busy       (clear_busy),
    .buffer_empty     (buffer_empty),
    .pipeline_idle    (pipeline_idle),
    .accept_enable    (accept_enable),
    .issue_enable     (issue_enable),
    .maint_enable     (maint_enable),
    .clear_start      (clear_start),
    .bist_start       (bist_start),
    .slot_reset       (slot_reset),
    .core_serving     (core_serving),
    .status_running   (status_running),
    .status_bist_busy (status_bist_busy)
  );

  // --------------------------------------------------------------------------
  // Maintenance source
  // --------------------------------------------------------------------------

  maintenance_source u_maint (
    .clk              (clk),
    .rst              (rst),
    .maint_enable     (maint_enable),
    .ind_req          (ind_req),
    .ind_table        (ind_table),
    .ind_index        (ind_index),
    .ind_clear        (ind_clear),
    .ind_done         (ind_done),
    .ind_data         (ind_data),
    .sweep_enable     (ctrl_sweep_enable),
    .maint_valid      (maint_valid),
    .maint_operation  (maint_operation),
    .maint_issue      (maint_issue),
    .issued_valid     (p2_valid),
    .issued_kind      (p2_operation.kind),
    .issued_timestamp (p2_operation.timestamp),
    .now              (now),
    .decide_done      (decide_done),
    .decide_word      (decide_word),
    .update_done      (update_done),
    .update_word      (update_word)
  );

  // --------------------------------------------------------------------------
  // Issue, P1
  // --------------------------------------------------------------------------

  issue_stage #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH)
  ) u_issue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .issue_enable         (issue_enable),
    .head_valid           (head_valid),
    .head_malformed       (head_malformed),
    .head_operation       (head_operation),
    .head_issue           (head_issue),
    .maint_valid          (maint_valid),
    .maint_operation      (maint_operation),
    .maint_issue          (maint_issue),
    .exchange_write_now   (exchange_write_enable),
    .itl_write_now        (itl_write_enable),
    .flow_read_now        (flow_read_enable),
    .flow_write_now       (flow_write_enable),
    .flow_write_decided   (flow_write_decided),
    .exchange_read_enable (exchange_read_enable),
    .itl_read_enable      (itl_read_enable),
    .p2_valid             (p2_valid),
    .p2_operation         (p2_operation),
    .inc_malformed        (inc_malformed),
    .idle                 (issue_idle)
  );

  assign exchange_read_address = p2_operation.exchange_index[9:2];
  assign itl_read_address      = p2_operation.lookup_index[9:2];

  // --------------------------------------------------------------------------
  // Exchange and ITL decisions, P3 to P5
  // --------------------------------------------------------------------------

  // Idle banks drive zeros, so the return buses are plain ORs
  assign exchange_return = exchange_read_data[0] | exchange_read_data[1] | exchange_read_data[2] | exchange_read_data[3];
  assign itl_return      = itl_read_data[0][127:53] | itl_read_data[1][127:53] | itl_read_data[2][127:53] | itl_read_data[3][127:53];
  assign flow_return     = flow_read_data[0] | flow_read_data[1] | flow_read_data[2] | flow_read_data[3];

  exchange_decide u_decide (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .p2_valid               (p2_valid),
    .p2_operation           (p2_operation),
    .exchange_return        (exchange_return),
    .itl_return             (itl_return),
    .now                    (now),
    .sweep_timeout          (sweep_timeout),
    .slot_reset             (slot_reset),
    .exchange_write_enable  (exchange_write_enable),
    .exchange_write_address (exchange_write_address),
    .exchange_write_data    (exchange_write_data),
    .itl_write_enable       (itl_write_enable),
    .itl_write_address      (itl_write_address),
    .itl_write_data         (itl_write_data),
    .flow_read_enable       (flow_read_enable),
    .flow_read_address      (flow_read_address),
    .flow_write_decided     (flow_write_decided),
    .p6_valid               (p6_valid),
    .p6_request             (p6_request),
    .indirect_done          (decide_done),
    .indirect_word          (decide_word),
    .inc_orphans            (inc_orphans),
    .inc_untracked_opened   (inc_untracked_opened),
    .inc_untracked_closed   (inc_untracked_closed),
    .inc_replaced           (inc_replaced),
    .inc_timeouts           (inc_timeouts),
    .inc_aborts             (inc_aborts),
    .slots_used             (slots_used),
    .busy                   (decide_busy)
  );

  // --------------------------------------------------------------------------
  // Flow record update, P6 to P10
  // --------------------------------------------------------------------------

  flow_update u_update (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .p6_valid           (p6_valid),
    .p6_request         (p6_request),
    .flow_return        (flow_return),
    .outlier_threshold  (outlier_threshold),
    .flow_write_enable  (flow_write_enable),
    .flow_write_address (flow_write_address),
    .flow_write_data    (flow_write_data),
    .outlier_push       (outlier_push),
    .outlier_record     (outlier_record),
    .indirect_done      (update_done),
    .indirect_word      (update_word),
    .busy               (update_busy)
  );

  // --------------------------------------------------------------------------
  // Outlier queue
  // --------------------------------------------------------------------------

  outlier_queue u_outlier (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .record_push       (outlier_push),
    .record            (outlier_record),
    .outlier_valid     (outlier_valid),
    .outlier_data      (outlier_data),
    .outlier_ready     (outlier_ready),
    .inc_outlier_drops (inc_outlier_drops)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (0)
  ) u_xch_bank0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (exchange_read_enable[0]),
    .rd_addr         (exchange_read_address),
    .rd_data         (exchange_read_data[0]),
    .wr_en           (exchange_write_enable[0]),
    .wr_addr         (exchange_write_address),
    .wr_data         (exchange_write_data),
    .buffer_empty    (buffer_empty[0]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[0]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[0])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (1)
  ) u_xch_bank1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (exchange_read_enable[1]),
    .rd_addr         (exchange_read_address),
    .rd_data         (exchange_read_data[1]),
    .wr_en           (exchange_write_enable[1]),
    .wr_addr         (exchange_write_address),
    .wr_data         (exchange_write_data),
    .buffer_empty    (buffer_empty[1]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[1]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[1])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (2)
  ) u_xch_bank2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (exchange_read_enable[2]),
    .rd_addr         (exchange_read_address),
    .rd_data         (exchange_read_data[2]),
    .wr_en           (exchange_write_enable[2]),
    .wr_addr         (exchange_write_address),
    .wr_data         (exchange_write_data),
    .buffer_empty    (buffer_empty[2]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[2]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[2])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (3)
  ) u_xch_bank3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (exchange_read_enable[3]),
    .rd_addr         (exchange_read_address),
    .rd_data         (exchange_read_data[3]),
    .wr_en           (exchange_write_enable[3]),
    .wr_addr         (exchange_write_address),
    .wr_data         (exchange_write_data),
    .buffer_empty    (buffer_empty[3]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[3]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[3])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (4)
  ) u_itl_bank0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (itl_read_enable[0]),
    .rd_addr         (itl_read_address),
    .rd_data         (itl_read_data[0]),
    .wr_en           (itl_write_enable[0]),
    .wr_addr         (itl_write_address),
    .wr_data         (itl_write_data),
    .buffer_empty    (buffer_empty[4]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[4]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[4])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (5)
  ) u_itl_bank1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (itl_read_enable[1]),
    .rd_addr         (itl_read_address),
    .rd_data         (itl_read_data[1]),
    .wr_en           (itl_write_enable[1]),
    .wr_addr         (itl_write_address),
    .wr_data         (itl_write_data),
    .buffer_empty    (buffer_empty[5]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[5]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[5])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (6)
  ) u_itl_bank2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (itl_read_enable[2]),
    .rd_addr         (itl_read_address),
    .rd_data         (itl_read_data[2]),
    .wr_en           (itl_write_enable[2]),
    .wr_addr         (itl_write_address),
    .wr_data         (itl_write_data),
    .buffer_empty    (buffer_empty[6]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[6]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[6])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (7)
  ) u_itl_bank3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (itl_read_enable[3]),
    .rd_addr         (itl_read_address),
    .rd_data         (itl_read_data[3]),
    .wr_en           (itl_write_enable[3]),
    .wr_addr         (itl_write_address),
    .wr_data         (itl_write_data),
    .buffer_empty    (buffer_empty[7]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[7]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[7])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (8)
  ) u_flow_bank0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (flow_read_enable[0]),
    .rd_addr         (flow_read_address),
    .rd_data         (flow_read_data[0]),
    .wr_en           (flow_write_enable[0]),
    .wr_addr         (flow_write_address),
    .wr_data         (flow_write_data),
    .buffer_empty    (buffer_empty[8]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[8]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[8])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (9)
  ) u_flow_bank1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (flow_read_enable[1]),
    .rd_addr         (flow_read_address),
    .rd_data         (flow_read_data[1]),
    .wr_en           (flow_write_enable[1]),
    .wr_addr         (flow_write_address),
    .wr_data         (flow_write_data),
    .buffer_empty    (buffer_empty[9]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[9]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[9])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (10)
  ) u_flow_bank2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (flow_read_enable[2]),
    .rd_addr         (flow_read_address),
    .rd_data         (flow_read_data[2]),
    .wr_en           (flow_write_enable[2]),
    .wr_addr         (flow_write_address),
    .wr_data         (flow_write_data),
    .buffer_empty    (buffer_empty[10]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[10]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[10])
  );

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (11)
  ) u_flow_bank3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (flow_read_enable[3]),
    .rd_addr         (flow_read_address),
    .rd_data         (flow_read_data[3]),
    .wr_en           (flow_write_enable[3]),
    .wr_addr         (flow_write_address),
    .wr_data         (flow_write_data),
    .buffer_empty    (buffer_empty[11]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[11]),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bank_fail[11])
  );
  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  bist_controller u_bist (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bank_fail       (bank_fail),
    .fail            (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  reg_port u_reg_port (
    .clk           (reg_clk),
    .rst           (reg_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .xreq_level    (xreq_level),
    .xwrite        (xwrite),
    .xaddr         (xaddr),
    .xwdata        (xwdata),
    .xactive_level (xactive_level),
    .xack_level    (xack_level),
    .xrdata        (xrdata)
  );

  reg_file u_reg_file (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .xreq_level           (xreq_level),
    .xwrite               (xwrite),
    .xaddr                (xaddr),
    .xwdata               (xwdata),
    .xactive_level        (xactive_level),
    .xack_level           (xack_level),
    .xrdata               (xrdata),
    .ctrl_enable          (ctrl_enable),
    .ctrl_sweep_enable    (ctrl_sweep_enable),
    .bist_request         (bist_request),
    .outlier_threshold    (outlier_threshold),
    .sweep_timeout        (sweep_timeout),
    .ind_req              (ind_req),
    .ind_table            (ind_table),
    .ind_index            (ind_index),
    .ind_clear            (ind_clear),
    .ind_done             (ind_done),
    .ind_data             (ind_data),
    .core_serving         (core_serving),
    .status_running       (status_running),
    .status_bist_busy     (status_bist_busy),
    .status_bist_done     (bist_done),
    .bist_fail            (bist_fail),
    .slots_used           (slots_used),
    .inc_events           (inc_events),
    .inc_malformed        (inc_malformed),
    .inc_orphans          (inc_orphans),
    .inc_untracked_opened (inc_untracked_opened),
    .inc_untracked_closed (inc_untracked_closed),
    .inc_replaced         (inc_replaced),
    .inc_timeouts         (inc_timeouts),
    .inc_aborts           (inc_aborts),
    .inc_outlier_drops    (inc_outlier_drops)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
