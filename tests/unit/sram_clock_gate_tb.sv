// ============================================================================
// sram_clock_gate_tb.sv : unit testbench of the macro clock gate
// ============================================================================

module sram_clock_gate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HIGH_PS         = 572;
  localparam int LOW_PS          = 573;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ERROR_LIMIT     = 40;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         scan_en      = 1'b0;
  logic         chip_enable  = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address      = '0;
  logic [127:0] write_data   = '0;
  logic [127:0] read_data;
  logic         macro_clk;

  sram_256x128 dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  assign macro_clk = dut.u_macro.clk;

  // Edge times are noted just before each edge, so the pin checks see them
  longint rise_ps = -1;
  longint fall_ps = -1;

  initial begin
    forever begin
      #LOW_PS;
      rise_ps = $time;
      clk = 1'b1;
      #HIGH_PS;
      fall_ps = $time;
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int errors      = 0;
  int cycle_count = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0t ps, cycle %0d: %s", $time, cycle_count, message);
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Macro clock pin
  // --------------------------------------------------------------------------

  longint macro_rise_ps = -1;
  int     macro_rises   = 0;

  // Every pulse starts and ends with the clock's own edges
  always @(posedge macro_clk) begin
    macro_rises++;
    macro_rise_ps = $time;
    if ($time != rise_ps) begin
      error($sformatf("macro clock rises at %0t ps, apart from the clock edge at %0d ps", $time, rise_ps));
    end
  end

  always @(negedge macro_clk) begin
    if ($time != fall_ps) begin
      error($sformatf("macro clock falls at %0t ps, apart from the clock edge at %0d ps", $time, fall_ps));
    end else if ($time - macro_rise_ps != HIGH_PS) begin
      error($sformatf("macro clock high for %0d ps of a %0d ps phase", $time - macro_rise_ps, HIGH_PS));
    end
  end

  // --------------------------------------------------------------------------
  // Cycle checks
  // --------------------------------------------------------------------------

  // Inputs as the rising edge took them
  logic         edge_enable  = 1'b0;
  logic         edge_test    = 1'b0;
  logic         edge_write   = 1'b0;
  logic [7:0]   edge_address = '0;
  logic [127:0] edge_data    = '0;

  always @(posedge clk) begin
    cycle_count  <= cycle_count + 1;
    edge_enable  <= chip_enable;
    edge_test    <= scan_en;
    edge_write   <= write_enable;
    edge_address <= address;
    edge_data    <= write_data;
  end

  logic [127:0] memory_model [256];
  bit           written [256];
  int           rises_counted   = 0;
  int           enabled_cycles  = 0;
  int           closed_cycles   = 0;
  int           scan_cycles     = 0;
  int           scan_idle       = 0;
  int           single_pulses   = 0;
  int           single_gaps     = 0;
  int           reads_checked   = 0;
  int           writes_done     = 0;
  logic [1:0]   enable_history  = '0;

  // One picosecond after the falling edge, clear of every input change
  always @(negedge clk) begin
    int pulses;
    bit open;
    #1;

    // Pulse count of the cycle
    pulses        = macro_rises - rises_counted;
    rises_counted = macro_rises;
    open          = edge_enable | edge_test;
    if (macro_clk !== 1'b0) begin
      error($sformatf("macro clock %b while the clock is low", macro_clk));
    end
    if (pulses > 1) begin
      error($sformatf("%0d macro clock pulses in one cycle", pulses));
    end else if (pulses == 1 && !open) begin
      error("macro clock pulses with chip_enable and scan_en low");
    end else if (pulses == 0 && open) begin
      error($sformatf("no macro clock pulse with chip_enable %b and scan_en %b", edge_enable, edge_test));
    end

    // Read data and the reference contents
    if (edge_enable && !edge_write && written[edge_address]) begin
      reads_checked++;
      if (read_data !== memory_model[edge_address]) begin
        error($sformatf("word %0d reads %h, expected %h", edge_address, read_data, memory_model[edge_address]));
      end
    end
    if (edge_enable && edge_write) begin
      memory_model[edge_address] = edge_data;
      written[edge_address]      = 1'b1;
      writes_done++;
    end

    // Pattern coverage
    enabled_cycles += int'(edge_enable);
    closed_cycles  += int'(!open);
    scan_cycles    += int'(edge_test);
    scan_idle      += int'(edge_test && !edge_enable);
    single_pulses  += int'({enable_history, edge_enable} == 3'b010);
    single_gaps    += int'({enable_history, edge_enable} == 3'b101);
    enable_history  = {enable_history[0], edge_enable};
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Offsets from the rising edge at which the inputs change, from just
  // after the edge, as a register drives them, to late in the low phase
  localparam int DRIVE_POINTS = 4;
  localparam int DRIVE_OFFSET_PS [DRIVE_POINTS] = '{1, HIGH_PS / 2, HIGH_PS + 2, HIGH_PS + LOW_PS - 40};

  int enable_rises [DRIVE_POINTS] = '{default: 0};
  int enable_falls [DRIVE_POINTS] = '{default: 0};
  bit scan_mode = 1'b0;

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // One rising edge, with the inputs that the next edge takes
  task automatic cycle(input bit enable, input bit write, input logic [7:0] word_address);
    int point;
    point = $urandom_range(DRIVE_POINTS - 1);
    @(posedge clk);
    #(DRIVE_OFFSET_PS[point]);
    enable_rises[point] += int'(enable && !chip_enable);
    enable_falls[point] += int'(!enable && chip_enable);
    scan_en      = scan_mode;
    chip_enable  = enable;
    write_enable = write;
    address      = word_address;
    write_data   = random_word();
  endtask

  // Access with random direction and address, or an idle cycle whose
  // other inputs still move
  task automatic random_cycle(bit enable);
    cycle(enable, $urandom_range(1), 8'($urandom()));
  endtask

  task automatic random_duty(int count, int percent);
    for (int n = 0; n < count; n++) begin
      random_cycle($urandom_range(99) < percent);
    end
  endtask

  task automatic runs(int count, int longest);
    for (int n = 0; n < count; n++) begin
      repeat ($urandom_range(1, longest)) random_cycle(1'b1);
      repeat ($urandom_range(1, longest)) random_cycle(1'b0);
    end
  endtask

  task automatic single_pulse_train(int count);
    for (int n = 0; n < count; n++) begin
      random_cycle(1'b1);
      repeat ($urandom_range(1, 3)) random_cycle(1'b0);
    end
    for (int n = 0; n < 2 * count; n++) begin
      random_cycle(n % 2 == 0);
    end
  endtask

  task automatic single_gap_train(int count);
    for (int n = 0; n < count; n++) begin
      repeat ($urandom_range(1, 6)) random_cycle(1'b1);
      random_cycle(1'b0);
    end
  endtask

  task automatic write_all();
    for (int a = 0; a < 256; a++) begin
      cycle(1'b1, 1'b1, 8'(a));
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < 256; a++) begin
      cycle(1'b1, 1'b0, 8'(a));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    int          pulses_expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Back-to-back writes and reads of every word
    write_all();
    read_all();

    // Duty, runs and single-cycle patterns
    random_duty(600, 10);
    random_duty(600, 50);
    random_duty(600, 90);
    runs(80, 12);
    single_pulse_train(150);
    single_gap_train(100);

    // The test enable opens the gate in every cycle
    scan_mode = 1'b1;
    random_duty(200, 30);
    runs(20, 8);
    scan_mode = 1'b0;

    random_duty(300, 40);
    read_all();
    repeat (3) random_cycle(1'b0);
    @(negedge clk);
    #2;

    $display("NOTE seed %0d, %0d cycles, %0d with chip_enable high, %0d under scan_en, %0d closed",
             seed, cycle_count, enabled_cycles, scan_cycles, closed_cycles);
    $display("NOTE %0d macro clock pulses, %0d writes, %0d reads checked, %0d single-cycle pulses, %0d single-cycle gaps",
             macro_rises, writes_done, reads_checked, single_pulses, single_gaps);
    for (int point = 0; point < DRIVE_POINTS; point++) begin
      $display("NOTE inputs changed %0d ps after the edge: chip_enable rose %0d times, fell %0d times",
               DRIVE_OFFSET_PS[point], enable_rises[point], enable_falls[point]);
    end

    // Totals and pattern coverage
    pulses_expected = cycle_count - closed_cycles;
    if (macro_rises != pulses_expected) begin
      error($sformatf("%0d macro clock pulses in all, expected %0d", macro_rises, pulses_expected));
    end
    if (single_pulses == 0 || single_gaps == 0 || scan_idle == 0 || closed_cycles == 0 || reads_checked < 512) begin
      error("a pattern was not exercised");
    end
    for (int point = 0; point < DRIVE_POINTS; point++) begin
      if (enable_rises[point] == 0 || enable_falls[point] == 0) begin
        error($sformatf("chip_enable never changed both ways %0d ps after the edge", DRIVE_OFFSET_PS[point]));
      end
    end
    finish_bench();
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    error("watchdog expired");
    finish_bench();
  end

endmodule
