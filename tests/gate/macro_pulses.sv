// ==========================================================================
// macro_pulses.sv : macro clock pulses in the workload window
// ==========================================================================

`timescale 1ns / 1ps

package macro_pulses_pkg;

  localparam int    BANKS = 12;
  localparam string NAMES [BANKS] = '{"xch_bank0", "xch_bank1", "xch_bank2", "xch_bank3",
                                      "itl_bank0", "itl_bank1", "itl_bank2", "itl_bank3",
                                      "flow_bank0", "flow_bank1", "flow_bank2", "flow_bank3"};

  // Probes found and counts of the current core cycle
  int probes         [BANKS] = '{default: 0};
  int stray_probes           = 0;
  int cycle_pulses   [BANKS] = '{default: 0};
  int cycle_enables  [BANKS] = '{default: 0};
  int cycle_unknowns [BANKS] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // A macro belongs to the bank whose wrapper name its path holds. The
  // name is matched with its prefix and a following dot, which holds for
  // a flat netlist's escaped names as for a hierarchical one.
  function automatic int bank_of(string path);
    int bank;
    bank = -1;
    foreach (NAMES[b]) begin
      if (contains(path, {"u_", NAMES[b], "."})) begin
        if (bank >= 0)
          return -1;
        bank = b;
      end
    end
    return bank;
  endfunction

endpackage

// --------------------------------------------------------------------------
// Probe in every macro
// --------------------------------------------------------------------------
module macro_pulse_probe (
  input logic clk,
  input logic ce_in
);

  import macro_pulses_pkg::*;

  int bank = -1;

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank < 0)
      stray_probes++;
    else
      probes[bank]++;
  end

  // Rising edges at the macro's clock pin
  always @(posedge clk) begin
    if (bank >= 0) begin
      cycle_pulses[bank]++;
      if (clk !== 1'b1)
        cycle_unknowns[bank]++;
    end
  end

  // ce_in at the core clock edge, the value the macro takes. Flop outputs
  // change 10 ps after the edge in the cell models, so the pin still holds
  // the settled value of the cycle before.
  always @(posedge exchange_analytics_tb.clk) begin
    if (bank >= 0) begin
      if (ce_in === 1'b1)
        cycle_enables[bank]++;
      else if (ce_in !== 1'b0)
        cycle_unknowns[bank]++;
    end
  end

endmodule

bind fakeram_256x128 macro_pulse_probe u_pulse_probe (.clk(clk), .ce_in(ce_in));

// --------------------------------------------------------------------------
// Window and report
// --------------------------------------------------------------------------
// The window is the set of core edges at which the testbench counts
// virus_cycles, the same edges at which it books bank accesses. Each
// edge's counts are taken at the falling edge after it, once the bench
// has counted or not.
module macro_pulses;

  import macro_pulses_pkg::*;

  int       window_cycles = 0;
  int       bench_cycles  = 0;
  bit       window_open   = 1'b0;
  bit       reported      = 1'b0;
  realtime  edge_time     = 0;
  realtime  first_edge    = 0;
  realtime  last_edge     = 0;
  int       pulses   [BANKS] = '{default: 0};
  int       enables  [BANKS] = '{default: 0};
  int       unknowns [BANKS] = '{default: 0};
  int       errors        = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR macro_pulses %0.1f ns: %s", $realtime, message);
  endfunction

  always @(posedge exchange_analytics_tb.clk)
    edge_time = $realtime;

  always @(negedge exchange_analytics_tb.clk) begin
    if (exchange_analytics_tb.virus_cycles != bench_cycles) begin
      if (exchange_analytics_tb.virus_cycles != bench_cycles + 1)
        error($sformatf("virus_cycles stepped from %0d to %0d in one cycle", bench_cycles,
                        exchange_analytics_tb.virus_cycles));
      if (!window_open)
        first_edge = edge_time;
      last_edge     = edge_time;
      bench_cycles  = exchange_analytics_tb.virus_cycles;
      window_open   = 1'b1;
      window_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        pulses[b]   += cycle_pulses[b];
        enables[b]  += cycle_enables[b];
        unknowns[b] += cycle_unknowns[b];
      end
    end else if (window_open && !reported) begin
      report();
    end

    cycle_pulses   = '{default: 0};
    cycle_enables  = '{default: 0};
    cycle_unknowns = '{default: 0};
  end

  task automatic report();
    longint total;
    int     bookings;

    reported = 1'b1;
    total    = 0;

    // Counts
    foreach (NAMES[b]) begin
      $display("FIGURE macro_pulses_%s %0d", NAMES[b], pulses[b]);
      total += pulses[b];
    end
    $display("FIGURE macro_window_cycles %0d", window_cycles);
    $display("FIGURE macro_clock_duty_permille %0d", total * 1000 / (BANKS * window_cycles));

    // Table
    $display("NOTE macro clock pulses in the workload window, core edges %0.3f ns to %0.3f ns, %0d cycles",
             first_edge, last_edge, window_cycles);
    $display("  %s  %9s  %9s  %12s  %15s", padded("bank", 10), "bookings", "pulses", "ce_in cycles",
             "per 1000 cycles");
    foreach (NAMES[b]) begin
      bookings = exchange_analytics_tb.bank_accesses[b];
      $display("  %s  %9d  %9d  %12d  %15d", padded(NAMES[b], 10), bookings, pulses[b], enables[b],
               pulses[b] * 1000 / window_cycles);
    end
    $display("  %s  %9s  %9d  %12s  %15.1f", padded("all", 10), "", total, "",
             real'(total) * 1000.0 / (BANKS * window_cycles));
    $display("NOTE macro clock duty %0.1f%% of %0d x %0d cycles, %0.2f macros clocked per cycle",
             real'(total) * 100.0 / (BANKS * window_cycles), BANKS, window_cycles, real'(total) / window_cycles);

    // Checks
    if (window_cycles != exchange_analytics_tb.virus_cycles)
      error($sformatf("window of %0d cycles, the bench counts %0d", window_cycles,
                      exchange_analytics_tb.virus_cycles));
    if (stray_probes != 0)
      error($sformatf("%0d macros belong to no single bank", stray_probes));
    foreach (NAMES[b]) begin
      if (probes[b] != 1)
        error($sformatf("%s: %0d macros found, expected 1", NAMES[b], probes[b]));
      if (unknowns[b] != 0)
        error($sformatf("%s: clock or ce_in unknown at %0d edges", NAMES[b], unknowns[b]));
      if (pulses[b] != enables[b])
        error($sformatf("%s: %0d macro clock pulses, ce_in high in %0d cycles", NAMES[b], pulses[b], enables[b]));
      if (pulses[b] > window_cycles)
        error($sformatf("%s: %0d macro clock pulses in a window of %0d cycles", NAMES[b], pulses[b],
                        window_cycles));
    end
  endtask

  final begin
    if (!reported)
      error("the testbench's workload window never closed");
    if (errors == 0) begin
      $display("PULSES PASS");
    end else begin
      $error("macro clock pulse check failed");
      $display("PULSES FAIL: %0d errors", errors);
    end
  end

endmodule
