// ==========================================================================
// power_window.sv : dump of one clear or BIST window
// ==========================================================================

`timescale 1ns / 1ps

// Runs as a second top beside the testbench, on a netlist only, and ends
// the run when its window ends.
module power_window;

  localparam int  MACROS        = 12;
  localparam int  WORDS         = 256;
  localparam int  BIST_CYCLES   = 2000;
  localparam int  START_LIMIT   = 200000;
  localparam real PERIOD_SLACK  = 0.001;

  // ------------------------------------------------------------------------
  // Observed nets
  // ------------------------------------------------------------------------
  // The macro models' own pins, in BIST_FAIL order
  wire              clk   = exchange_analytics_tb.dut.clk;
  wire              rst_n = exchange_analytics_tb.dut.rst_n;
  wire [MACROS-1:0] chip_enable = {
    exchange_analytics_tb.dut.\u_flow_bank3.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_flow_bank2.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_flow_bank1.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_flow_bank0.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_itl_bank3.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_itl_bank2.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_itl_bank1.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_itl_bank0.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_xch_bank3.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_xch_bank2.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_xch_bank1.u_sram.u_macro .ce_in,
    exchange_analytics_tb.dut.\u_xch_bank0.u_sram.u_macro .ce_in
  };
  wire [MACROS-1:0] write_enable = {
    exchange_analytics_tb.dut.\u_flow_bank3.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_flow_bank2.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_flow_bank1.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_flow_bank0.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_itl_bank3.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_itl_bank2.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_itl_bank1.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_itl_bank0.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_xch_bank3.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_xch_bank2.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_xch_bank1.u_sram.u_macro .we_in,
    exchange_analytics_tb.dut.\u_xch_bank0.u_sram.u_macro .we_in
  };

  // BIST start, as written at the register port
  wire              reg_clk   = exchange_analytics_tb.dut.reg_clk;
  wire              reg_req   = exchange_analytics_tb.dut.reg_req;
  wire              reg_write = exchange_analytics_tb.dut.reg_write;
  wire [11:0]       reg_addr  = exchange_analytics_tb.dut.reg_addr;
  wire [31:0]       reg_wdata = exchange_analytics_tb.dut.reg_wdata;

  // ------------------------------------------------------------------------
  // Cycle record
  // ------------------------------------------------------------------------
  // Each cycle is judged at the falling edge, half a period before the
  // rising edge on which the macros take their pins. A window therefore
  // runs from one falling edge to another and holds exactly its access
  // edges.
  int      errors      = 0;
  int      cycle       = 0;
  int      run         = 0;
  int      run_writes  = 0;
  bit      all_enabled;
  bit      all_write;
  bit      all_read;
  bit      bist_armed  = 1'b0;
  realtime last_rise   = 0.0;
  realtime period      = 0.0;
  real     expected    = 1.145;  // 873 MHz grade, unless +expected_period_ns is given

  function automatic void error(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (last_rise > 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(posedge reg_clk)
    if (reg_req === 1'b1 && reg_write === 1'b1 && reg_addr === 12'h000 && reg_wdata[2] === 1'b1 && !bist_armed) begin
      bist_armed = 1'b1;
      $display("NOTE BIST start written at %0.3f ns", $realtime);
    end

  // Runs of cycles in which all twelve macros are enabled, and the writes
  // among them
  always @(negedge clk) begin
    cycle++;
    all_enabled = chip_enable === {MACROS{1'b1}};
    all_write   = write_enable === {MACROS{1'b1}};
    all_read    = write_enable === {MACROS{1'b0}};
    if (all_enabled) begin
      run++;
      if (all_write)
        run_writes++;
    end else begin
      run        = 0;
      run_writes = 0;
    end
  end

  // ------------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------------
  string   window;
  string   vcd_file;
  realtime start_ns;
  realtime end_ns;
  int      cycles;
  int      start_cycle;
  int      enabled_cycles;
  int      write_cycles;
  int      read_cycles;

  task automatic wait_cycle();
    @(negedge clk);
    #0;
  endtask

  // Waits for the first cycle that satisfies the window's start
  // condition, and gives up after START_LIMIT cycles.
  task automatic wait_start(input string what);
    int waited;
    waited = 0;
    do begin
      wait_cycle();
      waited++;
      if (window == "clear" && all_enabled && run == 1)
        return;
      if (window == "bist" && bist_armed && all_enabled && all_read && run == WORDS + 1 && run_writes == WORDS)
        return;
    end while (waited < START_LIMIT);
    error($sformatf("no %s within %0d cycles", what, START_LIMIT));
    finish_window();
  endtask

  task automatic finish_window();
    $dumpflush;
    if (errors == 0)
      $display("WINDOW PASS");
    else
      $display("WINDOW FAIL: %0d errors", errors);
    $finish;
  endtask

  // The timer takes activity from cell pins, not from nets, so the dump
  // goes one level into the cells.
  task automatic start_dump();
    start_ns    = $realtime;
    start_cycle = cycle;
    $dumpvars(2, exchange_analytics_tb.dut);
  endtask

  task automatic count_cycle();
    enabled_cycles += int'(all_enabled);
    write_cycles   += int'(all_enabled && all_write);
    read_cycles    += int'(all_enabled && all_read);
  endtask

  initial begin
    if (!$value$plusargs("window=%s", window) || !(window inside {"clear", "bist"})) begin
      error("+window=clear or +window=bist is needed");
      finish_window();
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      error("+vcd=FILE is needed");
      finish_window();
    end
    $dumpfile(vcd_file);
    void'($value$plusargs("expected_period_ns=%f", expected));
    enabled_cycles = 0;
    write_cycles   = 0;
    read_cycles    = 0;

    // Core reset, then the window
    @(posedge rst_n);
    $display("NOTE core reset released at %0.3f ns", $realtime);

    if (window == "clear") begin
      // The clear writes all words of all twelve macros, one a cycle.
      wait_start("table clear after the core reset");
      start_dump();
      count_cycle();
      while (all_enabled && cycle - start_cycle < WORDS + 1) begin
        wait_cycle();
        count_cycle();
      end
      cycles = cycle - start_cycle;
      if (cycles != WORDS || all_enabled)
        error($sformatf("the clear enabled all twelve macros for %0d cycles, expected exactly %0d", cycles, WORDS));
      if (write_cycles != WORDS)
        error($sformatf("%0d of the clear's cycles wrote all twelve macros, expected %0d", write_cycles, WORDS));
    end else begin
      // March C- opens with 256 cycles of writes in every macro, then
      // reads and writes by turns. The window starts at the first read.
      wait_start("BIST read after 256 BIST writes");
      start_dump();
      count_cycle();
      repeat (BIST_CYCLES) begin
        wait_cycle();
        if (!all_enabled)
          error("a macro was disabled inside the BIST window");
        if (cycle - start_cycle < BIST_CYCLES)
          count_cycle();
      end
      cycles = cycle - start_cycle;
      if (read_cycles != BIST_CYCLES / 2 || write_cycles != BIST_CYCLES / 2)
        error($sformatf("the BIST window read all macros in %0d cycles and wrote them in %0d, expected %0d each",
                        read_cycles, write_cycles, BIST_CYCLES / 2));
    end

    end_ns = $realtime;
    if (period < expected - PERIOD_SLACK || period > expected + PERIOD_SLACK)
      error($sformatf("core clock period %0.4f ns, expected %0.3f ns", period, expected));
    $display("FIGURE window_%s_start_ns %0.3f", window, start_ns);
    $display("FIGURE window_%s_end_ns %0.3f", window, end_ns);
    $display("FIGURE window_%s_cycles %0d", window, cycles);
    $display("FIGURE window_%s_period_ns %0.4f", window, period);
    $display("FIGURE window_%s_enabled_cycles %0d", window, enabled_cycles);
    $display("FIGURE window_%s_write_cycles %0d", window, write_cycles);
    $display("FIGURE window_%s_read_cycles %0d", window, read_cycles);
    finish_window();
  end

endmodule
