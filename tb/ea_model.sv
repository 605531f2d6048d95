// ==========================================================================
// ea_model.sv : transaction-level reference of the analytics engine
// ==========================================================================

`timescale 1ns / 1ps

package ea_model;

  // ------------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------------
  localparam int       ENTRIES         = 1024;

  localparam bit [2:0] TYPE_READ       = 3'd0;
  localparam bit [2:0] TYPE_WRITE      = 3'd1;
  localparam bit [2:0] TYPE_XFER_READY = 3'd2;
  localparam bit [2:0] TYPE_FIRST_DATA = 3'd3;
  localparam bit [2:0] TYPE_RESPONSE   = 3'd4;
  localparam bit [2:0] TYPE_ABORT      = 3'd5;

  localparam bit [1:0] CODE_FREE       = 2'd0;
  localparam bit [1:0] CODE_OPEN       = 2'd1;
  localparam bit [1:0] CODE_STAMPED    = 2'd2;
  localparam bit [1:0] CODE_UNTRACKED  = 2'd3;

  localparam int       TABLE_EXCHANGE  = 0;
  localparam int       TABLE_ITL       = 1;
  localparam int       TABLE_FLOW      = 2;
  localparam int       TABLE_NONE      = 3;

  localparam bit [31:0] FRD_LIMIT      = 32'h1FFF_FFFF;
  localparam bit [31:0] WORST_LIMIT    = 32'h00FF_FFFF;
  localparam bit [35:0] SUM_LIMIT      = 36'hF_FFFF_FFFF;

  // ------------------------------------------------------------------------
  // Keys and index
  // ------------------------------------------------------------------------
  function automatic bit [9:0] fold(bit [63:0] x);
    return x[19:10] ^ x[29:20] ^ x[39:30] ^ x[49:40] ^ x[59:50] ^ {6'b0, x[63:60]};
  endfunction

  function automatic bit [9:0] index_of(bit [63:0] x);
    return x[9:0] ^ fold(x);
  endfunction

  function automatic bit [63:0] exchange_key(bit [127:0] event_word);
    if (event_word[44])
      return {event_word[103:80], event_word[127:104], event_word[79:64]};
    return {event_word[127:104], event_word[103:80], event_word[79:64]};
  endfunction

  function automatic bit [63:0] itl_key(bit [127:0] event_word);
    bit [63:0] key;
    key = exchange_key(event_word);
    return {key[63:16], event_word[63:48]};
  endfunction

  // ------------------------------------------------------------------------
  // Flow record arithmetic
  // ------------------------------------------------------------------------
  function automatic bit [127:0] flow_update(bit [127:0] record, bit direction, bit [31:0] latency,
                                             bit [31:0] first_response);
    bit [16:0] count;
    bit [36:0] sum;
    bit [23:0] worst;

    if (direction) begin
      count = {1'b0, record[31:16]} + 17'd1;
      record[31:16] = count[16] ? 16'hFFFF : count[15:0];
    end else begin
      count = {1'b0, record[15:0]} + 17'd1;
      record[15:0] = count[16] ? 16'hFFFF : count[15:0];
    end

    sum = {1'b0, record[67:32]} + {5'b0, latency};
    record[67:32] = sum[36] ? SUM_LIMIT : sum[35:0];

    sum = {1'b0, record[103:68]} + {5'b0, first_response};
    record[103:68] = sum[36] ? SUM_LIMIT : sum[35:0];

    worst = (latency > WORST_LIMIT) ? 24'hFF_FFFF : latency[23:0];
    if (worst > record[127:104])
      record[127:104] = worst;
    return record;
  endfunction

  function automatic bit [127:0] flow_sum(bit [127:0] a, bit [127:0] b);
    bit [16:0] count;
    bit [36:0] sum;
    bit [127:0] result;

    count = {1'b0, a[15:0]} + {1'b0, b[15:0]};
    result[15:0] = count[16] ? 16'hFFFF : count[15:0];
    count = {1'b0, a[31:16]} + {1'b0, b[31:16]};
    result[31:16] = count[16] ? 16'hFFFF : count[15:0];
    sum = {1'b0, a[67:32]} + {1'b0, b[67:32]};
    result[67:32] = sum[36] ? SUM_LIMIT : sum[35:0];
    sum = {1'b0, a[103:68]} + {1'b0, b[103:68]};
    result[103:68] = sum[36] ? SUM_LIMIT : sum[35:0];
    result[127:104] = (a[127:104] > b[127:104]) ? a[127:104] : b[127:104];
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Reference state and event processing
  // ------------------------------------------------------------------------
  class ea_reference;

    // exchange table
    bit [53:0]  exchange_stored[ENTRIES];
    bit [2:0]   exchange_state[ENTRIES];
    bit [9:0]   exchange_slot[ENTRIES];
    bit [31:0]  exchange_time[ENTRIES];
    bit [28:0]  exchange_delay[ENTRIES];

    // ITL index and flow records
    bit [63:0]  itl_stored[ENTRIES];
    bit         itl_valid[ENTRIES];
    bit [9:0]   itl_slot[ENTRIES];
    bit [127:0] flow_record[ENTRIES];
    int         slots_used;

    // registers of the register map
    bit [31:0]  events_port[4];
    bit [31:0]  malformed;
    bit [31:0]  orphans;
    bit [31:0]  untracked_opened;
    bit [31:0]  untracked_closed;
    bit [31:0]  replaced;
    bit [31:0]  timeouts;
    bit [31:0]  aborts;
    bit [31:0]  outlier_threshold;

    function new();
      reset();
    endfunction

    function ea_reference copy();
      ea_reference other;
      other = new();
      other.exchange_stored   = exchange_stored;
      other.exchange_state    = exchange_state;
      other.exchange_slot     = exchange_slot;
      other.exchange_time     = exchange_time;
      other.exchange_delay    = exchange_delay;
      other.itl_stored        = itl_stored;
      other.itl_valid         = itl_valid;
      other.itl_slot          = itl_slot;
      other.flow_record       = flow_record;
      other.slots_used        = slots_used;
      other.events_port       = events_port;
      other.malformed         = malformed;
      other.orphans           = orphans;
      other.untracked_opened  = untracked_opened;
      other.untracked_closed  = untracked_closed;
      other.replaced          = replaced;
      other.timeouts          = timeouts;
      other.aborts            = aborts;
      other.outlier_threshold = outlier_threshold;
      return other;
    endfunction

    function void clear_tables();
      for (int i = 0; i < ENTRIES; i++) begin
        exchange_stored[i] = '0;
        exchange_state[i]  = '0;
        exchange_slot[i]   = '0;
        exchange_time[i]   = '0;
        exchange_delay[i]  = '0;
        itl_stored[i]      = '0;
        itl_valid[i]       = 1'b0;
        itl_slot[i]        = '0;
        flow_record[i]     = '0;
      end
      slots_used = 0;
    endfunction

    function void reset();
      clear_tables();
      foreach (events_port[p])
        events_port[p] = '0;
      malformed         = '0;
      orphans           = '0;
      untracked_opened  = '0;
      untracked_closed  = '0;
      replaced          = '0;
      timeouts          = '0;
      aborts            = '0;
      outlier_threshold = 32'hFFFF_FFFF;
    endfunction

    function void free_entry(int i);
      exchange_stored[i] = '0;
      exchange_state[i]  = '0;
      exchange_slot[i]   = '0;
      exchange_time[i]   = '0;
      exchange_delay[i]  = '0;
    endfunction

    function bit entry_matches(int i, bit [63:0] key);
      return exchange_state[i][1:0] != CODE_FREE && exchange_stored[i] == key[63:10];
    endfunction

    // Returns 1 and the record when the event produces an outlier
    function bit process(int port, bit [127:0] event_word, output bit [63:0] outlier);
      bit [2:0]  kind;
      bit [31:0] stamp;
      bit [63:0] key;
      bit [63:0] flow_key;
      int        i;
      int        j;
      bit        tracked;
      bit [9:0]  slot;
      bit [31:0] latency;
      bit [31:0] first_response;
      bit        direction;
      bit [15:0] count;

      outlier = '0;
      events_port[port]++;
      kind  = event_word[47:45];
      stamp = event_word[31:0];

      if (kind > TYPE_ABORT) begin
        malformed++;
        return 0;
      end

      key = exchange_key(event_word);
      i   = index_of(key);

      case (kind)
        TYPE_READ, TYPE_WRITE: begin
          flow_key = itl_key(event_word);
          j        = index_of(flow_key);
          tracked  = 1'b1;
          slot     = '0;
          if (itl_valid[j] && itl_stored[j] == flow_key) begin
            slot = itl_slot[j];
          end else if (!itl_valid[j] && slots_used < ENTRIES) begin
            slot          = slots_used[9:0];
            slots_used++;
            itl_valid[j]  = 1'b1;
            itl_stored[j] = flow_key;
            itl_slot[j]   = slot;
          end else begin
            tracked = 1'b0;
            untracked_opened++;
          end

          if (exchange_state[i][1:0] != CODE_FREE)
            replaced++;
          exchange_stored[i] = key[63:10];
          exchange_state[i]  = {kind[0], tracked ? CODE_OPEN : CODE_UNTRACKED};
          exchange_slot[i]   = slot;
          exchange_time[i]   = stamp;
          exchange_delay[i]  = '0;
        end

        TYPE_XFER_READY, TYPE_FIRST_DATA: begin
          if (!entry_matches(i, key)) begin
            orphans++;
          end else if (exchange_state[i][1:0] == CODE_OPEN) begin
            latency            = stamp - exchange_time[i];
            exchange_state[i]  = {exchange_state[i][2], CODE_STAMPED};
            exchange_delay[i]  = (latency > FRD_LIMIT) ? FRD_LIMIT[28:0] : latency[28:0];
          end
        end

        TYPE_RESPONSE: begin
          if (!entry_matches(i, key)) begin
            orphans++;
          end else if (exchange_state[i][1:0] == CODE_UNTRACKED) begin
            untracked_closed++;
            free_entry(i);
          end else begin
            direction      = exchange_state[i][2];
            slot           = exchange_slot[i];
            latency        = stamp - exchange_time[i];
            if (exchange_state[i][1:0] == CODE_STAMPED)
              first_response = {3'b0, exchange_delay[i]};
            else
              first_response = (latency > FRD_LIMIT) ? FRD_LIMIT : latency;
            flow_record[slot] = flow_update(flow_record[slot], direction, latency, first_response);
            free_entry(i);
            if (latency > outlier_threshold) begin
              count   = direction ? flow_record[slot][31:16] : flow_record[slot][15:0];
              outlier = {slot, direction, 5'b0, count, latency};
              return 1;
            end
          end
        end

        TYPE_ABORT: begin
          if (!entry_matches(i, key)) begin
            orphans++;
          end else begin
            aborts++;
            free_entry(i);
          end
        end

        default: ;
      endcase
      return 0;
    endfunction

    // Sweep visit that found the entry older than the timeout
    function void sweep_close(int i);
      if (exchange_state[i][1:0] != CODE_FREE) begin
        timeouts++;
        free_entry(i);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Register-port views
    // ----------------------------------------------------------------------
    function bit [127:0] exchange_word(int i);
      return {exchange_stored[i], exchange_state[i], exchange_slot[i], exchange_time[i], exchange_delay[i]};
    endfunction

    function bit [127:0] itl_word(int i);
      return {itl_stored[i], itl_valid[i], itl_slot[i], 53'b0};
    endfunction

    function bit [127:0] read_word(int table_id, int i);
      case (table_id)
        TABLE_EXCHANGE: return exchange_word(i);
        TABLE_ITL:      return itl_word(i);
        TABLE_FLOW:     return flow_record[i];
        default:        return '0;
      endcase
    endfunction

    function bit [31:0] register_value(bit [11:0] address);
      case (address)
        12'h003: return outlier_threshold;
        12'h010: return events_port[0];
        12'h011: return events_port[1];
        12'h012: return events_port[2];
        12'h013: return events_port[3];
        12'h014: return malformed;
        12'h015: return orphans;
        12'h016: return untracked_opened;
        12'h017: return untracked_closed;
        12'h018: return replaced;
        12'h019: return timeouts;
        12'h01A: return aborts;
        12'h01C: return slots_used;
        default: return '0;
      endcase
    endfunction

  endclass

endpackage
