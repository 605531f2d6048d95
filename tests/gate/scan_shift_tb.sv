// ==========================================================================
// scan_shift_tb.sv : scan shift through all eight chains
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int   CHAINS           = 8;
  localparam real  SHIFT_PERIOD     = 10.0;
  localparam int   ALTERNATE_CYCLES = 64;
  localparam real  BALANCE          = 0.10;
  localparam int   HISTORY          = 16384;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  // One tester clock drives both clock ports in shift.
  logic         shift_clock = 1'b0;
  logic         scan_en     = 1'b1;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;
  wire  [3:0]   event_ready;
  wire          outlier_valid;
  wire  [63:0]  outlier_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  exchange_analytics dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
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
    .outlier_ready (1'b0),
    .reg_clk       (shift_clock),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------
  int         errors     = 0;
  int         scan_flops = 0;
  int         flush      = 0;
  int         inject     = 0;
  int         cycles     = 0;
  int         length   [CHAINS];
  bit         parity   [CHAINS];
  bit [31:0]  lfsr     [CHAINS];

  // Bit driven before shift edge j, and scan_out sampled just before it
  bit         stimulus [CHAINS][HISTORY];
  logic       response [CHAINS][HISTORY];

  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  // Zeros to flush, the walking one, alternating bits, then a different
  // pseudo-random sequence for each chain, so that crossed chains differ.
  function automatic bit next_bit(int chain, int j);
    if (j < inject)
      return 1'b0;
    if (j == inject)
      return 1'b1;
    if (j <= inject + ALTERNATE_CYCLES)
      return 1'((j - inject) % 2 == 0);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // The bench drives and samples at the falling edge, half a period away
  // from the shift edge.
  task automatic shift(int count);
    repeat (count) begin
      @(negedge shift_clock);
      for (int k = 0; k < CHAINS; k++) begin
        response[k][cycles] = scan_out[k];
        stimulus[k][cycles] = next_bit(k, cycles);
        scan_in[k]          = stimulus[k][cycles];
      end
      cycles++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Chain measurement
  // ------------------------------------------------------------------------
  // After the flush a chain shows its parity, steady and known. The walking
  // one then gives the length: the first sample that differs.
  task automatic measure_chains();
    int unsteady;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      if ($isunknown(response[k][inject])) begin
        error($sformatf("chain %0d: scan_out unknown after %0d zeros, so it is broken or too long", k, flush));
        continue;
      end
      parity[k] = response[k][inject];
      unsteady  = 0;
      for (int j = inject - 8; j < inject; j++)
        if (response[k][j] !== parity[k])
          unsteady++;
      if (unsteady > 0)
        error($sformatf("chain %0d: scan_out still changes at the end of the flush", k));
      for (int j = inject + 1; j < cycles; j++)
        if (response[k][j] !== parity[k]) begin
          length[k] = j - inject;
          break;
        end
      if (length[k] == 0)
        error($sformatf("chain %0d: the walking one never reached scan_out", k));
    end
  endtask

  // Every sample from one chain length on is the bit shifted in exactly
  // that many edges earlier, inverted when the parity is odd.
  task automatic check_chains();
    int mismatches;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0)
        continue;
      mismatches = 0;
      for (int j = length[k]; j < cycles; j++)
        if (response[k][j] !== (stimulus[k][j - length[k]] ^ parity[k])) begin
          mismatches++;
          if (mismatches <= 4)
            error($sformatf("chain %0d: sample %0d is %b, expected %b", k, j, response[k][j],
                            stimulus[k][j - length[k]] ^ parity[k]));
        end
      $display("chain %0d: length %0d, %s, %0d samples checked, %0d mismatches", k, length[k],
               parity[k] ? "inverting" : "non-inverting", cycles - length[k], mismatches);
      if (parity[k] != 1'(length[k] % 2))
        $display("NOTE chain %0d: parity differs from its flop count, so an inverter is in the path", k);
    end
  endtask

  task automatic check_balance();
    int  total;
    real mean;
    total = 0;
    foreach (length[k])
      total += length[k];
    mean = real'(total) / CHAINS;
    if (total != scan_flops)
      error($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));
    $display("FIGURE scan_flops %0d", total);
    $display("FIGURE chain_mean %0.1f", mean);

    // A broken chain has already failed, and would only shift the mean
    foreach (length[k])
      if (length[k] == 0)
        return;
    foreach (length[k])
      if (length[k] > mean * (1.0 + BALANCE) || length[k] < mean * (1.0 - BALANCE))
        error($sformatf("chain %0d: length %0d is more than %0.0f%% from the mean %0.1f", k, length[k],
                        100.0 * BALANCE, mean));
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("BENCH FAIL: +scan_flops=N, the netlist's scan flop count, is missing");
      $finish;
    end

    // No chain may be longer than the balance allows, so the flush and the
    // search for the walking one stop there.
    flush  = int'($ceil(real'(scan_flops) / CHAINS * (1.0 + BALANCE))) + 8;
    inject = flush;
    if (3 * flush + ALTERNATE_CYCLES > HISTORY) begin
      $display("BENCH FAIL: %0d scan flops need a longer history", scan_flops);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      lfsr[k] = 32'h1357_9bdf ^ (32'h0101_0101 << k);

    shift(2 * flush + 1 + ALTERNATE_CYCLES);
    measure_chains();
    shift(flush);
    check_chains();
    check_balance();
    $display("FIGURE shift_cycles %0d", cycles);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
