// ==========================================================================
// bist_tb.sv : memory BIST through the register port
// ==========================================================================

`timescale 1ns / 1ps

module bist_tb;

  localparam bit [11:0] CONTROL      = 12'h000;
  localparam bit [11:0] STATUS       = 12'h001;
  localparam bit [11:0] BIST_FAIL    = 12'h002;

  localparam real       REG_PERIOD   = 4.0;
  localparam int        ACK_LIMIT    = 4000;
  localparam int        POLL_LIMIT   = 400;
  localparam int        READY_LIMIT  = 2000;

  // Fail bit of each macro, as BIST_FAIL orders them
  localparam string     MACROS [12]  = '{"u_xch_bank0", "u_xch_bank1", "u_xch_bank2", "u_xch_bank3",
                                         "u_itl_bank0", "u_itl_bank1", "u_itl_bank2", "u_itl_bank3",
                                         "u_flow_bank0", "u_flow_bank1", "u_flow_bank2", "u_flow_bank3"};

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [3:0]   event_ready;
  wire          outlier_valid;
  wire  [63:0]  outlier_data;
  wire  [7:0]   scan_out;

  exchange_analytics dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .event0_valid  (1'b0),
    .event0_data   (128'b0),
    .event0_ready  (event_ready[0]),
    .event1_valid  (1'b0),
    .event1_data   (128'b0),
    .event1_ready  (event_ready[1]),
    .event2_valid  (1'b0),
    .event2_data   (128'b0),
    .event2_ready  (event_ready[2]),
    .event3_valid  (1'b0),
    .event3_data   (128'b0),
    .event3_ready  (event_ready[3]),
    .outlier_valid (outlier_valid),
    .outlier_data  (outlier_data),
    .outlier_ready (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // Core clock at the make run's +period_ns
  real          core_period = 1.145;  // 873 MHz grade

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $display("NOTE core clock period %0.4f ns", core_period);
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------
  int          errors      = 0;
  bit [11:0]   expected    = '0;
  string       faulty      = "";
  int          stuck_word  = -1;
  int          stuck_bit   = -1;
  int          stuck_value = -1;

  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------
  // The host acts just after each reg_clk edge.
  task automatic reg_step();
    @(posedge reg_clk);
    #0.2;
  endtask

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    reg_step();
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      reg_step();
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      error($sformatf("no reg_ack within %0d reg_clk cycles for address %03h (reg_ack %b)", ACK_LIMIT,
                      address, reg_ack));
    if ($isunknown(rdata))
      error($sformatf("read data of address %03h is unknown: %h", address, rdata));
    reg_req = 1'b0;
    waited  = 0;
    do begin
      reg_step();
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
    if (reg_ack !== 1'b0)
      error("reg_ack does not fall after reg_req");
  endtask

  task automatic reg_read(input bit [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input bit [11:0] address, input bit [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // ------------------------------------------------------------------------
  // Expected result
  // ------------------------------------------------------------------------
  // The memory model's fault hook names the faulty macro by part of its
  // path; that macro's bit is expected, and no other.
  function automatic bit [11:0] expected_fails(string target);
    bit [11:0] mask;
    mask = '0;
    if (target == "")
      return mask;
    foreach (MACROS[m])
      if (MACROS[m] == target)
        mask[m] = 1'b1;
    return mask;
  endfunction

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    int          polls;
    int          waited;
    bit          busy_seen;
    realtime     started;

    void'($value$plusargs("stuck_at_macro=%s", faulty));
    expected = expected_fails(faulty);
    if (faulty != "" && expected == 0) begin
      $display("BENCH FAIL: +stuck_at_macro=%s names no single macro", faulty);
      $finish;
    end

    // The memory model takes 0 for a missing cell place, so a misspelt
    // plusarg would move the fault unseen.
    void'($value$plusargs("stuck_at_word=%d", stuck_word));
    void'($value$plusargs("stuck_at_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_at_value=%d", stuck_value));
    if (faulty != "" && !(stuck_word inside {[0:255]} && stuck_bit inside {[0:127]} && stuck_value inside {0, 1})) begin
      $display("BENCH FAIL: stuck cell of %s needs word 0 to 255, bit 0 to 127 and value 0 or 1", faulty);
      $finish;
    end
    if (faulty == "")
      $display("NOTE faulty macro: none, expected BIST_FAIL %03h", expected);
    else
      $display("NOTE faulty macro: %s, word %0d bit %0d stuck at %0d, expected BIST_FAIL %03h", faulty,
               stuck_word, stuck_bit, stuck_value, expected);

    // Both resets, longer than three cycles of each clock
    #20.3;
    rst_n = 1'b1;
    #3.1;
    reg_rst_n = 1'b1;

    // The first access is served once the reset clear is over
    reg_read(STATUS, data);
    if (data[3] !== 1'b0 || data[4] !== 1'b0)
      error($sformatf("STATUS %08h after reset shows a BIST result", data));
    if ($isunknown({event_ready, outlier_valid, reg_ack}))
      error($sformatf("control output unknown after reset: ready %b, outlier_valid %b, reg_ack %b", event_ready,
                      outlier_valid, reg_ack));

    // Start, then poll until done
    reg_write_word(CONTROL, 32'h5);
    started   = $realtime;
    busy_seen = 1'b0;
    polls     = 0;
    do begin
      reg_read(STATUS, data);
      if (data[2] === 1'b1)
        busy_seen = 1'b1;
      polls++;
    end while (data[3] !== 1'b1 && polls < POLL_LIMIT);
    $display("FIGURE bist_done_seen_ns %0.0f", $realtime - started);
    $display("FIGURE status_bist_fail %b", data[4]);
    if (data[3] !== 1'b1)
      error($sformatf("STATUS.bist_done not set after %0d polls, STATUS %08h", polls, data));
    if (!busy_seen)
      error("STATUS.bist_busy never seen");
    if (data[4] !== (expected != 0))
      error($sformatf("STATUS.bist_fail is %b, expected %b", data[4], expected != 0));

    reg_read(BIST_FAIL, data);
    $display("FIGURE bist_fail %03h", data[11:0]);
    if (data !== {20'b0, expected})
      error($sformatf("BIST_FAIL reads %08h, expected %08h", data, {20'b0, expected}));

    reg_read(CONTROL, data);
    if (data !== 32'h1)
      error($sformatf("CONTROL reads %08h after BIST, expected 00000001", data));

    // Ready rises once the tables are cleared again
    waited = 0;
    while (event_ready !== 4'hf && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (event_ready !== 4'hf)
      error($sformatf("event ready is %b %0d cycles after BIST", event_ready, READY_LIMIT));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
