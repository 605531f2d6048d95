// ==========================================================================
// exchange_analytics_tb.sv : self-checking top-level testbench
// ==========================================================================

`timescale 1ns / 1ps

module exchange_analytics_tb;

  import ea_model::*;
  import ea_traffic::*;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam bit [11:0] CONTROL           = 12'h000;
  localparam bit [11:0] STATUS            = 12'h001;
  localparam bit [11:0] BIST_FAIL         = 12'h002;
  localparam bit [11:0] OUTLIER_THRESHOLD = 12'h003;
  localparam bit [11:0] SWEEP_TIMEOUT     = 12'h004;
  localparam bit [11:0] INDIRECT_CONTROL  = 12'h008;
  localparam bit [11:0] INDIRECT_DATA0    = 12'h009;
  localparam bit [11:0] EVENTS_PORT0      = 12'h010;
  localparam bit [11:0] MALFORMED         = 12'h014;
  localparam bit [11:0] ORPHANS           = 12'h015;
  localparam bit [11:0] UNTRACKED_OPENED  = 12'h016;
  localparam bit [11:0] UNTRACKED_CLOSED  = 12'h017;
  localparam bit [11:0] REPLACED          = 12'h018;
  localparam bit [11:0] TIMEOUTS          = 12'h019;
  localparam bit [11:0] ABORTS            = 12'h01A;
  localparam bit [11:0] OUTLIER_DROPS     = 12'h01B;
  localparam bit [11:0] SLOTS_USED        = 12'h01C;

  localparam int        CLEAR_CYCLES      = 256;
  localparam int        LONE_LATENCY      = 9;
  localparam int        LATENCY_LIMIT     = 13;
  localparam int        QUEUE_RECORDS     = 8;
  localparam int        BUFFER_CHAIN      = 13;
  localparam int        BURST_RESPONSES   = 12;
  localparam int        BURST_MIN         = 8;
  localparam int        BURST_MAX         = 16;
  localparam int        BURST_WINDOW      = 6000;
  localparam int        ONE_BANK_PERMILLE = 500;
  localparam int        REG_WAIT_LIMIT    = 8000;
  localparam real       BIST_JITTER_NS    = 20.0;
  localparam real       NS_PER_CYCLE      = 1172.0 / 1024.0;
  localparam real       SWEEP_PASS_NS     = 1024.0 * NS_PER_CYCLE;
  localparam real       SWEEP_MARGIN_NS   = 40.0;
  localparam real       SWEEP_CHECK_NS    = 8.0;
  localparam int        SWEEP_SPACING     = 16;

  // Power virus margins
  localparam int        VIRUS_STEPS       = 2000;
  localparam int        VIRUS_DUTY        = 1000;
  localparam int        VIRUS_SPREAD      = 20;
  localparam int        VIRUS_TOGGLE      = 500;
  localparam int        VIRUS_MEAN_SLACK  = 50;
  localparam int        VIRUS_BIT_SLACK   = 250;

  // Burst floor at the built depth of 6
  localparam int        BUILT_DEPTH       = 6;
  localparam int        BURST_FREE        = BUILT_DEPTH + 4;
  localparam int        BURST_MARGIN      = 5;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic [3:0]   event_valid = '0;
  logic [127:0] event_data [4] = '{default: '0};
  wire  [3:0]   event_ready;

  wire          outlier_valid;
  wire  [63:0]  outlier_data;
  logic         outlier_ready = 1'b1;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  wire  [7:0]   scan_out;

  exchange_analytics dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .event0_valid  (event_valid[0]),
    .event0_data   (event_data[0]),
    .event0_ready  (event_ready[0]),
    .event1_valid  (event_valid[1]),
    .event1_data   (event_data[1]),
    .event1_ready  (event_ready[1]),
    .event2_valid  (event_valid[2]),
    .event2_data   (event_data[2]),
    .event2_ready  (event_ready[2]),
    .event3_valid  (event_valid[3]),
    .event3_data   (event_data[3]),
    .event3_ready  (event_ready[3]),
    .outlier_valid (outlier_valid),
    .outlier_data  (outlier_data),
    .outlier_ready (outlier_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------
  typedef struct {
    bit [127:0] word;
    int         gap;
  } item_t;

  typedef struct {
    bit [63:0]  record;
    int         accept_edge;
    int         port;
    bit         lone;
  } expected_t;

  ea_reference model = new();

  string        test_name = "workload";
  int           seed      = 1;
  real          period_ns = 1.145;
  int           errors    = 0;

  item_t        port_queue [4][$];
  bit [3:0]     presenting = '0;
  bit           traffic_busy = 1'b0;
  int           idle_count [4] = '{default: 0};
  int           idle_percent = 0;
  int           accept_log [4][$];
  int           accepted_total = 0;

  expected_t    expected [$];
  int           skipped_outliers = 0;
  int           received_outliers = 0;
  bit           outlier_showing = 1'b0;
  int           outlier_shown_edge = 0;
  bit [63:0]    outlier_shown = '0;
  int           outlier_ready_percent = 100;
  bit           lone_next = 1'b0;
  bit           measure_latency = 1'b0;
  int           latency_max = 0;
  int           latency_count = 0;

  int           edge_count = 0;
  int           edges_in_reset = 0;
  int           edges_since_release = 0;
  bit           ready_risen = 1'b0;
  int           ready_delay = 0;
  realtime      ready_rise_time = 0;
  bit           transfer_forbidden = 1'b0;
  bit           outlier_valid_before_reset = 1'b0;
  bit           bist_watch = 1'b0;
  int           bist_end_edge = 0;
  realtime      bist_end_time = 0;

  bit [31:0]    stamp_clock = 32'd1000;

  bit           order_log_on = 1'b0;
  int           order_log_port [$];
  bit [127:0]   order_log_word [$];
  int           reused_outcomes [4] = '{default: 0};
  bit [63:0]    watched_record = '0;
  int           watched_latency = -1;

  bit           burst_source_on = 1'b0;
  int           burst_bank = 0;
  int           burst_left = 0;
  int           burst_count = 0;
  flow_t        burst_flows [4][$];
  exchange_t    burst_group [4][4][4];
  int           burst_step [4][4];
  int           burst_index [4][4];
  bit [31:0]    burst_stamp [4];
  bit           burst_window = 1'b0;
  int           burst_events = 0;
  int           burst_cycles = 0;

  bit           virus_window = 1'b0;
  int           virus_cycles = 0;
  int           valid_cycles [4] = '{default: 0};
  bit [127:0]   last_presented [4];
  bit [127:0]   last_accepted [4];
  bit [3:0]     accepted_once = '0;
  int           cycle_toggles [128] = '{default: 0};
  int           word_toggles [128] = '{default: 0};
  int           word_pairs = 0;
  int           bank_accesses [12] = '{default: 0};

  // ------------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------------
  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR [%s] %0t ps, core edge %0d: %s", test_name, $time, edge_count, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test=%s)", errors, test_name);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts 1.37 ns late so that its edges walk across
  // the core clock's.
  initial begin
    #1.37;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Event ports, outlier port and core reset rules
  // ------------------------------------------------------------------------
  // Reads and writes that an event books in each bank, from the state of
  // the reference before the event
  function automatic void count_bank_accesses(bit [127:0] word);
    bit [63:0] key;
    int        index;
    if (word[47:45] > TYPE_ABORT)
      return;
    key   = exchange_key(word);
    index = index_of(key);
    bank_accesses[index % 4] += 2;
    if (word[47:45] <= TYPE_WRITE)
      bank_accesses[4 + index_of(itl_key(word)) % 4] += 2;
    if (word[47:45] == TYPE_RESPONSE && model.entry_matches(index, key)
        && model.exchange_state[index][1:0] != CODE_UNTRACKED)
      bank_accesses[8 + model.exchange_slot[index] % 4] += 2;
  endfunction

  function automatic void on_accept(int port, bit [127:0] word);
    bit [63:0]  record;
    bit [127:0] changed;
    expected_t  entry;

    if (virus_window) begin
      count_bank_accesses(word);
      if (accepted_once[port]) begin
        changed = word ^ last_accepted[port];
        for (int b = 0; b < 128; b++)
          word_toggles[b] += changed[b];
        word_pairs++;
      end
    end
    last_accepted[port] = word;
    accepted_once[port] = 1'b1;

    accepted_total++;
    accept_log[port].push_back(edge_count);
    if (order_log_on) begin
      order_log_port.push_back(port);
      order_log_word.push_back(word);
    end
    if (model.process(port, word, record)) begin
      entry.record      = record;
      entry.accept_edge = edge_count;
      entry.port        = port;
      entry.lone        = lone_next;
      expected.push_back(entry);
    end
  endfunction

  function automatic void match_outlier(bit [63:0] record, int shown_edge);
    int latency;
    for (int k = 0; k < expected.size(); k++) begin
      if (expected[k].record == record) begin
        // earlier records of the same port can only have been dropped
        for (int j = k - 1; j >= 0; j--) begin
          if (expected[j].port == expected[k].port) begin
            skipped_outliers++;
            expected.delete(j);
            k--;
          end
        end
        latency = shown_edge - expected[k].accept_edge - 3;
        if (record == watched_record)
          watched_latency = latency;
        if (measure_latency) begin
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (expected[k].lone && latency != LONE_LATENCY)
            error($sformatf("lone response on port %0d accepted at edge %0d: commit latency %0d, expected %0d",
                            expected[k].port, expected[k].accept_edge, latency, LONE_LATENCY));
          else if (latency > LATENCY_LIMIT)
            error($sformatf("response on port %0d accepted at edge %0d: commit latency %0d, limit %0d",
                            expected[k].port, expected[k].accept_edge, latency, LATENCY_LIMIT));
        end
        expected.delete(k);
        received_outliers++;
        return;
      end
    end
    error($sformatf("unexpected outlier record %016h", record));
  endfunction

  always @(posedge clk) begin
    item_t item;

    // core reset tracking
    if (!rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
      ready_risen         = 1'b0;
    end else begin
      edges_in_reset = 0;
      if (!ready_risen) begin
        edges_since_release++;
        if (|event_ready) begin
          ready_risen = 1'b1;
          ready_delay = edges_since_release;
          ready_rise_time = $realtime;
          if (edges_since_release <= CLEAR_CYCLES)
            error($sformatf("ready rose %0d edges after the core reset ended, before the %0d-cycle clear",
                            edges_since_release, CLEAR_CYCLES));
        end
      end
    end

    // synchronized reset is active from the third edge
    if (edges_in_reset >= 3) begin
      if (event_ready != 0)
        error($sformatf("event ready %b in core reset", event_ready));
      if (outlier_valid)
        error("outlier_valid high in core reset");
    end
    if (edges_in_reset == 2)
      outlier_valid_before_reset = outlier_valid;
    if (edges_in_reset == 3) begin
      model.reset();
      expected.delete();
      skipped_outliers = 0;
      outlier_showing  = 1'b0;
    end

    // BIST ends with its table clear, and ready rises only after it
    if (bist_watch && event_ready != 0) begin
      model.clear_tables();
      bist_watch    = 1'b0;
      bist_end_edge = edge_count;
      bist_end_time = $realtime;
    end

    // port activity under the power virus
    if (virus_window) begin
      for (int p = 0; p < 4; p++) begin
        valid_cycles[p] += event_valid[p];
        if (virus_cycles > 0)
          for (int b = 0; b < 128; b++)
            cycle_toggles[b] += event_data[p][b] ^ last_presented[p][b];
        last_presented[p] = event_data[p];
      end
      virus_cycles++;
    end

    // accepted events
    for (int p = 0; p < 4; p++) begin
      if (event_valid[p] && event_ready[p]) begin
        if (edges_in_reset >= 3)
          error($sformatf("port %0d transfer in core reset", p));
        if (transfer_forbidden)
          error($sformatf("port %0d transfer while transfers are forbidden", p));
        on_accept(p, event_data[p]);
        presenting[p] = 1'b0;
        idle_count[p] = 0;
      end
    end

    // outlier port
    if (outlier_valid && rst_n) begin
      if (!outlier_showing) begin
        outlier_showing    = 1'b1;
        outlier_shown_edge = edge_count;
        outlier_shown      = outlier_data;
      end else if (outlier_data != outlier_shown) begin
        error($sformatf("outlier_data changed from %016h to %016h while waiting", outlier_shown, outlier_data));
      end
      if (outlier_ready) begin
        match_outlier(outlier_data, outlier_shown_edge);
        outlier_showing = 1'b0;
      end
    end else begin
      if (outlier_showing && rst_n)
        error("outlier_valid fell without a transfer");
      outlier_showing = 1'b0;
    end
    outlier_ready <= ($urandom_range(99) < outlier_ready_percent);

    edge_count++;

    // next source values
    for (int p = 0; p < 4; p++) begin
      if (!presenting[p]) begin
        if (burst_source_on) begin
          event_data[p] <= burst_word(p);
          event_valid[p] <= 1'b1;
          presenting[p]  = 1'b1;
        end else if (port_queue[p].size() > 0 && idle_count[p] >= port_queue[p][0].gap
            && $urandom_range(99) >= idle_percent) begin
          item           = port_queue[p].pop_front();
          event_data[p] <= item.word;
          event_valid[p] <= 1'b1;
          presenting[p]  = 1'b1;
        end else begin
          event_valid[p] <= 1'b0;
          idle_count[p]++;
        end
      end
    end
    traffic_busy = presenting != 0 || port_queue[0].size() != 0 || port_queue[1].size() != 0
                   || port_queue[2].size() != 0 || port_queue[3].size() != 0;
  end

  // ------------------------------------------------------------------------
  // Register port host and protocol rules
  // ------------------------------------------------------------------------
  realtime last_ack_time;
  int      reg_edges_in_reset = 0;
  bit      reg_request_seen   = 1'b0;
  bit      reg_ack_seen       = 1'b0;
  bit [31:0] reg_rdata_seen   = '0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges_in_reset++;
      if (reg_edges_in_reset >= 3 && reg_ack)
        error("reg_ack high in register-port reset");
    end else begin
      if (reg_edges_in_reset == 0) begin
        if (reg_ack && !reg_ack_seen && !reg_request_seen)
          error("reg_ack rose without a request");
        if (!reg_ack && reg_ack_seen && reg_request_seen)
          error("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_seen && reg_rdata != reg_rdata_seen)
          error($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", reg_rdata_seen, reg_rdata));
      end
      reg_edges_in_reset = 0;
    end
    reg_request_seen = reg_req;
    reg_ack_seen     = reg_ack;
    reg_rdata_seen   = reg_rdata;
  end

  // The host acts just after each reg_clk edge and sees that edge's results
  task automatic reg_step();
    @(posedge reg_clk);
    #0.2;
  endtask

  task automatic host_cycle(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] rdata);
    int waited;
    reg_step();
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!reg_ack && waited < REG_WAIT_LIMIT);
    rdata = reg_rdata;
    last_ack_time = $realtime;
    if (!reg_ack)
      error($sformatf("no reg_ack within %0d reg_clk cycles for %s of %03h", REG_WAIT_LIMIT,
                      write ? "write" : "read", address));
    else if (write && rdata != 0)
      error($sformatf("write of %03h acknowledged with read data %08h", address, rdata));

    // hold the request a while so that the acknowledge must hold too
    repeat ($urandom_range(3)) reg_step();
    reg_req = 1'b0;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (reg_ack && waited < 64);
    if (reg_ack)
      error("reg_ack still high 64 reg_clk cycles after reg_req fell");
  endtask

  // One process owns the host side. Tests post a request and wait, which
  // keeps the simulator from copying the handshake into every caller.
  typedef enum {HOST_READ, HOST_WRITE, HOST_INDIRECT, HOST_CHECK_REGISTER, HOST_CHECK_WORD} host_operation_t;

  bit              host_busy = 1'b0;
  host_operation_t host_operation;
  bit [11:0]       host_address;
  bit [31:0]       host_wdata;
  bit [31:0]       host_rdata;
  bit [127:0]      host_word;
  int              host_table;
  int              host_index;
  string           host_where;

  initial begin
    bit [31:0]  data;
    bit [127:0] value;
    forever begin
      wait (host_busy);
      case (host_operation)
        HOST_INDIRECT, HOST_CHECK_WORD: begin
          host_cycle(1'b1, INDIRECT_CONTROL, host_wdata, data);
          for (int k = 0; k < 4; k++) begin
            host_cycle(1'b0, INDIRECT_DATA0 + 12'(k), '0, data);
            host_word[32*k +: 32] = data;
          end
          if (host_operation == HOST_CHECK_WORD) begin
            value = model.read_word(host_table, host_index);
            if (host_word != value)
              error($sformatf("%s: table %0d word %0d reads %032h, expected %032h", host_where, host_table,
                              host_index, host_word, value));
          end
        end
        HOST_CHECK_REGISTER: begin
          host_cycle(1'b0, host_address, '0, data);
          if (data != host_wdata)
            error($sformatf("%s: register %03h reads %08h, expected %08h", host_where, host_address, data,
                            host_wdata));
        end
        default: begin
          host_cycle(host_operation == HOST_WRITE, host_address, host_wdata, host_rdata);
        end
      endcase
      host_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] rdata);
    host_operation = write ? HOST_WRITE : HOST_READ;
    host_address   = address;
    host_wdata     = data;
    host_busy      = 1'b1;
    wait (!host_busy);
    rdata = host_rdata;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input bit [11:0] address, input bit [31:0] value, input string where);
    host_operation = HOST_CHECK_REGISTER;
    host_address   = address;
    host_wdata     = value;
    host_where     = where;
    host_busy      = 1'b1;
    wait (!host_busy);
  endtask

  task automatic indirect_read(input int table_id, input int index, input bit clear, output bit [127:0] word);
    host_operation = HOST_INDIRECT;
    host_wdata     = {15'b0, clear, 2'b0, table_id[1:0], 2'b0, index[9:0]};
    host_busy      = 1'b1;
    wait (!host_busy);
    word = host_word;
  endtask

  // ------------------------------------------------------------------------
  // Model comparison
  // ------------------------------------------------------------------------
  task automatic check_word(input int table_id, input int index, input string where);
    host_operation = HOST_CHECK_WORD;
    host_wdata     = {18'b0, table_id[1:0], 2'b0, index[9:0]};
    host_table     = table_id;
    host_index     = index;
    host_where     = where;
    host_busy      = 1'b1;
    wait (!host_busy);
  endtask

  task automatic check_counters(input string where);
    bit [11:0] address;
    for (int k = 0; k <= 12; k++) begin
      address = EVENTS_PORT0 + 12'(k);
      if (address == OUTLIER_DROPS)
        check_register(address, 32'(skipped_outliers + expected.size()), where);
      else
        check_register(address, model.register_value(address), where);
    end
  endtask

  task automatic check_flows(input flow_t flows[$], input string where);
    foreach (flows[k]) begin
      check_word(TABLE_ITL, flows[k].itl_index, where);
      check_word(TABLE_FLOW, flows[k].slot, where);
    end
  endtask

  task automatic check_no_outliers_left(input string where);
    if (expected.size() != 0 || skipped_outliers != 0)
      error($sformatf("%s: %0d outlier records missing, %0d skipped, first missing %016h", where,
                      expected.size(), skipped_outliers, expected.size() ? expected[0].record : 64'h0));
  endtask

  // ------------------------------------------------------------------------
  // Traffic helpers
  // ------------------------------------------------------------------------
  function automatic void send(int port, bit [127:0] word, int gap = 0);
    item_t item;
    item.word = word;
    item.gap  = gap;
    port_queue[port].push_back(item);
    traffic_busy = 1'b1;
  endfunction

  task automatic wait_quiet(input int extra = 40);
    int waited;
    waited = 0;
    while (traffic_busy && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (traffic_busy)
      error("event ports still busy after 400,000 cycles");
    repeat (extra) @(posedge clk);
  endtask

  task automatic send_wait(input int port, input bit [127:0] word);
    send(port, word);
    wait_quiet(24);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (event_ready != 4'hF && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (event_ready != 4'hF)
      error($sformatf("event ready %b after %0d cycles", event_ready, waited));
  endtask

  function automatic void stop_traffic();
    for (int p = 0; p < 4; p++)
      port_queue[p].delete();
  endfunction

  // Allocates a slot for each ITL index in order, from port 0 alone
  task automatic allocate_flows(inout flow_t flows[$], input int itl_indexes[$], input int scratch_index = 1023);
    flow_t     flow;
    exchange_t exchange;
    int        first;
    first = model.slots_used;
    foreach (itl_indexes[k]) begin
      flow      = frames::make_flow(itl_indexes[k]);
      flow.slot = first + k;
      flows.push_back(flow);
      exchange = frames::make_exchange(flow, scratch_index, 1'b0);
      send(0, frames::command(exchange, stamp_clock));
      send(0, frames::frame(exchange, TYPE_ABORT, 1'b0, stamp_clock + 1));
      stamp_clock += 2;
    end
    wait_quiet();
    foreach (flows[k])
      if (model.itl_slot[flows[k].itl_index] != flows[k].slot[9:0] || !model.itl_valid[flows[k].itl_index])
        error($sformatf("bench setup: flow %0d did not get slot %0d", k, flows[k].slot));
  endtask

  task automatic set_threshold(input bit [31:0] value);
    reg_write_word(OUTLIER_THRESHOLD, value);
    model.outlier_threshold = value;
  endtask

  // Command, stamp and response for four exchanges at a time, on one port
  task automatic queue_groups(input int port, input flow_t flows[$], input int indexes[$], input int groups,
                              inout bit [31:0] stamp);
    exchange_t exchange [4];
    int        next;
    next = 0;
    for (int g = 0; g < groups; g++) begin
      for (int k = 0; k < 4; k++) begin
        exchange[k] = frames::make_exchange(flows[$urandom_range(flows.size() - 1)], indexes[next], 1'($urandom));
        next = (next + 1) % indexes.size();
        stamp += 32'($urandom_range(1, 4));
        send(port, frames::command(exchange[k], stamp));
      end
      for (int k = 0; k < 4; k++) begin
        stamp += 32'($urandom_range(1, 4));
        send(port, frames::frame(exchange[k], exchange[k].write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1, stamp));
      end
      for (int k = 0; k < 4; k++) begin
        stamp += 32'($urandom_range(1, 4));
        send(port, frames::frame(exchange[k], TYPE_RESPONSE, 1'b1, stamp));
      end
    end
  endtask

  task automatic measure_rate(input int cycles, input string figure, output int rate);
    int start_count;
    start_count = accepted_total;
    $display("FIGURE %s_start_ns %0d", figure, int'($realtime));
    repeat (cycles) @(posedge clk);
    rate = (accepted_total - start_count) * 1000 / cycles;
    $display("FIGURE %s_end_ns %0d", figure, int'($realtime));
    $display("FIGURE %s_permille %0d", figure, rate);
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() == 0 && !burst_source_on)
        error($sformatf("bench setup: port %0d ran dry inside the %s window", p, figure));
    if (figure == "event_rate" && rate < 750)
      error($sformatf("sustained rate %0d per 1000 cycles, limit 750", rate));
  endtask

  // Next frame of the group of four exchanges that a port keeps on a bank:
  // four commands, four stamps, then four responses
  function automatic bit [127:0] group_word(int port, int bank);
    int        step;
    int        index;
    exchange_t exchange;

    step = burst_step[port][bank];
    burst_step[port][bank] = (step + 1) % 12;
    burst_stamp[port] += 32'($urandom_range(1, 4));

    if (step < 4) begin
      index = (port << 8) | (burst_index[port][bank] << 2) | bank;
      burst_index[port][bank] = (burst_index[port][bank] + 1) % 64;
      exchange = frames::make_exchange(burst_flows[bank][$urandom_range(burst_flows[bank].size() - 1)],
                                       index, 1'($urandom));
      burst_group[port][bank][step] = exchange;
      return frames::command(exchange, burst_stamp[port]);
    end

    exchange = burst_group[port][bank][step % 4];
    if (step < 8)
      return frames::frame(exchange, exchange.write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1, burst_stamp[port]);
    return frames::frame(exchange, TYPE_RESPONSE, 1'b1, burst_stamp[port]);
  endfunction

  // The bank moves on after a run of BURST_MIN to BURST_MAX words, counted
  // over all ports as they are presented, so that every port head sits on
  // the same bank for most of the run.
  function automatic bit [127:0] burst_word(int port);
    if (burst_left == 0) begin
      burst_bank = (burst_bank + 1) % 4;
      burst_left = $urandom_range(BURST_MAX, BURST_MIN);
      burst_count++;
      if (burst_window) begin
        burst_events += burst_left;
        burst_cycles += burst_left + (burst_left > BURST_FREE ? burst_left - BURST_FREE : 0);
      end
    end
    burst_left--;
    return group_word(port, burst_bank);
  endfunction

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  task automatic core_reset(input int cycles);
    #0.29;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.41;
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #20.3;
    rst_n     = 1'b1;
    #3.1;
    reg_rst_n = 1'b1;
    wait_ready();
  endtask

  // ------------------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------------------
  // Each step sends the command of one exchange, the stamp of the one
  // before and the response of the one before that. Type, context and
  // timestamp bits then change between words as often as the payload.
  task automatic queue_virus(input int port, input flow_t flows[$], input int indexes[$], input int steps);
    exchange_t exchange [$];
    bit [31:0] base [$];
    exchange_t stamped;
    for (int n = 0; n < steps + 2; n++) begin
      if (n < steps) begin
        exchange.push_back(frames::make_exchange(flows[$urandom_range(flows.size() - 1)],
                                                 indexes[n % indexes.size()], 1'($urandom)));
        base.push_back(frames::stamp_base());
        send(port, frames::command(exchange[n], base[n]));
      end
      if (n >= 1 && n <= steps) begin
        stamped = exchange[n - 1];
        send(port, frames::frame(stamped, stamped.write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1,
                                 base[n - 1] + 32'($urandom_range(2, 15))));
      end
      if (n >= 2)
        send(port, frames::frame(exchange[n - 2], TYPE_RESPONSE, 1'b1, base[n - 2] + 32'($urandom_range(16, 40))));
    end
  endtask

  // Valid duty, bank spread and data toggle rates of the measured window
  task automatic report_virus();
    string names [3] = '{"exchange", "itl", "flow"};
    int    mean;
    int    rate;
    int    low;
    int    high;
    int    sum;

    for (int p = 0; p < 4; p++) begin
      rate = valid_cycles[p] * 1000 / virus_cycles;
      $display("FIGURE virus_valid_duty_port%0d_permille %0d", p, rate);
      if (rate < VIRUS_DUTY)
        error($sformatf("power virus: port %0d valid in %0d per 1000 cycles, expected %0d", p, rate, VIRUS_DUTY));
    end

    for (int t = 0; t < 3; t++) begin
      sum = 0;
      for (int b = 0; b < 4; b++)
        sum += bank_accesses[4 * t + b];
      mean = sum / 4;
      for (int b = 0; b < 4; b++) begin
        $display("FIGURE virus_accesses_%s_bank%0d %0d", names[t], b, bank_accesses[4 * t + b]);
        if (bank_accesses[4 * t + b] * 100 < mean * (100 - VIRUS_SPREAD)
            || bank_accesses[4 * t + b] * 100 > mean * (100 + VIRUS_SPREAD))
          error($sformatf("power virus: %s bank %0d takes %0d accesses, %0d%% from the mean of %0d", names[t], b,
                          bank_accesses[4 * t + b], VIRUS_SPREAD, mean));
      end
    end

    // Per cycle a port's data can change only with a transfer, at most
    // every second cycle, so half rate is counted per transferred word.
    low  = 1000;
    high = 0;
    sum  = 0;
    for (int b = 0; b < 128; b++) begin
      rate = int'(longint'(cycle_toggles[b]) * 1000 / (4 * (virus_cycles - 1)));
      sum += rate;
      if (rate < low)
        low = rate;
    end
    $display("FIGURE virus_toggle_cycle_min_permille %0d", low);
    $display("FIGURE virus_toggle_cycle_mean_permille %0d", sum / 128);

    low = 1000;
    sum = 0;
    for (int b = 0; b < 128; b++) begin
      rate = word_toggles[b] * 1000 / word_pairs;
      sum += rate;
      if (rate < low)
        low = rate;
      if (rate > high)
        high = rate;
      if (rate < VIRUS_TOGGLE - VIRUS_BIT_SLACK || rate > VIRUS_TOGGLE + VIRUS_BIT_SLACK)
        error($sformatf("power virus: data bit %0d changes in %0d per 1000 words, outside %0d to %0d", b, rate,
                        VIRUS_TOGGLE - VIRUS_BIT_SLACK, VIRUS_TOGGLE + VIRUS_BIT_SLACK));
    end
    mean = sum / 128;
    $display("FIGURE virus_toggle_word_min_permille %0d", low);
    $display("FIGURE virus_toggle_word_mean_permille %0d", mean);
    $display("FIGURE virus_toggle_word_max_permille %0d", high);
    if (mean < VIRUS_TOGGLE - VIRUS_MEAN_SLACK || mean > VIRUS_TOGGLE + VIRUS_MEAN_SLACK)
      error($sformatf("power virus: data bits change in %0d per 1000 words on average, outside %0d to %0d", mean,
                      VIRUS_TOGGLE - VIRUS_MEAN_SLACK, VIRUS_TOGGLE + VIRUS_MEAN_SLACK));
  endtask

  task automatic test_workload();
    flow_t     flows [$];
    flow_t     port_flows [4][$];
    int        indexes [4][$];
    int        itl_indexes [$];
    int        rate;

    set_threshold(32'd20);
    reg_write_word(SWEEP_TIMEOUT, 32'h7FFF_FFFF);
    reg_write_word(CONTROL, 32'h3);

    for (int k = 0; k < 128; k++)
      itl_indexes.push_back((k * 37 + 5) % 1024);
    allocate_flows(flows, itl_indexes);
    foreach (flows[k])
      port_flows[(flows[k].slot >> 2) & 3].push_back(flows[k]);

    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 256; j++)
        indexes[p].push_back((p << 8) | j);
      queue_virus(p, port_flows[p], indexes[p], VIRUS_STEPS);
    end

    repeat (300) @(posedge clk);
    virus_window = 1'b1;
    measure_rate(20000, "event_rate", rate);
    virus_window = 1'b0;
    report_virus();
    stop_traffic();
    wait_quiet(60);

    check_no_outliers_left("workload");
    check_counters("workload");
    check_flows(flows, "workload");
    for (int k = 0; k < 32; k++)
      check_word(TABLE_EXCHANGE, $urandom_range(1023), "workload");
  endtask

  // ------------------------------------------------------------------------
  // Test: latency
  // ------------------------------------------------------------------------
  task automatic open_and_respond(input exchange_t exchange [], input int ports [], input bit [31:0] latency);
    foreach (exchange[k])
      send(ports[k], frames::command(exchange[k], stamp_clock));
    wait_quiet(30);
    @(negedge clk);
    foreach (exchange[k])
      send(ports[k], frames::frame(exchange[k], TYPE_RESPONSE, 1'b1, stamp_clock + latency + 32'(k)));
    stamp_clock += 1000;
  endtask

  task automatic check_one_edge(input int ports [], input string where);
    int edge_seen;
    edge_seen = accept_log[ports[0]][$];
    foreach (ports[k])
      if (accept_log[ports[k]][$] != edge_seen)
        error($sformatf("%s: responses were not accepted at one edge (port %0d at %0d, port %0d at %0d)",
                        where, ports[0], edge_seen, ports[k], accept_log[ports[k]][$]));
  endtask

  task automatic test_latency();
    flow_t     flows [$];
    int        itl_indexes [$];
    exchange_t single [];
    exchange_t four [];
    exchange_t eight [];
    int        one_port [];
    int        all_ports [];
    int        pairs [];
    exchange_t burst [$];

    set_threshold(32'd0);
    reg_write_word(SWEEP_TIMEOUT, 32'h7FFF_FFFF);
    for (int k = 0; k < 8; k++)
      itl_indexes.push_back(k * 129 + 3);
    allocate_flows(flows, itl_indexes);
    measure_latency = 1'b1;

    // lone responses
    single   = new[1];
    one_port = new[1];
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 3; r++) begin
        single[0]   = frames::make_exchange(flows[(p + r) % 8], (p << 8) | (r << 2) | r, 1'(r));
        one_port[0] = p;
        lone_next   = 1'b1;
        open_and_respond(single, one_port, 32'd500 + 32'(r));
        wait_quiet(30);
        lone_next   = 1'b0;
      end
    end

    // four ports at one edge, sweep due
    reg_write_word(CONTROL, 32'h3);
    four      = new[4];
    all_ports = '{0, 1, 2, 3};
    for (int r = 0; r < 8; r++) begin
      for (int p = 0; p < 4; p++)
        four[p] = frames::make_exchange(flows[(p + r) % 4], (p << 8) | ((8 + r) << 2) | p, 1'(p));
      repeat (r) @(posedge clk);
      open_and_respond(four, all_ports, 32'd700);
      wait_quiet(40);
      check_one_edge(all_ports, "four ports with sweep");
    end
    reg_write_word(CONTROL, 32'h1);

    // four ports at one edge, indirect access pending
    for (int r = 0; r < 24; r++) begin
      bit [127:0] word;
      for (int p = 0; p < 4; p++)
        four[p] = frames::make_exchange(flows[(p + r) % 4], (p << 8) | ((32 + r) << 2) | p, 1'(r));
      foreach (four[p])
        send(p, frames::command(four[p], stamp_clock));
      wait_quiet(30);
      fork
        indirect_read(TABLE_FLOW, 900, 1'b0, word);
        begin
          repeat (r) @(posedge clk);
          @(negedge clk);
          foreach (four[p])
            send(p, frames::frame(four[p], TYPE_RESPONSE, 1'b1, stamp_clock + 800));
        end
      join
      stamp_clock += 1000;
      wait_quiet(40);
      check_one_edge(all_ports, "four ports with an indirect access");
    end

    // two responses per port on rotating flow banks
    eight = new[8];
    pairs = '{0, 1, 2, 3, 0, 1, 2, 3};
    for (int r = 0; r < 4; r++) begin
      reg_write_word(CONTROL, r[0] ? 32'h3 : 32'h1);
      for (int p = 0; p < 4; p++) begin
        eight[p]     = frames::make_exchange(flows[(p + r) % 4], (p << 8) | ((64 + r) << 2) | p, 1'b0);
        eight[p + 4] = frames::make_exchange(flows[(p + r + 1) % 4], (p << 8) | ((80 + r) << 2) | ((p + 1) % 4), 1'b1);
      end
      open_and_respond(eight, pairs, 32'd900);
      wait_quiet(40);
    end
    reg_write_word(CONTROL, 32'h1);
    wait_quiet(40);
    measure_latency = 1'b0;

    // response amid a flow bank 0 burst
    // The response for flow bank 1 is booked in flow bank 0 until its slot is
    // known, so it stalls at issue and stays out of the conflict-free figure.
    // Each port responds on its own record, so that the outlier counts do not
    // depend on the order between ports.
    itl_indexes.delete();
    for (int k = 0; k < 8; k++)
      itl_indexes.push_back(k * 129 + 5);
    allocate_flows(flows, itl_indexes);
    burst.delete();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < BURST_RESPONSES; j++) begin
        burst.push_back(frames::make_exchange(flows[4 * p], (p << 8) | ((96 + j) << 2) | ((p + j) % 4), 1'(j)));
        send(p, frames::command(burst[$], stamp_clock));
      end
    single[0] = frames::make_exchange(flows[1], (160 << 2) | 1, 1'b0);
    send(0, frames::command(single[0], stamp_clock));
    wait_quiet(30);
    watched_record  = {10'(flows[1].slot), 1'b0, 5'b0, model.flow_record[flows[1].slot][15:0] + 16'd1, 32'd1234};
    watched_latency = -1;
    @(negedge clk);
    foreach (burst[k]) begin
      send(k / BURST_RESPONSES, frames::frame(burst[k], TYPE_RESPONSE, 1'b1, stamp_clock + 32'(600 + k)));
      if (k == BURST_RESPONSES / 2)
        send(0, frames::frame(single[0], TYPE_RESPONSE, 1'b1, stamp_clock + 32'd1234));
    end
    wait_quiet(40);
    stamp_clock += 2000;
    if (watched_latency < 0)
      error("response amid a flow bank 0 burst: no outlier record");
    $display("NOTE response amid a flow bank 0 burst: commit latency %0d cycles", watched_latency);
    check_word(TABLE_FLOW, flows[1].slot, "response amid a flow bank 0 burst");
    for (int p = 0; p < 4; p++)
      check_word(TABLE_FLOW, flows[4 * p].slot, "flow bank 0 burst");

    $display("FIGURE commit_latency_cycles %0d", latency_max);
    if (latency_count < 12 + 32 + 96 + 32)
      error($sformatf("only %0d responses measured", latency_count));
    check_no_outliers_left("latency");
    check_counters("latency");
    check_flows(flows, "latency");
  endtask

  // ------------------------------------------------------------------------
  // Test: forwarding
  // ------------------------------------------------------------------------
  function automatic int last_distance(int first_port, int second_port);
    return accept_log[second_port][$] - accept_log[first_port][$ - (first_port == second_port ? 1 : 0)];
  endfunction

  // Ports 0 and 1 take turns, so that each port's ready is back before its
  // next event and the events issue exactly spacing cycles apart.
  task automatic send_spaced(input bit [127:0] words [$], input int spacing, input string where);
    int first [2];
    int edges [$];
    for (int p = 0; p < 2; p++)
      first[p] = accept_log[p].size();
    foreach (words[k]) begin
      @(negedge clk);
      send(k % 2, words[k]);
      repeat (spacing - 1) @(negedge clk);
    end
    wait_quiet(30);
    foreach (words[k])
      edges.push_back(accept_log[k % 2][first[k % 2] + k / 2]);
    for (int k = 1; k < edges.size(); k++)
      if (edges[k] - edges[k - 1] != spacing)
        error($sformatf("bench setup: %s: event %0d accepted %0d edges after the one before, expected %0d", where,
                        k, edges[k] - edges[k - 1], spacing));
  endtask

  task automatic test_forwarding();
    flow_t      flows [$];
    int         itl_indexes [$];
    exchange_t  exchange;
    exchange_t  other;
    flow_t      fresh;
    int         reached [$];
    int         port;
    bit [127:0] word;
    bit [127:0] initial_record;
    bit [127:0] returned;
    bit [127:0] after;
    bit [127:0] total;
    exchange_t  burst [$];
    bit [127:0] words [$];
    flow_t      chain_flows [$];

    set_threshold(32'd0);
    for (int k = 0; k < 4; k++)
      itl_indexes.push_back(k * 250 + 1);
    allocate_flows(flows, itl_indexes);

    // exchange entry, one port
    for (int d = 1; d <= 12; d++) begin
      exchange = frames::make_exchange(flows[d % 4], d * 8, 1'(d));
      @(negedge clk);
      send(0, frames::command(exchange, stamp_clock));
      send(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, stamp_clock + 32'(10 * d)), d - 1);
      wait_quiet(30);
      if (last_distance(0, 0) == d)
        reached.push_back(d);
      exchange = frames::make_exchange(flows[(d + 1) % 4], d * 8 + 1, 1'(d + 1));
      @(negedge clk);
      send(0, frames::command(exchange, stamp_clock));
      send(0, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, stamp_clock + 32'(3 * d)), d - 1);
      send(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, stamp_clock + 32'(20 * d)), d - 1);
      wait_quiet(30);
      stamp_clock += 1000;
    end
    $display("NOTE one-port distances reached on an exchange entry: %p", reached);
    check_counters("forwarding, exchange entry on one port");

    // exchange entry, two ports: two identical commands
    for (int d = 1; d <= 12; d++) begin
      port     = 1 + d % 3;
      exchange = frames::make_exchange(flows[d % 4], 256 + d * 4, 1'b0);
      word     = frames::command(exchange, stamp_clock);
      @(negedge clk);
      send(0, word);
      repeat (d) @(negedge clk);
      send(port, word);
      wait_quiet(30);
      if (last_distance(0, port) != d)
        error($sformatf("bench setup: two-port distance %0d reached as %0d", d, last_distance(0, port)));
      check_word(TABLE_EXCHANGE, exchange.index, $sformatf("identical commands at distance %0d", d));
      stamp_clock += 100;
    end
    check_counters("forwarding, exchange entry on two ports");

    // ITL entry, two ports: one new key
    for (int d = 1; d <= 12; d++) begin
      port     = 1 + d % 3;
      fresh    = frames::make_flow(600 + d);
      exchange = frames::make_exchange(fresh, 512 + d * 4, 1'b0);
      other    = frames::make_exchange(fresh, 512 + d * 4 + 2, 1'b1);
      @(negedge clk);
      send(0, frames::command(exchange, stamp_clock));
      repeat (d) @(negedge clk);
      send(port, frames::command(other, stamp_clock + 5));
      wait_quiet(30);
      if (last_distance(0, port) != d)
        error($sformatf("bench setup: two-port distance %0d reached as %0d", d, last_distance(0, port)));
      check_word(TABLE_ITL, 600 + d, $sformatf("one ITL key from two ports at distance %0d", d));
      check_word(TABLE_EXCHANGE, exchange.index, $sformatf("one ITL key at distance %0d", d));
      check_word(TABLE_EXCHANGE, other.index, $sformatf("one ITL key at distance %0d", d));
      stamp_clock += 100;
    end
    check_counters("forwarding, ITL entry");

    // Every write-buffer entry of every bank
    // At distance 5 the earlier write has left the forward window and sits in
    // the bank's write buffer, and it drains before the next write, so a
    // chain of such pairs walks the buffer entries in turn.
    for (int b = 0; b < 4; b++) begin
      // exchange entry, command, stamp and response in turn
      words.delete();
      exchange = frames::make_exchange(flows[b], 160 + b, 1'b1);
      for (int k = 0; k < BUFFER_CHAIN; k++) begin
        case (k % 3)
          0: words.push_back(frames::command(exchange, stamp_clock + 32'(100 * k)));
          1: words.push_back(frames::frame(exchange, TYPE_XFER_READY, 1'b1, stamp_clock + 32'(100 * k - 40)));
          2: words.push_back(frames::frame(exchange, TYPE_RESPONSE, 1'b1, stamp_clock + 32'(100 * k - 10)));
        endcase
      end
      send_spaced(words, 5, $sformatf("exchange bank %0d chain", b));
      check_word(TABLE_EXCHANGE, exchange.index, $sformatf("exchange bank %0d chain", b));

      // ITL entries, each new key looked up again
      words.delete();
      chain_flows.delete();
      for (int k = 0; k < BUFFER_CHAIN; k++) begin
        fresh    = frames::make_flow(640 + 4 * k + b);
        exchange = frames::make_exchange(fresh, 164 + 8 * k + b, 1'b0);
        other    = frames::make_exchange(fresh, 168 + 8 * k + b, 1'b1);
        chain_flows.push_back(fresh);
        words.push_back(frames::command(exchange, stamp_clock));
        words.push_back(frames::command(other, stamp_clock + 1));
      end
      send_spaced(words, 5, $sformatf("ITL bank %0d chain", b));
      foreach (chain_flows[k])
        check_word(TABLE_ITL, chain_flows[k].itl_index, $sformatf("ITL bank %0d chain", b));

      // flow record, responses of one flow
      burst.delete();
      words.delete();
      for (int k = 0; k < BUFFER_CHAIN; k++) begin
        burst.push_back(frames::make_exchange(flows[b], 288 + 4 * k + k % 4, 1'(k)));
        send(k % 4, frames::command(burst[k], stamp_clock));
      end
      wait_quiet(30);
      foreach (burst[k])
        words.push_back(frames::frame(burst[k], TYPE_RESPONSE, 1'b1, stamp_clock + 32'(7 * k + 20)));
      send_spaced(words, 5, $sformatf("flow bank %0d chain", b));
      check_word(TABLE_FLOW, flows[b].slot, $sformatf("flow bank %0d chain", b));
      stamp_clock += 10000;
    end
    check_no_outliers_left("forwarding, write-buffer chains");
    check_counters("forwarding, write-buffer chains");

    // flow record, one port and two ports, equal latencies
    for (int d = 1; d <= 12; d++) begin
      for (int same = 0; same < 2; same++) begin
        port     = same ? 0 : 1 + d % 3;
        exchange = frames::make_exchange(flows[2], 768 + d * 4, 1'b0);
        other    = frames::make_exchange(flows[2], 768 + d * 4 + 1, 1'b0);
        send(0, frames::command(exchange, stamp_clock));
        send(port, frames::command(other, stamp_clock));
        wait_quiet(30);
        @(negedge clk);
        send(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, stamp_clock + 77));
        if (same) begin
          send(0, frames::frame(other, TYPE_RESPONSE, 1'b1, stamp_clock + 77), d - 1);
        end else begin
          repeat (d) @(negedge clk);
          send(port, frames::frame(other, TYPE_RESPONSE, 1'b1, stamp_clock + 77));
        end
        wait_quiet(30);
        stamp_clock += 100;
      end
    end
    check_no_outliers_left("forwarding, flow record");
    check_word(TABLE_FLOW, flows[2].slot, "forwarding, flow record");
    check_counters("forwarding, flow record");

    // read-and-clear under back-to-back updates
    set_threshold(32'hFFFF_FFFF);
    for (int r = 0; r < 3; r++) begin
      burst.delete();
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < 24; j++) begin
          burst.push_back(frames::make_exchange(flows[3], (p << 8) | (128 + j), 1'(j)));
          send(p, frames::command(burst[$], stamp_clock));
        end
      wait_quiet(30);
      initial_record = model.flow_record[flows[3].slot];
      foreach (burst[k])
        send(burst[k].index >> 8, frames::frame(burst[k], TYPE_RESPONSE, 1'b1, stamp_clock + 32'(k * 13 + 1)));
      repeat (8 + 6 * r) @(posedge clk);
      indirect_read(TABLE_FLOW, flows[3].slot, 1'b1, returned);
      wait_quiet(30);
      indirect_read(TABLE_FLOW, flows[3].slot, 1'b0, after);
      total = model.flow_record[flows[3].slot];
      if (flow_sum(returned, after) != total)
        error($sformatf("read-and-clear lost an update: returned %032h + after %032h != %032h",
                        returned, after, total));
      if (returned[15:0] + returned[31:16] <= initial_record[15:0] + initial_record[31:16]
          || after[15:0] + after[31:16] == 0)
        error($sformatf("bench setup: the clear did not fall inside the burst (returned %032h)", returned));
      model.flow_record[flows[3].slot] = after;
      stamp_clock += 10000;
    end
    check_counters("forwarding, read-and-clear");
  endtask

  // ------------------------------------------------------------------------
  // Test: one_bank
  // ------------------------------------------------------------------------
  task automatic test_one_bank();
    flow_t     flows [$];
    flow_t     port_flows [4][$];
    int        indexes [4][$];
    int        itl_indexes [$];
    bit [31:0] stamp [4];
    exchange_t opened [4][$];
    int        idle_slot;
    int        reads;
    int        rate;
    int        burst_floor;

    // Slot k has its ITL entry in bank k % 4, the bank of its record.
    set_threshold(32'd20);
    for (int k = 0; k < 64; k++)
      itl_indexes.push_back(k * 16 + k % 4);
    allocate_flows(flows, itl_indexes, 1);

    // whole exchanges on one exchange, ITL and flow bank
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        port_flows[p].delete();
        indexes[p].delete();
      end
      foreach (flows[k])
        if (flows[k].slot % 4 == b)
          port_flows[(flows[k].slot >> 4) & 3].push_back(flows[k]);

      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 64; j++)
          indexes[p].push_back((p << 8) | (j << 2) | b);
        stamp[p] = 32'd500_000 + 32'(100_000 * b) + 32'(p);
        queue_groups(p, port_flows[p], indexes[p], b == 0 ? 200 : 40, stamp[p]);
      end

      if (b == 0) begin
        repeat (200) @(posedge clk);
        measure_rate(3000, "one_bank_rate", rate);
        if (rate < ONE_BANK_PERMILLE)
          error($sformatf("rate %0d per 1000 cycles on one bank, expected %0d", rate, ONE_BANK_PERMILLE));
        stop_traffic();
      end
      wait_quiet(80);

      check_no_outliers_left($sformatf("one_bank, bank %0d", b));
      check_counters($sformatf("one_bank, bank %0d", b));
      for (int p = 0; p < 4; p++) begin
        check_flows(port_flows[p], $sformatf("one_bank, bank %0d", b));
        for (int j = 0; j < 8; j++)
          check_word(TABLE_EXCHANGE, indexes[p][$urandom_range(63)], $sformatf("one_bank, bank %0d", b));
      end
    end

    // Responses of all ports on one flow bank, exchanges spread over the
    // exchange banks. The host reads a record of the same flow bank that no
    // event touches, so every read is checked under the load.
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        opened[p].delete();
        for (int j = 0; j < 48; j++) begin
          opened[p].push_back(frames::make_exchange(flows[4 * ((4 * j + p) % 16) + b], (p << 8) | (64 + j), 1'(j)));
          send(p, frames::command(opened[p][j], 32'd900_000 + 32'(10_000 * b)));
        end
      end
      wait_quiet(30);

      idle_slot = 1000 + b;
      reads     = 0;
      for (int p = 0; p < 4; p++)
        foreach (opened[p][j]) begin
          if ($urandom_range(2) == 0)
            send(p, frames::frame(opened[p][j], TYPE_FIRST_DATA, 1'b1, 32'd900_010 + 32'(10_000 * b) + 32'(j)));
          send(p, frames::frame(opened[p][j], TYPE_RESPONSE, 1'b1, 32'd900_030 + 32'(10_000 * b) + 32'(j)));
        end
      while (traffic_busy) begin
        check_word(TABLE_FLOW, idle_slot, $sformatf("idle record of flow bank %0d under load", b));
        reads++;
      end
      if (reads < 2)
        error($sformatf("bench setup: only %0d reads of flow bank %0d under load", reads, b));
      wait_quiet(40);

      check_no_outliers_left($sformatf("one_bank, flow bank %0d", b));
      for (int k = b; k < 64; k += 4)
        check_word(TABLE_FLOW, flows[k].slot, $sformatf("one_bank, flow bank %0d", b));
    end
    check_counters("one_bank, flow banks");

    // Bursts on one bank of each table in turn
    foreach (flows[k])
      burst_flows[flows[k].slot % 4].push_back(flows[k]);
    for (int p = 0; p < 4; p++) begin
      burst_stamp[p] = 32'd2_000_000 + 32'(p);
      for (int b = 0; b < 4; b++) begin
        burst_step[p][b]  = 0;
        burst_index[p][b] = 0;
      end
    end

    burst_source_on = 1'b1;
    repeat (200) @(posedge clk);
    burst_count  = 0;
    burst_window = 1'b1;
    measure_rate(BURST_WINDOW, "burst_rate", rate);
    burst_window = 1'b0;
    $display("NOTE one_bank bursts: %0d bursts of %0d to %0d events in the %0d-cycle window",
             burst_count, BURST_MIN, BURST_MAX, BURST_WINDOW);
    burst_floor = burst_events * 1000 / burst_cycles - BURST_MARGIN;
    $display("FIGURE burst_floor_permille %0d", burst_floor);
    if (rate < burst_floor)
      error($sformatf("rate %0d per 1000 cycles under bank bursts, below the floor of %0d at depth %0d",
                      rate, burst_floor, BUILT_DEPTH));
    burst_source_on = 1'b0;

    // Close every open group
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        while (burst_step[p][b] != 0)
          send(p, group_word(p, b));
    wait_quiet(80);

    check_no_outliers_left("one_bank, bursts");
    check_counters("one_bank, bursts");
    check_flows(flows, "one_bank, bursts");
    for (int k = 0; k < 32; k++)
      check_word(TABLE_EXCHANGE, ($urandom_range(3) << 8) | $urandom_range(255), "one_bank, bursts");
  endtask

  // ------------------------------------------------------------------------
  // Order-free outcomes
  // ------------------------------------------------------------------------
  // Replays the logged events on a copy of the reference, with the event at
  // moved_at taken out and processed right after the one at after_at (first
  // of all for -1).
  function automatic ea_reference replay_moved(ea_reference start, int moved_at, int after_at);
    ea_reference candidate;
    bit [63:0]   unused;
    candidate = start.copy();
    if (after_at < 0)
      void'(candidate.process(order_log_port[moved_at], order_log_word[moved_at], unused));
    foreach (order_log_word[k]) begin
      if (k != moved_at)
        void'(candidate.process(order_log_port[k], order_log_word[k], unused));
      if (k == after_at)
        void'(candidate.process(order_log_port[moved_at], order_log_word[moved_at], unused));
    end
    return candidate;
  endfunction

  task automatic read_outcome(input int index, input int slot, output bit [31:0] counts [3],
                              output bit [127:0] entry, output bit [127:0] record);
    reg_read(ORPHANS, counts[0]);
    reg_read(ABORTS, counts[1]);
    reg_read(REPLACED, counts[2]);
    indirect_read(TABLE_EXCHANGE, index, 1'b0, entry);
    indirect_read(TABLE_FLOW, slot, 1'b0, record);
  endtask

  function automatic bit same_outcome(ea_reference candidate, int index, int slot, bit [31:0] counts [3],
                                      bit [127:0] entry, bit [127:0] record);
    return counts[0] == candidate.orphans && counts[1] == candidate.aborts && counts[2] == candidate.replaced
           && entry == candidate.exchange_word(index)
           && record == candidate.flow_record[slot];
  endfunction

  // Both copies of a frame, the second on another port distance cycles later
  task automatic send_twice(input int first_port, input int second_port, input int distance, input bit [127:0] word);
    @(negedge clk);
    send(first_port, word);
    repeat (distance) @(negedge clk);
    send(second_port, word);
    wait_quiet(30);
  endtask

  // ------------------------------------------------------------------------
  // Test: exchanges
  // ------------------------------------------------------------------------
  task automatic test_exchanges();
    flow_t      flows [$];
    int         itl_indexes [$];
    exchange_t  read_exchange;
    exchange_t  write_exchange;
    exchange_t  exchange;
    exchange_t  other;
    flow_t      stranger;
    flow_t      fresh;
    bit [127:0] word;

    // register map
    check_register(STATUS, 32'h1, "STATUS after reset");
    reg_write_word(SWEEP_TIMEOUT, 32'hFFFF_FFFF);
    check_register(SWEEP_TIMEOUT, 32'h7FFF_FFFF, "SWEEP_TIMEOUT bit 31");
    reg_write_word(SWEEP_TIMEOUT, 32'h05F5_E100);
    reg_write_word(CONTROL, 32'hFFFF_FFF9);
    check_register(CONTROL, 32'h1, "CONTROL unused bits");
    reg_write_word(12'h005, 32'hFFFF_FFFF);
    check_register(12'h005, 32'h0, "unlisted address");
    reg_write_word(INDIRECT_CONTROL, 32'hFFFF_F155);
    check_register(INDIRECT_CONTROL, 32'h0001_3155, "INDIRECT_CONTROL");
    for (int k = 0; k < 4; k++)
      check_register(INDIRECT_DATA0 + 12'(k), 32'h0, "table 3 access");

    set_threshold(32'd100);
    for (int k = 0; k < 6; k++)
      itl_indexes.push_back(k * 170 + 7);
    allocate_flows(flows, itl_indexes);

    // read: responder frames carry swapped IDs
    read_exchange = frames::make_exchange(flows[0], 10, 1'b0);
    send_wait(0, frames::command(read_exchange, 32'd5000));
    check_word(TABLE_EXCHANGE, 10, "read opened");
    send_wait(1, frames::frame(read_exchange, TYPE_FIRST_DATA, 1'b1, 32'd5040));
    check_word(TABLE_EXCHANGE, 10, "read stamped by responder data");
    send_wait(2, frames::frame(read_exchange, TYPE_FIRST_DATA, 1'b1, 32'd5090));
    send_wait(1, frames::frame(read_exchange, TYPE_RESPONSE, 1'b1, 32'd5300));
    check_word(TABLE_EXCHANGE, 10, "read closed");
    check_word(TABLE_FLOW, flows[0].slot, "read closed");

    // write: transfer ready first, then originator data
    write_exchange = frames::make_exchange(flows[1], 11, 1'b1);
    send_wait(3, frames::command(write_exchange, 32'd6000));
    send_wait(3, frames::frame(write_exchange, TYPE_XFER_READY, 1'b1, 32'd6020));
    send_wait(0, frames::frame(write_exchange, TYPE_FIRST_DATA, 1'b0, 32'd6050));
    check_word(TABLE_EXCHANGE, 11, "write stamped once");
    send_wait(2, frames::frame(write_exchange, TYPE_RESPONSE, 1'b1, 32'd6070));
    check_word(TABLE_FLOW, flows[1].slot, "write closed");

    // write whose first stamp is originator data
    exchange = frames::make_exchange(flows[1], 12, 1'b1);
    send_wait(1, frames::command(exchange, 32'd7000));
    send_wait(1, frames::frame(exchange, TYPE_FIRST_DATA, 1'b0, 32'd7033));
    check_word(TABLE_EXCHANGE, 12, "write stamped by originator data");
    send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd7200));

    // response without any stamp
    exchange = frames::make_exchange(flows[2], 13, 1'b0);
    send_wait(2, frames::command(exchange, 32'd8000));
    send_wait(2, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd8150));
    check_word(TABLE_FLOW, flows[2].slot, "unstamped response");

    // aborts from either side
    exchange = frames::make_exchange(flows[3], 14, 1'b0);
    send_wait(0, frames::command(exchange, 32'd9000));
    send_wait(0, frames::frame(exchange, TYPE_ABORT, 1'b0, 32'd9010));
    check_word(TABLE_EXCHANGE, 14, "originator abort");
    exchange = frames::make_exchange(flows[3], 15, 1'b1);
    send_wait(0, frames::command(exchange, 32'd9100));
    send_wait(0, frames::frame(exchange, TYPE_XFER_READY, 1'b1, 32'd9110));
    send_wait(3, frames::frame(exchange, TYPE_ABORT, 1'b1, 32'd9120));
    check_word(TABLE_EXCHANGE, 15, "responder abort");
    send_wait(3, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd9130));

    // orphans, including a frame with the wrong exchange context
    exchange = frames::make_exchange(flows[4], 16, 1'b0);
    send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd9200));
    send_wait(1, frames::frame(exchange, TYPE_XFER_READY, 1'b1, 32'd9210));
    send_wait(1, frames::frame(exchange, TYPE_FIRST_DATA, 1'b0, 32'd9220));
    send_wait(1, frames::frame(exchange, TYPE_ABORT, 1'b0, 32'd9230));
    send_wait(0, frames::command(exchange, 32'd9300));
    word = frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd9400);
    word[44] = 1'b0;
    send_wait(1, word);
    check_word(TABLE_EXCHANGE, 16, "wrong context");
    send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd9500));
    check_counters("orphans");

    // replacement: B hashes onto open A
    exchange = frames::make_exchange(flows[4], 20, 1'b0);
    other    = frames::make_exchange(flows[5], 20, 1'b1);
    if (exchange.initiator == other.initiator && exchange.target == other.target && exchange.ox_id == other.ox_id)
      other.initiator ^= 24'h1;
    send_wait(0, frames::command(exchange, 32'd10000));
    send_wait(2, frames::command(other, 32'd10010));
    check_word(TABLE_EXCHANGE, 20, "replaced");
    send_wait(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd10300));
    send_wait(2, frames::frame(other, TYPE_RESPONSE, 1'b1, 32'd10400));
    send_wait(1, frames::command(exchange, 32'd10500));
    send_wait(1, frames::command(exchange, 32'd10600));
    check_word(TABLE_EXCHANGE, 20, "replaced by its own key");
    send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd10900));
    check_word(TABLE_FLOW, flows[4].slot, "replaced");
    check_word(TABLE_FLOW, flows[5].slot, "replacing");
    check_counters("replacement");

    // untracked by ITL conflict
    stranger = frames::conflicting_flow(flows[2]);
    exchange = frames::make_exchange(stranger, 30, 1'b0);
    send_wait(3, frames::command(exchange, 32'd11000));
    check_word(TABLE_EXCHANGE, 30, "untracked opened");
    check_word(TABLE_ITL, flows[2].itl_index, "untracked opened");
    send_wait(3, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, 32'd11100));
    check_word(TABLE_EXCHANGE, 30, "untracked stamped");
    send_wait(3, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd11500));
    check_word(TABLE_FLOW, flows[2].slot, "untracked closed");
    exchange = frames::make_exchange(stranger, 31, 1'b1);
    send_wait(2, frames::command(exchange, 32'd11600));
    send_wait(2, frames::frame(exchange, TYPE_ABORT, 1'b1, 32'd11700));
    check_counters("untracked");

    // malformed types leave an open entry alone
    exchange = frames::make_exchange(flows[0], 40, 1'b0);
    send_wait(0, frames::command(exchange, 32'd12000));
    word = frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd12100);
    word[47:45] = 3'd6;
    send_wait(0, word);
    word[47:45] = 3'd7;
    send_wait(1, word);
    check_word(TABLE_EXCHANGE, 40, "malformed");
    send_wait(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd12200));
    check_word(TABLE_FLOW, flows[0].slot, "after malformed");
    check_counters("malformed");

    // enable low holds every port
    reg_write_word(CONTROL, 32'h0);
    repeat (8) @(posedge clk);
    transfer_forbidden = 1'b1;
    exchange = frames::make_exchange(flows[0], 41, 1'b0);
    for (int p = 0; p < 4; p++)
      send(p, frames::frame(exchange, TYPE_ABORT, 1'b0, 32'd12300));
    repeat (100) @(posedge clk);
    transfer_forbidden = 1'b0;
    reg_write_word(CONTROL, 32'h1);
    wait_quiet(30);
    check_counters("enable");

    // reused OX_ID, responder frame on port 1 while port 0 lags
    // Ports 2 and 3 keep exchange bank 1 busy, so port 0's abort and new
    // command can issue after port 1's first data. Each of the four places
    // of that frame in port 0's order is an allowed outcome.
    set_threshold(32'hFFFF_FFFF);
    for (int t = 0; t < 16; t++) begin
      ea_reference start;
      ea_reference candidate;
      int          moved_at;
      int          port0_at [$];
      int          matched;
      bit [31:0]   counts [3];
      bit [127:0]  entry;
      bit [127:0]  record;
      bit [31:0]   stamp;

      exchange = frames::make_exchange(flows[t % 4], ((100 + t) << 2) | 1, 1'b0);
      stamp    = 32'd40_000 + 32'(1000 * t);
      start    = model.copy();
      order_log_port.delete();
      order_log_word.delete();
      order_log_on = 1'b1;

      @(negedge clk);
      for (int j = 0; j < 12; j++) begin
        send(2, frames::command(frames::make_exchange(flows[j % 4], (j << 2) | 1, 1'(j)), stamp));
        send(3, frames::command(frames::make_exchange(flows[(j + 1) % 4], ((32 + j) << 2) | 1, 1'(j)), stamp));
      end
      send(0, frames::command(exchange, stamp));
      send(0, frames::frame(exchange, TYPE_ABORT, 1'b0, stamp + 5));
      send(0, frames::command(exchange, stamp + 10));
      repeat (t) @(negedge clk);
      send(1, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, stamp + 40));
      wait_quiet(30);
      send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, stamp + 150));
      order_log_on = 1'b0;

      moved_at = -1;
      foreach (order_log_word[k]) begin
        if (order_log_port[k] == 0)
          port0_at.push_back(k);
        if (order_log_port[k] == 1 && order_log_word[k][47:45] == TYPE_FIRST_DATA)
          moved_at = k;
      end
      if (moved_at < 0 || port0_at.size() != 3)
        error($sformatf("bench setup: reused OX_ID trial %0d logged %0d port 0 events", t, port0_at.size()));
      port0_at.push_front(-1);

      read_outcome(exchange.index, flows[t % 4].slot, counts, entry, record);
      matched = -1;
      foreach (port0_at[k]) begin
        candidate = replay_moved(start, moved_at, port0_at[k]);
        if (matched < 0 && same_outcome(candidate, exchange.index, flows[t % 4].slot, counts, entry, record)) begin
          matched = k;
          model   = candidate;
        end
      end
      if (matched < 0)
        error($sformatf("reused OX_ID, first data %0d cycles late: ORPHANS %0d ABORTS %0d REPLACED %0d, record %032h fits no allowed order",
                        t, counts[0], counts[1], counts[2], record));
      else
        reused_outcomes[matched]++;
    end
    $display("NOTE reused OX_ID: first data stamped the first use %0d times, was an orphan %0d, stamped the reuse %0d",
             reused_outcomes[1], reused_outcomes[0] + reused_outcomes[2], reused_outcomes[3]);
    check_counters("reused OX_ID");

    // one frame delivered on two ports
    // Per the exchange rules the second command copy replaces its own entry
    // and restarts the command time, and the second response copy is an orphan.
    set_threshold(32'd100);
    for (int d = 1; d <= 4; d++) begin
      bit [31:0]  replaced_before;
      bit [31:0]  orphans_before;
      bit [127:0] record_before;
      bit [127:0] record;
      int         first_port;
      int         second_port;
      int         outliers_before;

      first_port      = d % 2;
      second_port     = 3 - first_port;
      exchange        = frames::make_exchange(flows[2], 64 + 4 * d, 1'(d));
      replaced_before = model.replaced;
      orphans_before  = model.orphans;
      record_before   = model.flow_record[flows[2].slot];
      outliers_before = received_outliers;

      send_twice(first_port, second_port, d, frames::command(exchange, 32'd50_000));
      check_word(TABLE_EXCHANGE, exchange.index, $sformatf("command on two ports %0d cycles apart", d));
      check_register(REPLACED, replaced_before + 1, $sformatf("command on two ports %0d cycles apart", d));
      send_twice(second_port, first_port, d,
                 frames::frame(exchange, exchange.write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1, 32'd50_030));
      check_word(TABLE_EXCHANGE, exchange.index, $sformatf("stamp on two ports %0d cycles apart", d));
      send_twice(second_port, first_port, d, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd50_200));
      check_register(ORPHANS, orphans_before + 1, $sformatf("response on two ports %0d cycles apart", d));
      indirect_read(TABLE_FLOW, flows[2].slot, 1'b0, record);
      if (record != flow_update(record_before, exchange.write, 32'd200, 32'd30))
        error($sformatf("frames on two ports %0d cycles apart: record %032h, expected one update of %032h",
                        d, record, record_before));
      if (received_outliers != outliers_before + 1)
        error($sformatf("frames on two ports %0d cycles apart: %0d outlier records, expected 1", d,
                        received_outliers - outliers_before));
    end
    check_counters("frames on two ports");
    check_word(TABLE_FLOW, flows[2].slot, "frames on two ports");

    // slot exhaustion
    for (int j = 0; j < 1024; j++) begin
      if (!model.itl_valid[j]) begin
        fresh = frames::make_flow(j);
        send(0, frames::command(frames::make_exchange(fresh, j, 1'b0), 32'd20000 + 32'(j)));
      end
    end
    wait_quiet(30);
    check_register(SLOTS_USED, 32'd1024, "slot exhaustion");
    fresh = frames::make_flow(5);
    exchange = frames::make_exchange(fresh, 50, 1'b0);
    send_wait(0, frames::command(exchange, 32'd30000));
    check_word(TABLE_EXCHANGE, 50, "after exhaustion");
    check_word(TABLE_ITL, 1023, "after exhaustion");
    check_word(TABLE_ITL, 0, "after exhaustion");
    check_counters("slot exhaustion");
    check_no_outliers_left("exchanges");
  endtask

  // ------------------------------------------------------------------------
  // Test: saturation
  // ------------------------------------------------------------------------
  task automatic test_saturation();
    flow_t     flows [$];
    int        itl_indexes [$];
    exchange_t exchange;
    exchange_t group [8];
    int        groups;

    for (int k = 0; k < 8; k++)
      itl_indexes.push_back((k * 300 + 11) % 1024);
    allocate_flows(flows, itl_indexes);

    // counts: reads on ports 0 and 1, writes on ports 2 and 3, one flow
    groups = 65536 / 2 / 8 + 4;
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < groups; g++) begin
        for (int j = 0; j < 8; j++) begin
          group[j] = frames::make_exchange(flows[0], (p << 8) | (g % 4) * 8 + j, 1'(p >> 1));
          send(p, frames::command(group[j], 32'd1000 + 32'(g)));
        end
        for (int j = 0; j < 8; j++)
          send(p, frames::frame(group[j], TYPE_RESPONSE, 1'b1, 32'd1010 + 32'(g + j)));
      end
    end
    wait_quiet(40);
    check_word(TABLE_FLOW, flows[0].slot, "count saturation");

    // sums and worst completion, one flow in each flow bank
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 140; k++) begin
        exchange = frames::make_exchange(flows[4 + b], (b << 8) | (64 + k % 64), 1'(k));
        send(b, frames::command(exchange, 32'h1000_0000));
        send(b, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'h0000_0000));
      end
    end
    wait_quiet(40);
    for (int b = 0; b < 4; b++) begin
      if (flows[4 + b].slot % 4 != b)
        error($sformatf("bench setup: sum saturation flow %0d is in flow bank %0d", 4 + b, flows[4 + b].slot % 4));
      check_word(TABLE_FLOW, flows[4 + b].slot, $sformatf("sum saturation in flow bank %0d", b));
    end

    // first-response delay, stamp and response
    exchange = frames::make_exchange(flows[2], 600, 1'b1);
    send_wait(1, frames::command(exchange, 32'h0100_0000));
    send_wait(1, frames::frame(exchange, TYPE_XFER_READY, 1'b1, 32'h3100_0000));
    check_word(TABLE_EXCHANGE, 600, "delay saturation");
    send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'h3200_0000));
    check_word(TABLE_FLOW, flows[2].slot, "delay saturation");

    // timestamp wrap
    exchange = frames::make_exchange(flows[3], 601, 1'b0);
    send_wait(2, frames::command(exchange, 32'hFFFF_FF00));
    send_wait(2, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, 32'hFFFF_FF80));
    check_word(TABLE_EXCHANGE, 601, "wrap");
    send_wait(2, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'h0000_0100));
    check_word(TABLE_FLOW, flows[3].slot, "wrap");
    check_counters("saturation");
  endtask

  // ------------------------------------------------------------------------
  // Test: sweep
  // ------------------------------------------------------------------------
  // Time since the last accept on a port, in engine nanoseconds
  function automatic real since_accept(int port);
    return real'(edge_count - accept_log[port][$]) * NS_PER_CYCLE;
  endfunction

  function automatic int last_port();
    int port;
    port = 0;
    for (int p = 1; p < 4; p++)
      if (accept_log[p].size() > 0 && (accept_log[port].size() == 0 || accept_log[p][$] > accept_log[port][$]))
        port = p;
    return port;
  endfunction

  task automatic wait_engine_ns(input int port, input real age);
    while (since_accept(port) < age)
      @(posedge clk);
  endtask

  task automatic expect_open(input int index, input string where);
    if (model.exchange_state[index][1:0] == CODE_FREE)
      error($sformatf("bench setup: %s entry %0d is free in the model", where, index));
    check_word(TABLE_EXCHANGE, index, where);
  endtask

  task automatic expect_timed_out(input int indexes [$], input string where);
    foreach (indexes[k])
      model.sweep_close(indexes[k]);
    foreach (indexes[k])
      check_word(TABLE_EXCHANGE, indexes[k], where);
    check_register(TIMEOUTS, model.timeouts, where);
  endtask

  task automatic test_sweep();
    flow_t     flows [$];
    int        itl_indexes [$];
    exchange_t live;
    exchange_t stamped;
    exchange_t untracked;
    exchange_t probe;
    flow_t     stranger;
    bit [31:0] base;
    int        spread [$];

    for (int k = 0; k < 4; k++)
      itl_indexes.push_back(k * 200 + 9);
    allocate_flows(flows, itl_indexes);
    reg_write_word(SWEEP_TIMEOUT, 32'd5000);
    reg_write_word(CONTROL, 32'h3);

    // out-of-order port timestamps
    live  = frames::make_exchange(flows[0], 100, 1'b0);
    probe = frames::make_exchange(flows[1], 101, 1'b0);
    send_wait(0, frames::command(live, 32'd1_000_010));
    send_wait(1, frames::frame(probe, TYPE_RESPONSE, 1'b1, 32'd1_000_002));
    wait_engine_ns(1, 2500.0);
    expect_open(100, "older timestamp on another port");
    check_register(TIMEOUTS, 32'd0, "older timestamp on another port");
    wait_engine_ns(1, 5000.0 + SWEEP_PASS_NS + SWEEP_MARGIN_NS);
    expect_timed_out('{100}, "aged out after out-of-order timestamps");

    // across the wrap, with stamped and untracked entries, traffic stopped
    stranger  = frames::conflicting_flow(flows[2]);
    live      = frames::make_exchange(flows[0], 110, 1'b0);
    stamped   = frames::make_exchange(flows[1], 111, 1'b1);
    untracked = frames::make_exchange(stranger, 112, 1'b0);
    base      = 32'hFFFF_FE00;
    send_wait(0, frames::command(live, base));
    send_wait(0, frames::command(stamped, base));
    send_wait(0, frames::frame(stamped, TYPE_XFER_READY, 1'b1, base));

    // Entries spread over the table age out together, so a pass longer than
    // 1,024 cycles leaves the last ones open at the check.
    spread = '{110, 111, 112};
    for (int q = 1; q < 8; q++) begin
      spread.push_back(110 + 128 * q);
      send(q % 4, frames::command(frames::make_exchange(flows[q % 4], 110 + 128 * q, 1'(q)), base));
    end
    wait_quiet(24);
    send_wait(0, frames::command(untracked, base));
    wait_engine_ns(0, 2500.0);
    expect_open(110, "across the wrap");
    expect_open(111, "across the wrap");
    expect_open(112, "across the wrap");
    wait_engine_ns(0, 5000.0 + SWEEP_PASS_NS + SWEEP_MARGIN_NS);
    expect_timed_out(spread, "traffic stopped across the wrap");

    // a 3.0 s gap in timestamps with the 0.1 s timeout
    reg_write_word(SWEEP_TIMEOUT, 32'h05F5_E100);
    probe = frames::make_exchange(flows[1], 120, 1'b0);
    send_wait(1, frames::command(probe, 32'd1000));
    send_wait(1, frames::frame(probe, TYPE_ABORT, 1'b0, 32'd1010));
    repeat (200) @(posedge clk);
    live = frames::make_exchange(flows[2], 121, 1'b1);
    send_wait(2, frames::command(live, 32'd3_000_000_000));
    wait_engine_ns(2, 3000.0);
    expect_open(121, "command after a 3.0 s gap");
    check_register(TIMEOUTS, model.timeouts, "command after a 3.0 s gap");
    send_wait(2, frames::frame(live, TYPE_RESPONSE, 1'b1, 32'd3_000_000_400));

    // first event near 2^31 after a core reset
    stop_traffic();
    core_reset(6);
    wait_ready();
    reg_write_word(CONTROL, 32'h3);
    live = frames::make_exchange(frames::make_flow(77), 130, 1'b0);
    send_wait(3, frames::command(live, 32'h8000_0100));
    wait_engine_ns(3, 3000.0);
    expect_open(130, "first event near 2^31 after reset");
    check_register(TIMEOUTS, 32'd0, "first event near 2^31 after reset");

    // same with a short timeout: time must move on without traffic
    reg_write_word(SWEEP_TIMEOUT, 32'd4000);
    wait_engine_ns(3, 4000.0 + SWEEP_PASS_NS + SWEEP_MARGIN_NS);
    expect_timed_out('{130}, "first event near 2^31, traffic stopped");

    // Entries 16 apart over the whole table age out together. The last is
    // visited within one pass, so TIMEOUTS read once just after that pass
    // finds a sweep a few percent slow still short. Each round meets the
    // sweep pointer at another place.
    reg_write_word(SWEEP_TIMEOUT, 32'd3000);
    for (int round = 0; round < 3; round++) begin
      repeat (1 + 337 * round) @(posedge clk);
      base = 32'h4000_0000 + 32'(round) * 32'h0100_0000;
      spread.delete();
      for (int k = 0; k < 1024 / SWEEP_SPACING; k++) begin
        spread.push_back(SWEEP_SPACING * k + k % 4);
        send(k % 4, frames::command(frames::make_exchange(flows[k % 4], spread[k], 1'(k)), base));
      end
      wait_quiet(0);
      wait_engine_ns(last_port(), 3000.0 - 50.0);
      check_register(TIMEOUTS, model.timeouts, $sformatf("dense entries, round %0d, before they age out", round));
      wait_engine_ns(last_port(), 3000.0 + SWEEP_PASS_NS + SWEEP_CHECK_NS);
      check_register(TIMEOUTS, model.timeouts + 32'(spread.size()),
                     $sformatf("dense entries, round %0d, one pass after they aged out", round));
      expect_timed_out(spread, $sformatf("dense entries, round %0d", round));
    end
    check_counters("sweep");
  endtask

  // ------------------------------------------------------------------------
  // Test: outliers
  // ------------------------------------------------------------------------
  task automatic test_outliers();
    flow_t     flows [$];
    int        itl_indexes [$];
    exchange_t exchange;
    int        delivered;
    int        drops;

    for (int k = 0; k < 8; k++)
      itl_indexes.push_back(k * 111 + 2);
    allocate_flows(flows, itl_indexes);

    // threshold edges
    set_threshold(32'd1000);
    for (int k = 0; k < 6; k++) begin
      exchange = frames::make_exchange(flows[k % 2], 200 + k, 1'(k));
      send(k % 4, frames::command(exchange, 32'd50_000));
      send(k % 4, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd50_000 + 32'd998 + 32'(k)));
      wait_quiet(30);
    end
    set_threshold(32'd0);
    exchange = frames::make_exchange(flows[2], 210, 1'b0);
    send_wait(0, frames::command(exchange, 32'd60_000));
    send_wait(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd60_000));
    set_threshold(32'hFFFF_FFFE);
    exchange = frames::make_exchange(flows[2], 211, 1'b1);
    send_wait(0, frames::command(exchange, 32'd70_000));
    send_wait(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd70_000 - 32'd1));
    if (received_outliers != 4)
      error($sformatf("threshold: %0d outlier records, expected 4", received_outliers));
    check_no_outliers_left("threshold");

    // back-pressure on outlier_ready
    set_threshold(32'd10);
    outlier_ready_percent = 30;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 12; k++) begin
        exchange = frames::make_exchange(flows[2 + p], (p << 8) | (300 + k) % 256, 1'(k));
        send(p, frames::command(exchange, 32'd80_000));
        send(p, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd80_020 + 32'(k)), 6);
      end
    wait_quiet(200);
    outlier_ready_percent = 100;
    repeat (20) @(posedge clk);
    check_counters("back-pressure");
    check_flows(flows, "back-pressure");

    // full queue: drop and count, never stall
    delivered = received_outliers;
    drops  = skipped_outliers + expected.size();
    outlier_ready_percent = 0;
    repeat (4) @(posedge clk);
    for (int k = 0; k < QUEUE_RECORDS + 3; k++) begin
      exchange = frames::make_exchange(flows[6], 400 + k, 1'b0);
      send(1, frames::command(exchange, 32'd90_000));
      send(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd90_100 + 32'(k)));
    end
    wait_quiet(40);
    if (!outlier_valid)
      error("outlier_valid low with a full queue");
    check_register(OUTLIER_DROPS, 32'(drops + 3), "full queue");
    outlier_ready_percent = 100;
    repeat (40) @(posedge clk);
    if (received_outliers - delivered != QUEUE_RECORDS)
      error($sformatf("full queue delivered %0d records, expected %0d", received_outliers - delivered, QUEUE_RECORDS));
    if (skipped_outliers + expected.size() != drops + 3)
      error($sformatf("full queue: %0d records undelivered, expected %0d", skipped_outliers + expected.size(),
                      drops + 3));
    check_counters("full queue");
    check_word(TABLE_FLOW, flows[6].slot, "full queue");
  endtask

  // ------------------------------------------------------------------------
  // Test: core_reset
  // ------------------------------------------------------------------------
  task automatic test_core_reset();
    flow_t      flows [$];
    flow_t      fresh [$];
    int         itl_indexes [$];
    exchange_t  exchange;
    exchange_t  opened [4][$];
    bit [31:0]  data;
    bit [31:0]  value;
    realtime    fall_time;
    realtime    ack_time;
    int         offsets [] = '{0, 3, 6, 9, 12, 16, 20, 24, 30, 40, 55, 70};
    int         bist_starts_before;
    int         bist_starts_held;

    set_threshold(32'd5);
    for (int k = 0; k < 16; k++)
      itl_indexes.push_back(k * 64);
    allocate_flows(flows, itl_indexes, 2);

    // open exchanges on bank 0, then respond on all ports to fill the buffers
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 48; j++) begin
        opened[p].push_back(frames::make_exchange(flows[(j % 4) * 4], (p << 8) | (j << 2), 1'(j)));
        send(p, frames::command(opened[p][$], 32'd1000));
      end
    wait_quiet(30);
    // The outlier port is held off so that records wait there when the reset hits.
    outlier_ready_percent = 0;
    for (int p = 0; p < 4; p++)
      foreach (opened[p][j])
        send(p, frames::frame(opened[p][j], TYPE_RESPONSE, 1'b1, 32'd1100 + 32'(j)));
    repeat (60) @(posedge clk);
    core_reset(8);
    stop_traffic();
    outlier_ready_percent = 100;
    if (!outlier_valid_before_reset)
      error("bench setup: no outlier record waiting in the cycle before the core reset");
    wait_ready();
    $display("FIGURE ready_after_reset_cycles %0d", ready_delay);
    if (ready_delay > CLEAR_CYCLES + 16)
      error($sformatf("ready rose %0d cycles after the core reset, expected about %0d", ready_delay,
                      CLEAR_CYCLES + 2));
    wait_quiet(30);
    check_counters("after core reset");
    for (int p = 0; p < 4; p++)
      check_word(TABLE_EXCHANGE, opened[p][$].index, "after core reset");
    check_word(TABLE_ITL, flows[0].itl_index, "after core reset");

    // first response after the clear updates a zero record
    itl_indexes = '{64};
    allocate_flows(fresh, itl_indexes, 3);
    exchange = frames::make_exchange(fresh[0], 0, 1'b0);
    send_wait(0, frames::command(exchange, 32'd2000));
    send_wait(0, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd2040));
    check_word(TABLE_FLOW, 0, "first update after core reset");
    check_word(TABLE_FLOW, 4, "after core reset");
    check_no_outliers_left("after core reset");

    // core reset in each phase of a register write
    foreach (offsets[k]) begin
      value = 32'h1234_0000 + 32'(k);
      fork
        reg_access(1'b1, OUTLIER_THRESHOLD, value, data);
        begin
          @(posedge reg_req);
          #(real'(offsets[k]) + 0.13);
          fall_time = $realtime;
          core_reset(4);
        end
      join
      ack_time = last_ack_time;
      wait_ready();
      reg_read(OUTLIER_THRESHOLD, data);
      if (ack_time < fall_time + 16.0) begin
        if (data != 32'hFFFF_FFFF)
          error($sformatf("write acknowledged before a core reset at +%0d ns reads %08h after it, expected the reset value",
                          offsets[k], data));
      end else if (ack_time >= ready_rise_time) begin
        if (data != value)
          error($sformatf("write held over a core reset at +%0d ns (reg_ack %0.1f ns after rst_n fell) reads %08h, expected %08h",
                          offsets[k], ack_time - fall_time, data, value));
      end else begin
        error($sformatf("write acknowledged %0.1f ns into a core reset at +%0d ns", ack_time - fall_time,
                        offsets[k]));
      end
    end

    // core reset in each phase of a register read
    foreach (offsets[k]) begin
      send_wait(0, frames::frame(frames::make_exchange(flows[0], 5, 1'b0), TYPE_ABORT, 1'b0, 32'd3000));
      fork
        reg_access(1'b0, EVENTS_PORT0, 32'd0, data);
        begin
          @(posedge reg_req);
          #(real'(offsets[k]) + 0.47);
          fall_time = $realtime;
          core_reset(4);
        end
      join
      ack_time = last_ack_time;
      wait_ready();
      if (ack_time < fall_time + 16.0) begin
        if (data != 1)
          error($sformatf("read acknowledged before a core reset at +%0d ns returned %08h, expected 1", offsets[k], data));
      end else if (ack_time >= ready_rise_time) begin
        if (data != 0)
          error($sformatf("read held over a core reset at +%0d ns returned %08h, expected 0", offsets[k], data));
      end else begin
        error($sformatf("read acknowledged %0.1f ns into a core reset at +%0d ns", ack_time - fall_time,
                        offsets[k]));
      end
    end

    // core reset in each phase of a BIST start
    foreach (offsets[k]) begin
      bit [31:0] status;
      int        polls;
      fork
        reg_access(1'b1, CONTROL, 32'h5, data);
        begin
          @(posedge reg_req);
          #(real'(offsets[k]) + 0.29);
          fall_time = $realtime;
          core_reset(4);
        end
      join
      ack_time = last_ack_time;
      wait_ready();
      if (ack_time < fall_time + 16.0) begin
        bist_starts_before++;
        repeat (40) @(posedge clk);
        check_register(STATUS, 32'h1, $sformatf("BIST start acknowledged before a core reset at +%0d ns", offsets[k]));
        if (event_ready != 4'hF)
          error($sformatf("BIST start acknowledged before a core reset at +%0d ns: ready %b after the clear",
                          offsets[k], event_ready));
      end else if (ack_time >= ready_rise_time) begin
        bist_starts_held++;
        polls = 0;
        do begin
          reg_read(STATUS, status);
          polls++;
        end while (!status[3] && polls < 400);
        if (status[4:2] != 3'b010)
          error($sformatf("BIST start held over a core reset at +%0d ns: STATUS %08h, expected one finished run",
                          offsets[k], status));
        wait_ready();
      end else begin
        error($sformatf("BIST start acknowledged %0.1f ns into a core reset at +%0d ns", ack_time - fall_time,
                        offsets[k]));
      end
    end

    $display("NOTE BIST starts around a core reset: %0d acknowledged before it, %0d held over it", bist_starts_before,
             bist_starts_held);

    // an access in the first cycle after the core serves again
    core_reset(5);
    wait_ready();
    reg_write_word(OUTLIER_THRESHOLD, 32'h0000_7777);
    check_register(OUTLIER_THRESHOLD, 32'h0000_7777, "first access after core reset");
    core_reset(5);
    wait_ready();
    check_register(CONTROL, 32'h1, "first read after core reset");
    check_register(SWEEP_TIMEOUT, 32'h05F5_E100, "after core reset");
  endtask

  // ------------------------------------------------------------------------
  // Test: reg_reset
  // ------------------------------------------------------------------------
  task automatic cut_access(input bit write, input bit [11:0] address, input bit [31:0] data, input int cycles);
    reg_step();
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    repeat (cycles) @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset();
    flow_t      flows [$];
    int         itl_indexes [$];
    exchange_t  exchange;
    bit [31:0]  data;
    bit [127:0] word;

    for (int k = 0; k < 4; k++)
      itl_indexes.push_back(k * 256 + 17);
    allocate_flows(flows, itl_indexes);
    set_threshold(32'hABCD_0001);

    // core traffic goes on throughout
    for (int k = 0; k < 400; k++) begin
      exchange = frames::make_exchange(flows[k % 4], (k % 4) << 8 | (k % 200), 1'(k));
      send(k % 4, frames::command(exchange, 32'd1000 + 32'(k)), 40);
      send(k % 4, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd1100 + 32'(k)), 40);
    end

    for (int cycles = 0; cycles < 12; cycles++) begin
      // read cut, then a read
      cut_access(1'b0, SWEEP_TIMEOUT, 32'd0, cycles);
      check_register(OUTLIER_THRESHOLD, 32'hABCD_0001, $sformatf("read after a read cut at %0d", cycles));

      // indirect access cut, then a read
      cut_access(1'b1, INDIRECT_CONTROL, {18'b0, 2'd2, 2'b0, 10'(flows[1].slot)}, cycles);
      check_register(OUTLIER_THRESHOLD, 32'hABCD_0001, $sformatf("read after an indirect cut at %0d", cycles));

      // write cut, then a write
      cut_access(1'b1, SWEEP_TIMEOUT, 32'h0000_1000 + 32'(cycles), cycles);
      reg_write_word(OUTLIER_THRESHOLD, 32'h5A5A_0000 + 32'(cycles));
      check_register(OUTLIER_THRESHOLD, 32'h5A5A_0000 + 32'(cycles), $sformatf("write after a write cut at %0d", cycles));
      reg_write_word(OUTLIER_THRESHOLD, 32'hABCD_0001);
      reg_read(SWEEP_TIMEOUT, data);
      if (data != 32'h0000_1000 + 32'(cycles) && data != 32'h05F5_E100)
        error($sformatf("write cut at %0d left SWEEP_TIMEOUT at %08h", cycles, data));
      reg_write_word(SWEEP_TIMEOUT, 32'h05F5_E100);

      // write cut, then a read of another register
      cut_access(1'b1, OUTLIER_THRESHOLD, 32'hABCD_0001, cycles);
      check_register(SWEEP_TIMEOUT, 32'h05F5_E100, $sformatf("read after a write cut at %0d", cycles));
    end
    model.outlier_threshold = 32'hABCD_0001;

    wait_quiet(40);
    check_counters("register-port reset");
    check_flows(flows, "register-port reset");
    indirect_read(TABLE_NONE, 0, 1'b0, word);
    if (word != 0)
      error($sformatf("table 3 access returned %032h", word));

    // An indirect access waits for BIST, so the core still holds it when
    // the register-port reset ends and the next request must wait for it.
    reg_write_word(CONTROL, 32'h5);
    bist_watch = 1'b1;
    cut_access(1'b1, INDIRECT_CONTROL, {18'b0, 2'd2, 2'b0, 10'(flows[1].slot)}, 3);
    check_register(OUTLIER_THRESHOLD, 32'hABCD_0001, "read after an indirect access held by BIST was cut");
    wait_ready();
    check_counters("register-port reset during BIST");
    check_flows(flows, "register-port reset during BIST");
  endtask

  // ------------------------------------------------------------------------
  // Test: bist
  // ------------------------------------------------------------------------
  // The macro model of make sim takes a stuck cell in every macro whose
  // path contains +stuck_at_macro, and each such macro must show in its own
  // bit of BIST_FAIL.
  function automatic bit [11:0] stuck_macros();
    string macros [12] = '{"u_xch_bank0", "u_xch_bank1", "u_xch_bank2", "u_xch_bank3",
                           "u_itl_bank0", "u_itl_bank1", "u_itl_bank2", "u_itl_bank3",
                           "u_flow_bank0", "u_flow_bank1", "u_flow_bank2", "u_flow_bank3"};
    string target;
    string path;
    bit [11:0] found;
    found = '0;
    if (!$value$plusargs("stuck_at_macro=%s", target))
      return found;
    for (int m = 0; m < 12; m++) begin
      path = {macros[m], ".u_sram.u_macro"};
      for (int i = 0; i + target.len() <= path.len(); i++)
        if (path.substr(i, i + target.len() - 1) == target)
          found[m] = 1'b1;
    end
    return found;
  endfunction

  task automatic check_bist_result(input bit [11:0] failing, input string where);
    bit [31:0] status;
    check_register(BIST_FAIL, {20'b0, failing}, where);
    reg_read(STATUS, status);
    if (status[4] != (failing != 0))
      error($sformatf("%s: STATUS %08h, bist_fail expected %0d", where, status, failing != 0));
  endtask

  task automatic test_bist();
    flow_t      flows [$];
    flow_t      after [$];
    flow_t      port_flows [4][$];
    int         indexes [4][$];
    int         itl_indexes [$];
    exchange_t  opened [4][$];
    bit [31:0]  status;
    bit [31:0]  stamp [4];
    int         ack_edge;
    int         polls;
    bit         busy_seen;
    realtime    start_time;
    realtime    run_ns [2];
    bit [11:0]  failing;

    failing = stuck_macros();
    if (failing != 0)
      $display("NOTE BIST with stuck cells in macros %03h of BIST_FAIL", failing);

    set_threshold(32'd30);
    for (int k = 0; k < 16; k++)
      itl_indexes.push_back(k * 61 + 4);
    allocate_flows(flows, itl_indexes);

    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 200; j++) begin
        opened[p].push_back(frames::make_exchange(flows[(j * 4 + p) % 16], (p << 8) | j, 1'(j)));
        send(p, frames::command(opened[p][$], 32'd1000));
      end
    wait_quiet(30);
    for (int p = 0; p < 4; p++)
      foreach (opened[p][j]) begin
        send(p, frames::frame(opened[p][j], TYPE_FIRST_DATA, 1'b1, 32'd1010 + 32'(j)));
        send(p, frames::frame(opened[p][j], TYPE_RESPONSE, 1'b1, 32'd1040 + 32'(j)));
      end

    // start BIST under traffic
    repeat (100) @(posedge clk);
    reg_write_word(CONTROL, 32'h5);
    ack_edge   = edge_count;
    bist_watch = 1'b1;
    stop_traffic();
    reg_write_word(CONTROL, 32'h5);
    busy_seen = 1'b0;
    polls     = 0;
    do begin
      reg_read(STATUS, status);
      if (status[2])
        busy_seen = 1'b1;
      polls++;
    end while (!status[3] && polls < 400);
    if (!status[3])
      error($sformatf("BIST not done, STATUS %08h", status));
    if (status[4] != (failing != 0))
      error($sformatf("BIST under traffic: STATUS %08h, bist_fail expected %0d", status, failing != 0));
    if (!busy_seen)
      error("STATUS.bist_busy never seen");
    wait_ready();
    if (bist_watch)
      error("ready rose with the bench still watching BIST");
    if (bist_end_edge - ack_edge < 2560 + CLEAR_CYCLES)
      error($sformatf("ready came back %0d cycles after BIST start, March C- and the clear take %0d",
                      bist_end_edge - ack_edge, 2560 + CLEAR_CYCLES));
    check_bist_result(failing, "BIST under traffic");
    check_register(CONTROL, 32'h1, "BIST start reads 0");

    // completed events, cleared tables, kept counters
    wait_quiet(40);
    check_no_outliers_left("events accepted before BIST");
    check_counters("after BIST");
    check_flows(flows, "after BIST");
    for (int p = 0; p < 4; p++)
      check_word(TABLE_EXCHANGE, opened[p][0].index, "after BIST");

    // traffic again
    itl_indexes.delete();
    for (int k = 0; k < 16; k++)
      itl_indexes.push_back(k * 61 + 4 + 1);
    allocate_flows(after, itl_indexes);
    foreach (after[k])
      port_flows[k % 4].push_back(after[k]);
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 256; j++)
        indexes[p].push_back((p << 8) | j);
      stamp[p] = 32'd9000;
      queue_groups(p, port_flows[p], indexes[p], 20, stamp[p]);
    end
    wait_quiet(60);
    check_no_outliers_left("after BIST");
    check_counters("traffic after BIST");
    check_flows(after, "traffic after BIST");

    // second start during a quiet BIST run
    for (int again = 0; again < 2; again++) begin
      reg_write_word(CONTROL, 32'h5);
      start_time = last_ack_time;
      bist_watch = 1'b1;
      do
        reg_read(STATUS, status);
      while (!status[2] && bist_watch);
      if (!status[2])
        error("bench setup: STATUS.bist_busy not seen in a quiet BIST run");
      if (again)
        reg_write_word(CONTROL, 32'h5);
      wait_ready();
      @(posedge clk);
      if (bist_watch)
        error("ready rose with the bench still watching BIST");
      run_ns[again] = bist_end_time - start_time;
    end
    $display("NOTE BIST run %0.1f ns alone, %0.1f ns with a second start", run_ns[0], run_ns[1]);
    if (run_ns[1] > run_ns[0] + BIST_JITTER_NS || run_ns[1] < run_ns[0] - BIST_JITTER_NS)
      error($sformatf("a start written during BIST changed the run from %0.1f ns to %0.1f ns", run_ns[0], run_ns[1]));
    check_bist_result(failing, "BIST restart");
    check_counters("BIST restart");
  endtask

  // ------------------------------------------------------------------------
  // Test: random
  // ------------------------------------------------------------------------
  task automatic test_random();
    flow_t      flows [$];
    flow_t      port_flows [4][$];
    flow_t      strangers [4][$];
    int         itl_indexes [$];
    exchange_t  open_list [4][$];
    exchange_t  exchange;
    bit [31:0]  stamp [4];
    bit [127:0] word;
    int         choice;
    int         pick;
    int         touched [$];

    set_threshold(32'($urandom_range(20, 400)));
    reg_write_word(SWEEP_TIMEOUT, 32'h7FFF_FFFF);
    reg_write_word(CONTROL, 32'h3);
    for (int k = 0; k < 64; k++)
      itl_indexes.push_back((k * 97 + seed) % 1024);
    allocate_flows(flows, itl_indexes, 1023);
    foreach (flows[k]) begin
      port_flows[k % 4].push_back(flows[k]);
      if (k < 16)
        strangers[k % 4].push_back(frames::conflicting_flow(flows[k]));
    end

    idle_percent          = $urandom_range(0, 40);
    outlier_ready_percent = $urandom_range(10, 100);
    for (int p = 0; p < 4; p++) begin
      stamp[p] = 32'd1_000_000 + 32'($urandom_range(1000));
      for (int n = 0; n < 1500; n++) begin
        choice = $urandom_range(99);
        stamp[p] += 32'($urandom_range(1, 30));
        if (choice < 30 || open_list[p].size() == 0) begin
          if (choice % 10 == 0)
            exchange = frames::make_exchange(strangers[p][$urandom_range(strangers[p].size() - 1)],
                                     (p << 8) | $urandom_range(255), 1'($urandom));
          else
            exchange = frames::make_exchange(port_flows[p][$urandom_range(port_flows[p].size() - 1)],
                                     (p << 8) | $urandom_range(255), 1'($urandom));
          send(p, frames::command(exchange, stamp[p]), $urandom_range(3) == 0 ? $urandom_range(4) : 0);
          open_list[p].push_back(exchange);
          touched.push_back(exchange.index);
        end else begin
          pick     = $urandom_range(open_list[p].size() - 1);
          exchange = open_list[p][pick];
          if (choice < 55) begin
            send(p, frames::frame(exchange, $urandom_range(1) ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'($urandom),
                          stamp[p] + 32'($urandom_range(2000))));
          end else if (choice < 85) begin
            send(p, frames::frame(exchange, TYPE_RESPONSE, 1'b1, stamp[p] + 32'($urandom_range(3000))));
            open_list[p].delete(pick);
          end else if (choice < 91) begin
            send(p, frames::frame(exchange, TYPE_ABORT, 1'($urandom), stamp[p]));
            open_list[p].delete(pick);
          end else if (choice < 96) begin
            exchange.ox_id[15:10] ^= 6'h15;
            send(p, frames::frame(exchange, 3'($urandom_range(2, 5)), 1'($urandom), stamp[p]));
          end else begin
            word = frames::frame(exchange, TYPE_RESPONSE, 1'b1, stamp[p]);
            word[47:45] = 3'($urandom_range(6, 7));
            send(p, word);
          end
        end
      end
    end

    // ITL words are read-only here, so they can be checked under traffic
    for (int k = 0; k < 12; k++) begin
      repeat ($urandom_range(50, 400)) @(posedge clk);
      check_word(TABLE_ITL, flows[$urandom_range(flows.size() - 1)].itl_index, "random, under traffic");
    end
    wait_quiet(80);
    idle_percent          = 0;
    outlier_ready_percent = 100;
    repeat (40) @(posedge clk);

    check_counters("random");
    check_flows(flows, "random");
    for (int k = 0; k < 48; k++)
      check_word(TABLE_EXCHANGE, touched[$urandom_range(touched.size() - 1)], "random");
    $display("NOTE random: %0d events, %0d outlier records, %0d dropped", accepted_total, received_outliers,
             skipped_outliers + expected.size());
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "forwarding": test_forwarding();
      "one_bank":   test_one_bank();
      "exchanges":  test_exchanges();
      "saturation": test_saturation();
      "sweep":      test_sweep();
      "outliers":   test_outliers();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "bist":       test_bist();
      "random":     test_random();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_bench();
  end

  // Watchdog, well above the longest run
  initial begin
    #3ms;
    error("watchdog expired");
    finish_bench();
  end

endmodule
