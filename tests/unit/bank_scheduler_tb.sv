// ============================================================================
// bank_scheduler_tb.sv : unit testbench of one bank scheduler
// ============================================================================

module bank_scheduler_tb #(
  parameter int WRITE_BUFFER_DEPTH = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD_PS  = 573;
  localparam int BIST_BUSY_CYCLES = 2564;
  localparam int WATCHDOG_CYCLES  = 400000;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         rd_en = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic [127:0] rd_data;
  logic         wr_en = 1'b0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         buffer_empty;
  logic         clear_start = 1'b0;
  logic         clear_busy;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_en;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_clear_fail;
  logic         bist_fail;
  logic [11:0]  bist_result;

  initial begin
    clk = 1'b0;
    forever begin
      #HALF_PERIOD_PS clk = ~clk;
    end
  end

  bank_scheduler #(
    .WRITE_BUFFER_DEPTH (WRITE_BUFFER_DEPTH),
    .BANK_ID            (0)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .buffer_empty    (buffer_empty),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bist_fail)
  );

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
    .bank_fail       ({11'd0, bist_fail}),
    .fail            (bist_result)
  );

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  // Macro contents and an exact copy of the write buffer, oldest first
  logic [127:0] macro_model [256];
  logic [7:0]   shadow_address [$];
  logic [127:0] shadow_data [$];

  // Expected read register for the reads one and two cycles back
  logic [127:0] expected_near = '0;
  logic [127:0] expected_far  = '0;

  int errors          = 0;
  int reads_checked   = 0;
  int reads_forwarded = 0;
  int coalesced       = 0;
  int head_coalesced  = 0;
  int full_refills    = 0;
  int cycles_full     = 0;
  int cycle_count     = 0;

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int find_entry(logic [7:0] address);
    for (int i = 0; i < shadow_address.size(); i++) begin
      if (shadow_address[i] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int occupancy();
    return $countones(dut.entry_valid);
  endfunction

  task automatic fail_check(string message);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle_count, message);
  endtask

  // --------------------------------------------------------------------------
  // One clock cycle of traffic
  // --------------------------------------------------------------------------

  // Called at a falling edge, with inputs taken at the next rising edge
  task automatic cycle(input bit           read,
                       input logic [7:0]   read_address,
                       input bit           write,
                       input logic [7:0]   write_address,
                       input logic [127:0] write_word);
    int           index;
    bit           drain_now;
    bit           head_match;
    logic [127:0] value;

    // Outputs of the previous edge
    if (rd_data !== expected_far) begin
      fail_check($sformatf("rd_data %h, expected %h", rd_data, expected_far));
    end
    if (buffer_empty !== (shadow_address.size() == 0)) begin
      fail_check($sformatf("buffer_empty %b with %0d entries", buffer_empty, shadow_address.size()));
    end
    if (occupancy() != shadow_address.size()) begin
      fail_check($sformatf("%0d entries held, expected %0d", occupancy(), shadow_address.size()));
    end

    // Drive
    rd_en   = read;
    rd_addr = read_address;
    wr_en   = write;
    wr_addr = write_address;
    wr_data = write_word;

    // Expected read result
    // A write in the same cycle is newer than the compare and shows only if
    // it coalesces into an entry that the read already matched.
    value = '0;
    if (read) begin
      index = find_entry(read_address);
      if (index >= 0) begin
        value = (write && write_address == read_address) ? write_word : shadow_data[index];
        reads_forwarded++;
      end else begin
        value = macro_model[read_address];
      end
      reads_checked++;
    end
    expected_far  = expected_near;
    expected_near = value;

    // Buffer update
    drain_now  = !read && shadow_address.size() > 0;
    head_match = write && shadow_address.size() > 0 && shadow_address[0] == write_address;
    if (shadow_address.size() == WRITE_BUFFER_DEPTH) begin
      cycles_full++;
    end
    if (drain_now) begin
      macro_model[shadow_address[0]] = shadow_data[0];
    end
    if (write) begin
      index = find_entry(write_address);
      if (index >= 0) begin
        shadow_data[index] = write_word;
        coalesced++;
      end else begin
        shadow_address.push_back(write_address);
        shadow_data.push_back(write_word);
        if (drain_now && shadow_address.size() == WRITE_BUFFER_DEPTH + 1) begin
          full_refills++;
        end
      end
    end
    if (drain_now && head_match) begin
      head_coalesced++;
    end
    if (drain_now && !head_match) begin
      void'(shadow_address.pop_front());
      void'(shadow_data.pop_front());
    end
    if (shadow_address.size() > WRITE_BUFFER_DEPTH) begin
      $display("testbench issued a write past the buffer depth");
      $fatal(1);
    end

    @(negedge clk);
    cycle_count++;
    rd_en = 1'b0;
    wr_en = 1'b0;
  endtask

  task automatic idle(int count);
    for (int i = 0; i < count; i++) begin
      cycle(1'b0, 8'd0, 1'b0, 8'd0, '0);
    end
  endtask

  // A write is legal if the buffer still fits it after this cycle's drain
  function automatic bit write_fits(bit read, logic [7:0] address);
    int size;
    size = shadow_address.size();
    if (find_entry(address) >= 0) begin
      return 1'b1;
    end
    if (!read && size > 0) begin
      size--;
    end
    return size + 1 <= WRITE_BUFFER_DEPTH;
  endfunction

  task automatic wait_empty();
    while (shadow_address.size() > 0) begin
      idle(1);
    end
    idle(2);
  endtask

  // --------------------------------------------------------------------------
  // Reset, clear and full read-back
  // --------------------------------------------------------------------------

  task automatic apply_reset(int count);
    rst = 1'b1;
    @(negedge clk);
    for (int i = 1; i < count; i++) begin
      if (rd_data !== '0 || buffer_empty !== 1'b1 || occupancy() != 0) begin
        fail_check("state not cleared by reset");
      end
      @(negedge clk);
    end
    rst = 1'b0;
    shadow_address.delete();
    shadow_data.delete();
    expected_near = '0;
    expected_far  = '0;
  endtask

  task automatic run_clear();
    int busy_cycles;
    clear_start = 1'b1;
    idle(1);
    clear_start = 1'b0;
    busy_cycles = 0;
    while (clear_busy) begin
      busy_cycles++;
      idle(1);
    end
    if (busy_cycles != 256) begin
      fail_check($sformatf("clear took %0d cycles", busy_cycles));
    end
    for (int a = 0; a < 256; a++) begin
      macro_model[a] = '0;
    end
  endtask

  task automatic read_back_all();
    for (int a = 0; a < 256; a++) begin
      cycle(1'b1, 8'(a), 1'b0, 8'd0, '0);
    end
    idle(2);
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  // Write one word and read it back d cycles later, with or without reads
  // of another address in between to hold the entry in the buffer
  task automatic forward_distance();
    logic [7:0] target;
    logic [7:0] other;
    for (int pressure = 0; pressure < 2; pressure++) begin
      for (int d = 1; d <= WRITE_BUFFER_DEPTH + 6; d++) begin
        wait_empty();
        target = 8'($urandom());
        other  = target ^ 8'h80;
        cycle(pressure[0], other, 1'b1, target, random_word());
        for (int k = 1; k < d; k++) begin
          cycle(pressure[0], other, 1'b0, 8'd0, '0);
        end
        cycle(1'b1, target, 1'b0, 8'd0, '0);
        idle(3);
      end
    end

    // Read and write of one address in one cycle, held and not held
    for (int held = 0; held < 2; held++) begin
      wait_empty();
      target = 8'($urandom());
      other  = target ^ 8'h01;
      if (held != 0) begin
        cycle(1'b1, other, 1'b1, target, random_word());
      end
      cycle(1'b1, target, 1'b1, target, random_word());
      cycle(1'b1, target, 1'b0, 8'd0, '0);
      idle(3);
    end
  endtask

  // Repeated writes to one address take one entry
  task automatic coalescing();
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] other;
    wait_empty();
    first  = 8'($urandom());
    second = first ^ 8'h10;
    other  = first ^ 8'h20;
    cycle(1'b1, other, 1'b1, first, random_word());
    cycle(1'b1, other, 1'b1, second, random_word());
    cycle(1'b1, other, 1'b1, first, random_word());
    cycle(1'b1, first, 1'b1, first, random_word());
    cycle(1'b1, first, 1'b0, 8'd0, '0);
    if (occupancy() != 2) begin
      fail_check($sformatf("coalescing left %0d entries", occupancy()));
    end
    wait_empty();
    cycle(1'b1, first, 1'b0, 8'd0, '0);
    cycle(1'b1, second, 1'b0, 8'd0, '0);
    idle(3);
  endtask

  // Fill the buffer under reads, hold it full, read every entry, then
  // refill a slot in the drain cycle and drain one slot at a time
  task automatic drain_under_pressure();
    logic [7:0] base;
    wait_empty();
    base = 8'($urandom());
    for (int i = 0; i < WRITE_BUFFER_DEPTH; i++) begin
      cycle(1'b1, base + 8'd100, 1'b1, base + 8'(i), random_word());
    end
    for (int i = 0; i < 20; i++) begin
      cycle(1'b1, base + 8'(i % WRITE_BUFFER_DEPTH), 1'b0, 8'd0, '0);
    end
    if (occupancy() != WRITE_BUFFER_DEPTH) begin
      fail_check("buffer drained during reads");
    end
    cycle(1'b0, 8'd0, 1'b1, base + 8'd50, random_word());
    for (int i = 0; i < 3 * WRITE_BUFFER_DEPTH; i++) begin
      cycle(1'b1, base + 8'(i % WRITE_BUFFER_DEPTH), 1'b0, 8'd0, '0);
      cycle(1'b0, 8'd0, 1'b0, 8'd0, '0);
    end
    cycle(1'b1, base + 8'd50, 1'b0, 8'd0, '0);
    idle(3);
  endtask

  // A write to the head entry in its drain cycle keeps the entry
  task automatic head_coalescing();
    logic [7:0] target;
    wait_empty();
    target = 8'($urandom());
    cycle(1'b1, target, 1'b1, target, random_word());
    cycle(1'b1, target + 8'd1, 1'b1, target + 8'd2, random_word());
    cycle(1'b0, 8'd0, 1'b1, target, random_word());
    cycle(1'b1, target, 1'b0, 8'd0, '0);
    idle(6);
    cycle(1'b1, target, 1'b0, 8'd0, '0);
    cycle(1'b1, target + 8'd2, 1'b0, 8'd0, '0);
    idle(3);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic random_traffic(int count, int read_percent, int write_percent, int span);
    bit         read;
    bit         write;
    logic [7:0] read_address;
    logic [7:0] write_address;
    logic [7:0] base;
    base = 8'($urandom());
    for (int n = 0; n < count; n++) begin
      if (n % 64 == 0) begin
        base = 8'($urandom());
      end
      read          = ($urandom() % 100) < read_percent;
      write         = ($urandom() % 100) < write_percent;
      read_address  = base + 8'($urandom() % span);
      write_address = base + 8'($urandom() % span);
      if (write && !write_fits(read, write_address)) begin
        write = 1'b0;
      end
      cycle(read, read_address, write, write_address, random_word());
    end
  endtask

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------

  task automatic run_bist(bit expect_fail);
    int busy_cycles;
    bit seen_clear;
    wait_empty();
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    busy_cycles = 0;
    seen_clear  = 1'b0;
    while (bist_busy) begin
      busy_cycles++;
      if (busy_cycles < 8 && !bist_fail) begin
        seen_clear = 1'b1;
      end
      bist_start = (busy_cycles == 100);
      idle(1);
    end
    bist_start = 1'b0;
    if (busy_cycles != BIST_BUSY_CYCLES) begin
      fail_check($sformatf("BIST busy for %0d cycles, expected %0d", busy_cycles, BIST_BUSY_CYCLES));
    end
    if (!seen_clear) begin
      fail_check("bank fail bit not cleared at BIST start");
    end
    if (!bist_done) begin
      fail_check("BIST done not set");
    end
    if (bist_result !== {11'd0, expect_fail}) begin
      fail_check($sformatf("BIST fail bits %h, expected %0d", bist_result, expect_fail));
    end
    for (int i = 0; i < 5; i++) begin
      if (bist_fail !== expect_fail) begin
        fail_check($sformatf("bank fail bit %b, expected %0d", bist_fail, expect_fail));
      end
      if (dut.compare_pending || dut.bist_active) begin
        fail_check("bank still comparing after done");
      end
      idle(1);
    end
    $display("BIST: %0d busy cycles, fail bits %h", busy_cycles, bist_result);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string test;
    int    seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    @(negedge clk);
    apply_reset(4);
    run_clear();

    if (test == "all") begin
      read_back_all();
      forward_distance();
      coalescing();
      drain_under_pressure();
      head_coalescing();

      // Reads at full rate, at half rate and sparse
      random_traffic(20000, 50, 50, 8);
      random_traffic(20000, 90, 60, 6);
      random_traffic(20000, 20, 80, 32);
      random_traffic(20000, 70, 30, 256);
      wait_empty();
      read_back_all();

      // Reset in mid-traffic, one cycle long, then clear
      random_traffic(500, 80, 80, 8);
      apply_reset(1);
      idle(2);
      run_clear();
      read_back_all();

      // BIST pass, then clear
      random_traffic(2000, 50, 50, 8);
      run_bist(1'b0);
      run_clear();
      read_back_all();
      random_traffic(2000, 50, 50, 8);
      wait_empty();

      if (reads_forwarded == 0 || coalesced == 0 || head_coalesced == 0 || full_refills == 0 || cycles_full == 0) begin
        fail_check("a directed case was not exercised");
      end
    end else if (test == "bist_fault") begin
      run_bist(1'b1);
      run_bist(1'b1);
    end else if (test == "overflow") begin
      for (int i = 0; i <= WRITE_BUFFER_DEPTH; i++) begin
        rd_en   = 1'b1;
        rd_addr = 8'd200;
        wr_en   = 1'b1;
        wr_addr = 8'(i);
        @(negedge clk);
      end
      rd_en = 1'b0;
      wr_en = 1'b0;
      idle(2);
    end else begin
      fail_check($sformatf("unknown test %s", test));
    end

    $display("depth %0d: %0d cycles, %0d reads checked, %0d forwarded, %0d coalesced, %0d head coalesced, %0d full refills, %0d cycles full",
             WRITE_BUFFER_DEPTH, cycle_count, reads_checked, reads_forwarded, coalesced, head_coalesced, full_refills, cycles_full);
    if (errors != 0) begin
      $display("UNIT FAIL bank_scheduler depth %0d test %s: %0d errors", WRITE_BUFFER_DEPTH, test, errors);
      $fatal(1);
    end
    $display("UNIT PASS bank_scheduler depth %0d test %s", WRITE_BUFFER_DEPTH, test);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("UNIT FAIL watchdog");
    $fatal(1);
  end

endmodule
