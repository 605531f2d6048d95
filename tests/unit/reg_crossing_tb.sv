// ============================================================================
// reg_crossing_tb.sv : register port crossing unit testbench
// ============================================================================

module reg_crossing_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int CLK_HIGH_PS      = 572;
  localparam int CLK_LOW_PS       = 573;
  localparam int REG_HALF_PS      = 2000;
  localparam int REG_PERIOD_PS    = 4000;
  localparam int CLEAR_CYCLES     = 256;
  localparam int HOLDOFF_CYCLES   = 4;
  localparam int WAIT_LIMIT       = 5000;
  localparam int RANDOM_ACCESSES  = 3000;
  localparam int REG_RESET_LOOPS  = 800;
  localparam int CORE_RESET_LOOPS = 400;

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
  localparam logic [11:0] ADDR_COUNTER0          = 12'h010;
  localparam logic [11:0] ADDR_SLOTS_USED        = 12'h01C;
  localparam logic [31:0] INDIRECT_CONTROL_MASK  = 32'h0001_33FF;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic         clk               = 1'b0;
  logic         reg_clk           = 1'b0;
  logic         rst_n             = 1'b0;
  logic         reg_rst_n         = 1'b0;
  logic         scan_en           = 1'b0;
  logic         core_rst;
  logic         reg_rst;

  logic         reg_req           = 1'b0;
  logic         reg_write         = 1'b0;
  logic [11:0]  reg_addr          = '0;
  logic [31:0]  reg_wdata         = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         xreq_level;
  logic         xwrite;
  logic [11:0]  xaddr;
  logic [31:0]  xwdata;
  logic         xactive_level;
  logic         xack_level;
  logic [31:0]  xrdata;

  logic         ctrl_enable;
  logic         ctrl_sweep_enable;
  logic         bist_request;
  logic [31:0]  outlier_threshold;
  logic [30:0]  sweep_timeout;
  logic         ind_req;
  logic [1:0]   ind_table;
  logic [9:0]   ind_index;
  logic         ind_clear;
  logic         ind_done          = 1'b0;
  logic [127:0] ind_data          = '0;

  logic         core_serving      = 1'b0;
  logic [3:0]   status_bits       = '0;
  logic [11:0]  fail_bits         = '0;
  logic [10:0]  slots             = '0;
  logic [11:0]  increment         = '0;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  reset_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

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
    .rst                  (core_rst),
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
    .status_running       (status_bits[0]),
    .status_bist_busy     (status_bits[2]),
    .status_bist_done     (status_bits[3]),
    .bist_fail            (fail_bits),
    .slots_used           (slots),
    .inc_events           (increment[3:0]),
    .inc_malformed        (increment[4]),
    .inc_orphans          (increment[5]),
    .inc_untracked_opened (increment[6]),
    .inc_untracked_closed (increment[7]),
    .inc_replaced         (increment[8]),
    .inc_timeouts         (increment[9]),
    .inc_aborts           (increment[10]),
    .inc_outlier_drops    (increment[11])
  );

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         enable;
    logic         sweep;
    logic [31:0]  threshold;
    logic [30:0]  timeout;
    logic [31:0]  ind_control;
    logic [127:0] ind_data;
  } model_t;

  model_t      model;
  model_t      model_before_reset;
  int unsigned bist_pulses;
  int unsigned bist_min;
  int unsigned bist_max;
  int unsigned ind_starts;
  int unsigned ind_min;
  int unsigned ind_max;
  int unsigned count [12];
  int unsigned count_at_reset [12];
  int unsigned core_resets;
  bit          served_since_reset;
  bit          holds_enabled;
  bit          traffic_enabled;
  bit          checks_on;

  function automatic model_t reset_model();
    model_t m;
    m.enable      = 1'b1;
    m.sweep       = 1'b0;
    m.threshold   = 32'hFFFF_FFFF;
    m.timeout     = 31'h05F5_E100;
    m.ind_control = '0;
    m.ind_data    = '0;
    return m;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h45D9_F3B5;
    x = x ^ (x >> 13);
    x = x * 32'h2C1B_3C6D;
    return x ^ (x >> 15);
  endfunction

  function automatic logic [127:0] indirect_word(logic [1:0] table_id, logic [9:0] index, logic clear);
    logic [31:0] key;
    key = {17'd0, clear, table_id, 2'd0, index};
    return {mix(key ^ 32'h3000_0000), mix(key ^ 32'h2000_0000), mix(key ^ 32'h1000_0000), mix(key)};
  endfunction

  function automatic model_t written_model(model_t m, logic [11:0] addr, logic [31:0] wdata);
    logic [1:0] table_id;
    table_id = wdata[13:12];
    case (addr)
      ADDR_CONTROL: begin
        m.enable = wdata[0];
        m.sweep  = wdata[1];
      end
      ADDR_OUTLIER_THRESHOLD: begin
        m.threshold = wdata;
      end
      ADDR_SWEEP_TIMEOUT: begin
        m.timeout = wdata[30:0];
      end
      ADDR_INDIRECT_CONTROL: begin
        m.ind_control = wdata & INDIRECT_CONTROL_MASK;
        if (table_id == 2'd3) begin
          m.ind_data = '0;
        end else begin
          m.ind_data = indirect_word(table_id, wdata[9:0], wdata[16] && table_id == 2'd2);
        end
      end
      default: begin
      end
    endcase
    return m;
  endfunction

  function automatic bit is_counter(logic [11:0] addr);
    return addr[11:4] == 8'h01 && addr[3:0] < 4'd12;
  endfunction

  function automatic logic [31:0] expected_value(model_t m, logic [11:0] addr);
    case (addr)
      ADDR_CONTROL:           return {30'd0, m.sweep, m.enable};
      ADDR_STATUS:            return {27'd0, |fail_bits, status_bits[3:2], 1'b0, status_bits[0]};
      ADDR_BIST_FAIL:         return {20'd0, fail_bits};
      ADDR_OUTLIER_THRESHOLD: return m.threshold;
      ADDR_SWEEP_TIMEOUT:     return {1'b0, m.timeout};
      ADDR_INDIRECT_CONTROL:  return m.ind_control;
      ADDR_INDIRECT_DATA0:    return m.ind_data[31:0];
      ADDR_INDIRECT_DATA1:    return m.ind_data[63:32];
      ADDR_INDIRECT_DATA2:    return m.ind_data[95:64];
      ADDR_INDIRECT_DATA3:    return m.ind_data[127:96];
      ADDR_SLOTS_USED:        return {21'd0, slots};
      default:                return 32'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Core stub
  // --------------------------------------------------------------------------

  int unsigned clear_left;
  logic        core_rst_before;
  bit          ind_pending;
  int unsigned ind_wait;
  logic [1:0]  ind_table_taken;
  logic [9:0]  ind_index_taken;
  logic        ind_clear_taken;
  logic        bist_before;

  // Core reset and counters, as the register file sees each edge
  always @(posedge clk) begin
    if (core_rst && !core_rst_before) begin
      count_at_reset     = count;
      model_before_reset = model;
      model              = reset_model();
      served_since_reset = 1'b0;
      core_resets        = core_resets + 1;
    end
    core_rst_before = core_rst;

    for (int i = 0; i < 12; i++) begin
      if (core_rst) begin
        count[i] = 0;
      end else if (increment[i]) begin
        count[i] = count[i] + 1;
      end
    end

    if (core_serving && !core_rst) begin
      served_since_reset = 1'b1;
    end
  end

  // Reset, table clear and random BIST holds
  always @(posedge clk) begin
    if (core_rst) begin
      core_serving <= 1'b0;
      clear_left = CLEAR_CYCLES;
    end else if (clear_left != 0) begin
      core_serving <= 1'b0;
      clear_left = clear_left - 1;
    end else begin
      core_serving <= 1'b1;
      if (holds_enabled && $urandom_range(0, 1499) == 0) begin
        clear_left = $urandom_range(1, 300);
      end
    end

    if (traffic_enabled && !core_rst) begin
      increment <= 12'($urandom) & 12'($urandom);
    end else begin
      increment <= '0;
    end
  end

  // Indirect accesses answered after a random delay
  always @(posedge clk) begin
    ind_done <= 1'b0;
    if (core_rst || !checks_on) begin
      ind_pending = 1'b0;
    end else if (ind_req && !ind_pending && !ind_done) begin
      ind_pending     = 1'b1;
      ind_wait        = $urandom_range(1, 40);
      ind_table_taken = ind_table;
      ind_index_taken = ind_index;
      ind_clear_taken = ind_clear;
      ind_starts      = ind_starts + 1;
      if (ind_table == 2'd3) begin
        $fatal(1, "indirect request issued for table 3");
      end
    end else if (ind_pending) begin
      if (!ind_req) begin
        $fatal(1, "indirect request withdrawn before completion");
      end
      if (ind_table != ind_table_taken || ind_index != ind_index_taken || ind_clear != ind_clear_taken) begin
        $fatal(1, "indirect request changed while pending");
      end
      ind_wait = ind_wait - 1;
      if (ind_wait == 0) begin
        ind_pending = 1'b0;
        ind_done <= 1'b1;
        ind_data <= indirect_word(ind_table_taken, ind_index_taken, ind_clear_taken);
      end
    end
  end

  // BIST request pulses
  always @(posedge clk) begin
    if (bist_request && checks_on) begin
      bist_pulses = bist_pulses + 1;
      if (bist_before) begin
        $fatal(1, "bist_request longer than one cycle");
      end
    end
    bist_before = bist_request;
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  int unsigned cycles_after_reset;
  int unsigned reset_length;
  logic        ack_before;
  logic        req_before;
  logic        rst_before;
  int unsigned two_cycle_resets;

  always @(posedge reg_clk) begin
    if (reg_rst) begin
      cycles_after_reset = 0;
      reset_length       = reset_length + 1;
    end else begin
      if (rst_before && reset_length == 2) begin
        two_cycle_resets = two_cycle_resets + 1;
      end
      if (cycles_after_reset < 1000) begin
        cycles_after_reset = cycles_after_reset + 1;
      end
      if (xreq_level && cycles_after_reset <= HOLDOFF_CYCLES && checks_on) begin
        $fatal(1, "request level raised %0d cycles after the port reset", cycles_after_reset);
      end
      reset_length = 0;
    end

    if (ack_before && req_before && !rst_before && !reg_ack && checks_on) begin
      $fatal(1, "reg_ack dropped while reg_req was high");
    end
    if (!ack_before && reg_ack && !req_before && checks_on) begin
      $fatal(1, "reg_ack raised without a request");
    end

    ack_before = reg_ack;
    req_before = reg_req;
    rst_before = reg_rst;
  end

  // --------------------------------------------------------------------------
  // Phase coverage
  // --------------------------------------------------------------------------

  // Port reset phases: 0 core active; 1 core acknowledge, port not yet;
  // 2 reg_ack high. Index 3 adds a write. The core raises its active level
  // within three clk cycles of the request level, before the next reg_clk
  // edge, so a reset never finds the request level up and the core idle here.
  int unsigned port_phase_hits [6];
  // Core reset phases: 0 request level, core idle; 1 core active and held;
  // 2 indirect pending; 3 core acknowledge, port not yet; 4 reg_ack high and
  // reg_req held; 5 host done, core still active.
  int unsigned core_phase_hits [6];
  logic        reg_rst_before;
  logic        core_rst_edge_before;

  always @(posedge reg_clk) begin
    if (reg_rst && !reg_rst_before) begin
      if (reg_ack) begin
        port_phase_hits[2 + (xwrite ? 3 : 0)]++;
      end else if (xack_level && xreq_level) begin
        port_phase_hits[1 + (xwrite ? 3 : 0)]++;
      end else if (xactive_level && xreq_level) begin
        port_phase_hits[0 + (xwrite ? 3 : 0)]++;
      end
    end
    reg_rst_before = reg_rst;
  end

  always @(posedge clk) begin
    if (core_rst && !core_rst_edge_before) begin
      if (reg_ack && reg_req) begin
        core_phase_hits[4]++;
      end else if (ind_req) begin
        core_phase_hits[2]++;
      end else if (xack_level && xreq_level) begin
        core_phase_hits[3]++;
      end else if (xactive_level && !xack_level && xreq_level) begin
        core_phase_hits[1]++;
      end else if (xreq_level) begin
        core_phase_hits[0]++;
      end else if (xactive_level) begin
        core_phase_hits[5]++;
      end
    end
    core_rst_edge_before = core_rst;
  end

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------

  bit          access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  int unsigned access_resets;
  int unsigned access_low [12];
  int unsigned accesses_done;
  int unsigned acks_before_reset;
  int unsigned acks_after_reset;

  task automatic wait_reg_cycles(int unsigned cycles);
    repeat (cycles) begin
      @(negedge reg_clk);
    end
  endtask

  // Called at a falling reg_clk edge, so the port samples stable inputs
  task automatic host_start(bit write, logic [11:0] addr, logic [31:0] wdata);
    reg_req       = 1'b1;
    reg_write     = write;
    reg_addr      = addr;
    reg_wdata     = wdata;
    access_write  = write;
    access_addr   = addr;
    access_wdata  = wdata;
    access_resets = core_resets;
    access_low    = count;
  endtask

  task automatic host_wait_ack(output logic [31:0] rdata);
    int unsigned waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fatal(1, "no acknowledge for %s of 0x%03h", access_write ? "write" : "read", access_addr);
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic host_wait_release();
    int unsigned waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fatal(1, "reg_ack held after reg_req fell");
      end
    end while (reg_ack);
  endtask

  task automatic check_perform_counts();
    if (bist_pulses < bist_min || bist_pulses > bist_max) begin
      $fatal(1, "%0d BIST requests, expected %0d to %0d", bist_pulses, bist_min, bist_max);
    end
    if (ind_starts < ind_min || ind_starts > ind_max) begin
      $fatal(1, "%0d indirect accesses, expected %0d to %0d", ind_starts, ind_min, ind_max);
    end
  endtask

  // The data of an access that a core reset cut short comes from before the
  // reset if its acknowledge reached the host before the core served again.
  task automatic check_result(logic [31:0] rdata);
    bit          reset_during;
    bit          from_before;
    bit          bist_kind;
    bit          ind_kind;
    logic [31:0] expected;
    int unsigned low;
    int unsigned high;
    int          index;

    reset_during = core_resets != access_resets;
    from_before  = reset_during && !served_since_reset;
    bist_kind    = access_write && access_addr == ADDR_CONTROL && access_wdata[2];
    ind_kind     = access_write && access_addr == ADDR_INDIRECT_CONTROL && access_wdata[13:12] != 2'd3;

    if (reset_during && from_before) begin
      acks_before_reset++;
    end else if (reset_during) begin
      acks_after_reset++;
    end

    if (access_write) begin
      if (rdata != 32'd0) begin
        $fatal(1, "write to 0x%03h returned 0x%08h", access_addr, rdata);
      end
      if (!from_before) begin
        model = written_model(model, access_addr, access_wdata);
      end
    end else if (is_counter(access_addr)) begin
      index = int'(access_addr[3:0]);
      low   = reset_during ? 0 : access_low[index];
      high  = count[index];
      if (from_before) begin
        low  = access_low[index];
        high = count_at_reset[index];
      end
      if (rdata < low || rdata > high) begin
        $fatal(1, "counter 0x%03h read %0d, expected %0d to %0d", access_addr, rdata, low, high);
      end
    end else begin
      expected = expected_value(from_before ? model_before_reset : model, access_addr);
      if (rdata !== expected) begin
        $fatal(1, "read of 0x%03h returned 0x%08h, expected 0x%08h", access_addr, rdata, expected);
      end
    end

    if (bist_kind) begin
      bist_min++;
      bist_max += (reset_during && !from_before) ? 2 : 1;
    end
    if (ind_kind) begin
      ind_min++;
      ind_max += (reset_during && !from_before) ? 2 : 1;
    end
    accesses_done++;
  endtask

  // Called at a falling reg_clk edge
  task automatic host_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    host_start(write, addr, wdata);
    host_wait_ack(rdata);
    check_result(rdata);
    host_wait_release();
    check_perform_counts();
  endtask

  // Read whose result is judged by the caller
  task automatic host_read_raw(logic [11:0] addr, output logic [31:0] rdata);
    host_start(1'b0, addr, 32'd0);
    host_wait_ack(rdata);
    host_wait_release();
  endtask

  task automatic check_outputs();
    if ($isunknown({reg_ack, reg_rdata, xreq_level, xactive_level, xack_level, ind_req, bist_request})) begin
      $fatal(1, "unknown handshake or control output");
    end
    if (ctrl_enable !== model.enable || ctrl_sweep_enable !== model.sweep) begin
      $fatal(1, "CONTROL outputs differ from the model");
    end
    if (outlier_threshold !== model.threshold || sweep_timeout !== model.timeout) begin
      $fatal(1, "threshold or timeout outputs differ from the model");
    end
    if (ind_index !== model.ind_control[9:0] || ind_table !== model.ind_control[13:12]) begin
      $fatal(1, "indirect outputs differ from the model");
    end
    if (ind_clear !== (model.ind_control[16] && model.ind_control[13:12] == 2'd2)) begin
      $fatal(1, "ind_clear differs from the model");
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic logic [11:0] random_read_addr();
    int unsigned pick;
    pick = $urandom_range(0, 99);
    if (pick < 12) begin
      return ADDR_CONTROL;
    end else if (pick < 18) begin
      return ADDR_STATUS;
    end else if (pick < 22) begin
      return ADDR_BIST_FAIL;
    end else if (pick < 34) begin
      return ADDR_OUTLIER_THRESHOLD;
    end else if (pick < 46) begin
      return ADDR_SWEEP_TIMEOUT;
    end else if (pick < 52) begin
      return ADDR_INDIRECT_CONTROL;
    end else if (pick < 64) begin
      return ADDR_INDIRECT_DATA0 + 12'($urandom_range(0, 3));
    end else if (pick < 84) begin
      return ADDR_COUNTER0 + 12'($urandom_range(0, 11));
    end else if (pick < 90) begin
      return ADDR_SLOTS_USED;
    end else if (pick < 93) begin
      return 12'($urandom_range(5, 7));
    end else if (pick < 96) begin
      return 12'($urandom_range(13, 15));
    end else begin
      return 12'($urandom_range(29, 4095));
    end
  endfunction

  function automatic logic [11:0] random_write_addr();
    int unsigned pick;
    pick = $urandom_range(0, 99);
    if (pick < 25) begin
      return ADDR_CONTROL;
    end else if (pick < 45) begin
      return ADDR_OUTLIER_THRESHOLD;
    end else if (pick < 65) begin
      return ADDR_SWEEP_TIMEOUT;
    end else if (pick < 90) begin
      return ADDR_INDIRECT_CONTROL;
    end else begin
      return random_read_addr();
    end
  endfunction

  function automatic logic [31:0] random_wdata(logic [11:0] addr);
    logic [31:0] wdata;
    wdata = $urandom;
    if (addr == ADDR_CONTROL && $urandom_range(0, 7) != 0) begin
      wdata[2] = 1'b0;
    end
    if (addr == ADDR_INDIRECT_CONTROL && $urandom_range(0, 7) == 0) begin
      wdata[13:12] = 2'd3;
    end
    return wdata;
  endfunction

  task automatic random_access();
    bit          write;
    logic [11:0] addr;
    write = $urandom_range(0, 2) == 0;
    addr  = write ? random_write_addr() : random_read_addr();
    host_access(write, addr, random_wdata(addr));
  endtask

  task automatic change_status();
    status_bits = 4'($urandom);
    fail_bits   = ($urandom_range(0, 3) == 0) ? 12'($urandom) : 12'd0;
    slots       = 11'($urandom_range(0, 1024));
  endtask

  // Write a value that differs from the current one, so that its effect shows
  function automatic logic [31:0] fresh_wdata(logic [11:0] addr);
    logic [31:0] wdata;
    wdata = random_wdata(addr);
    if (expected_value(written_model(model, addr, wdata), addr) == expected_value(model, addr)) begin
      wdata = wdata ^ 32'h0000_0101;
    end
    return wdata;
  endfunction

  // Register-port reset during access A, access B in the first cycle after it.
  // The pulse spans at least two reg_clk edges, the port's minimum. The host
  // may raise A just after the reset asserts and drops reg_req at some point
  // before the release, as a host behind its own reset synchronizer would.
  task automatic port_reset_case(bit a_write);
    logic [11:0] a_addr;
    logic [31:0] a_wdata;
    logic [11:0] b_addr;
    logic [31:0] b_wdata;
    logic [31:0] rdata;
    bit          b_write;
    int unsigned width;
    int unsigned drop;
    longint      reset_time;
    model_t      model_if_done;

    a_addr  = a_write ? random_write_addr() : random_read_addr();
    if (a_write && !(a_addr inside {ADDR_CONTROL, ADDR_OUTLIER_THRESHOLD, ADDR_SWEEP_TIMEOUT, ADDR_INDIRECT_CONTROL})) begin
      a_addr = ADDR_SWEEP_TIMEOUT;
    end
    a_wdata = a_write ? fresh_wdata(a_addr) : 32'd0;
    model_if_done = a_write ? written_model(model, a_addr, a_wdata) : model;

    // Cut access A
    width = $urandom_range(2 * REG_PERIOD_PS + 1, 4 * REG_PERIOD_PS);
    if ($urandom_range(0, 2) == 0) begin
      @(negedge reg_clk);
      #($urandom_range(0, REG_PERIOD_PS - 1));
      reset_time = $time;
      reg_rst_n  = 1'b0;
      @(negedge reg_clk);
      host_start(a_write, a_addr, a_wdata);
      drop = $urandom_range(int'($time - reset_time) + REG_PERIOD_PS, width);
    end else begin
      @(negedge reg_clk);
      host_start(a_write, a_addr, a_wdata);
      wait_reg_cycles($urandom_range(0, 14));
      #($urandom_range(0, REG_PERIOD_PS - 1));
      reset_time = $time;
      reg_rst_n  = 1'b0;
      drop       = $urandom_range(0, width);
    end
    #(reset_time + longint'(drop) - $time);
    reg_req = 1'b0;
    if (a_write && a_addr == ADDR_CONTROL && a_wdata[2]) begin
      bist_max++;
    end
    if (a_write && a_addr == ADDR_INDIRECT_CONTROL && a_wdata[13:12] != 2'd3) begin
      ind_max++;
    end
    #(reset_time + longint'(width) - $time);
    reg_rst_n = 1'b1;

    // Access B, never to A's register
    do begin
      b_write = $urandom_range(0, 2) == 0;
      b_addr  = b_write ? random_write_addr() : random_read_addr();
    end while (b_addr == a_addr || (a_addr == ADDR_INDIRECT_CONTROL && b_addr inside {[ADDR_INDIRECT_DATA0:ADDR_INDIRECT_DATA3]}));
    b_wdata = b_write ? fresh_wdata(b_addr) : 32'd0;
    @(negedge reg_clk);
    host_access(b_write, b_addr, b_wdata);

    // A may or may not have taken effect
    if (a_write) begin
      @(negedge reg_clk);
      host_read_raw(a_addr, rdata);
      if (rdata === expected_value(model_if_done, a_addr)) begin
        model = written_model(model, a_addr, a_wdata);
      end else if (rdata !== expected_value(model, a_addr)) begin
        $fatal(1, "cut write to 0x%03h left 0x%08h", a_addr, rdata);
      end
    end

    // B took effect
    if (b_write) begin
      @(negedge reg_clk);
      host_access(1'b0, b_addr, 32'd0);
    end
    check_outputs();
  endtask

  // Core reset at a random point of an access, then one more access
  task automatic core_reset_case();
    bit          write;
    logic [11:0] addr;
    int unsigned reset_delay;
    int unsigned reset_width;
    int unsigned mode;
    bit          reset_done;

    write       = $urandom_range(0, 1) == 0;
    addr        = write ? random_write_addr() : random_read_addr();
    reset_delay = $urandom_range(0, 16 * REG_PERIOD_PS);
    reset_width = $urandom_range(CLK_HIGH_PS + CLK_LOW_PS + 1, 8000);
    mode        = $urandom_range(0, 2);
    reset_done  = 1'b0;

    @(negedge reg_clk);
    fork
      begin
        #(reset_delay);
        rst_n = 1'b0;
        #(reset_width);
        rst_n      = 1'b1;
        reset_done = 1'b1;
      end
    join_none
    host_access(write, addr, fresh_wdata(addr));
    wait_reg_cycles($urandom_range(0, 3));
    while (!reset_done) begin
      @(negedge reg_clk);
    end

    // Next access at once, when the core serves again, or later
    if (mode == 0) begin
      @(negedge reg_clk);
    end else if (mode == 1) begin
      do begin
        @(negedge reg_clk);
      end while (!core_serving);
    end else begin
      wait_reg_cycles($urandom_range(1, 120));
    end
    random_access();
    check_outputs();
  endtask

  // Core reset with no access in flight, access in the first cycle after it
  task automatic core_reset_idle_case();
    @(negedge reg_clk);
    #($urandom_range(0, REG_PERIOD_PS - 1));
    rst_n = 1'b0;
    #($urandom_range(CLK_HIGH_PS + CLK_LOW_PS + 1, 8000));
    rst_n = 1'b1;
    @(negedge reg_clk);
    random_access();
    check_outputs();
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  int unsigned seed;
  int unsigned clk_phase;
  int unsigned reg_clk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clk_phase     = $urandom_range(0, CLK_HIGH_PS + CLK_LOW_PS - 1);
    reg_clk_phase = $urandom_range(0, REG_PERIOD_PS - 1);
    model         = reset_model();
    $display("reg_crossing_tb: seed %0d, clk phase %0d ps, reg_clk phase %0d ps", seed, clk_phase, reg_clk_phase);

    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(CLK_HIGH_PS);
          clk = 1'b0;
          #(CLK_LOW_PS);
        end
      end
      begin
        #(reg_clk_phase);
        forever begin
          reg_clk = 1'b1;
          #(REG_HALF_PS);
          reg_clk = 1'b0;
          #(REG_HALF_PS);
        end
      end
    join_none

    // Both resets
    #(10 * REG_PERIOD_PS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    change_status();
    do begin
      @(negedge reg_clk);
    end while (!core_serving);
    checks_on = 1'b1;
    check_outputs();

    // Random traffic with holds
    holds_enabled   = 1'b1;
    traffic_enabled = 1'b1;
    for (int n = 0; n < RANDOM_ACCESSES; n++) begin
      wait_reg_cycles($urandom_range(0, 3));
      if ($urandom_range(0, 19) == 0) begin
        change_status();
      end
      random_access();
    end
    check_outputs();
    $display("reg_crossing_tb: random traffic done, %0d accesses", accesses_done);

    // Register-port resets
    for (int n = 0; n < REG_RESET_LOOPS; n++) begin
      port_reset_case(n % 2 == 1);
    end
    $display("reg_crossing_tb: port resets done, %0d two-cycle resets", two_cycle_resets);

    // Core resets
    for (int n = 0; n < CORE_RESET_LOOPS; n++) begin
      if (n % 4 == 3) begin
        core_reset_idle_case();
      end else begin
        core_reset_case();
      end
    end
    $display("reg_crossing_tb: core resets done, %0d acknowledged before the reset, %0d after",
             acks_before_reset, acks_after_reset);

    // Late replays would show here
    wait_reg_cycles(400);
    check_perform_counts();
    check_outputs();

    // Phase coverage
    for (int i = 0; i < 3; i++) begin
      $display("reg_crossing_tb: port reset phase %0d, reads %0d, writes %0d", i, port_phase_hits[i], port_phase_hits[i + 3]);
    end
    for (int i = 0; i < 6; i++) begin
      $display("reg_crossing_tb: core reset phase %0d: %0d", i, core_phase_hits[i]);
    end
    for (int i = 0; i < 6; i++) begin
      if (port_phase_hits[i] == 0) begin
        $fatal(1, "port reset phase %0d never hit for a %0s", i % 3, i < 3 ? "read" : "write");
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (core_phase_hits[i] == 0) begin
        $fatal(1, "core reset phase %0d never hit", i);
      end
    end
    if (two_cycle_resets == 0 || acks_before_reset == 0 || acks_after_reset == 0) begin
      $fatal(1, "reset timing cases not reached");
    end

    $display("reg_crossing_tb: %0d accesses, %0d BIST requests, %0d indirect accesses", accesses_done, bist_pulses, ind_starts);
    $display("reg_crossing_tb: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "watchdog expired");
  end

endmodule
