--- a/tb/ea_model.sv
+++ b/tb/ea_model.sv
@@ -31,6 +31,7 @@
   localparam bit [31:0] FRD_LIMIT      = 32'h1FFF_FFFF;
   localparam bit [31:0] WORST_LIMIT    = 32'h00FF_FFFF;
   localparam bit [35:0] SUM_LIMIT      = 36'hF_FFFF_FFFF;
+  localparam bit [28:0] FIRST_RESET    = 29'h1FFF_FFFF;
 
   // ------------------------------------------------------------------------
   // Keys and index
@@ -130,6 +131,7 @@
     bit [31:0]  timeouts;
     bit [31:0]  aborts;
     bit [31:0]  outlier_threshold;
+    bit [28:0]  first_response_threshold;
 
     function new();
       reset();
@@ -157,6 +159,7 @@
       other.timeouts          = timeouts;
       other.aborts            = aborts;
       other.outlier_threshold = outlier_threshold;
+      other.first_response_threshold = first_response_threshold;
       return other;
     endfunction
 
@@ -187,6 +190,7 @@
       timeouts          = '0;
       aborts            = '0;
       outlier_threshold = 32'hFFFF_FFFF;
+      first_response_threshold = FIRST_RESET;
     endfunction
 
     function void free_entry(int i);
@@ -215,6 +219,7 @@
       bit [31:0] first_response;
       bit        direction;
       bit [15:0] count;
+      bit        first_late;
 
       outlier = '0;
       events_port[port]++;
@@ -283,9 +288,10 @@
               first_response = (latency > FRD_LIMIT) ? FRD_LIMIT : latency;
             flow_record[slot] = flow_update(flow_record[slot], direction, latency, first_response);
             free_entry(i);
-            if (latency > outlier_threshold) begin
+            first_late = first_response > {3'b0, first_response_threshold};
+            if (latency > outlier_threshold || first_late) begin
               count   = direction ? flow_record[slot][31:16] : flow_record[slot][15:0];
-              outlier = {slot, direction, 5'b0, count, latency};
+              outlier = {slot, direction, 4'b0, first_late, count, latency};
               return 1;
             end
           end
@@ -336,6 +342,7 @@
     function bit [31:0] register_value(bit [11:0] address);
       case (address)
         12'h003: return outlier_threshold;
+        12'h005: return {3'b0, first_response_threshold};
         12'h010: return events_port[0];
         12'h011: return events_port[1];
         12'h012: return events_port[2];
--- a/tb/exchange_analytics_tb.sv
+++ b/tb/exchange_analytics_tb.sv
@@ -17,6 +17,7 @@
   localparam bit [11:0] BIST_FAIL         = 12'h002;
   localparam bit [11:0] OUTLIER_THRESHOLD = 12'h003;
   localparam bit [11:0] SWEEP_TIMEOUT     = 12'h004;
+  localparam bit [11:0] FIRST_THRESHOLD   = 12'h005;
   localparam bit [11:0] INDIRECT_CONTROL  = 12'h008;
   localparam bit [11:0] INDIRECT_DATA0    = 12'h009;
   localparam bit [11:0] EVENTS_PORT0      = 12'h010;
@@ -48,6 +49,17 @@
   localparam real       SWEEP_CHECK_NS    = 8.0;
   localparam int        SWEEP_SPACING     = 16;
 
+  // First-response threshold
+  localparam bit [31:0] FIRST_RESET       = 32'h1FFF_FFFF;
+  localparam bit [63:0] FIRST_LATE_BIT    = 64'h0001_0000_0000_0000;
+  localparam int        FIRST_MARGIN      = 64;
+  localparam int        FIRST_LOW         = 500;
+  localparam int        FIRST_HIGH        = 1500;
+  localparam int        FIRST_COMPLETION  = 2000;
+  localparam int        STREAM_PAIRS      = 64;
+  localparam int        STREAM_PHASES     = 16;
+  localparam int        STREAM_PAUSE      = 3;
+
   // Power virus margins
   localparam int        VIRUS_STEPS       = 2000;
   localparam int        VIRUS_DUTY        = 1000;
@@ -132,6 +144,7 @@
     int         accept_edge;
     int         port;
     bit         lone;
+    bit         either_late;
   } expected_t;
 
   ea_reference model = new();
@@ -160,6 +173,10 @@
   bit           measure_latency = 1'b0;
   int           latency_max = 0;
   int           latency_count = 0;
+  bit [63:0]    last_outlier = '0;
+  bit           late_window = 1'b0;
+  int           late_window_flips = 0;
+  int           unexpected_outliers = 0;
 
   int           edge_count = 0;
   int           edges_in_reset = 0;
@@ -292,6 +309,7 @@
       entry.accept_edge = edge_count;
       entry.port        = port;
       entry.lone        = lone_next;
+      entry.either_late = late_window;
       expected.push_back(entry);
     end
   endfunction
@@ -299,7 +317,12 @@
   function automatic void match_outlier(bit [63:0] record, int shown_edge);
     int latency;
     for (int k = 0; k < expected.size(); k++) begin
-      if (expected[k].record == record) begin
+      // Records committed around a write of FIRST_RESPONSE_THRESHOLD may
+      // follow either value in bit 48.
+      if (expected[k].record == record
+          || (expected[k].either_late && (expected[k].record ^ record) == FIRST_LATE_BIT)) begin
+        if (expected[k].record != record)
+          late_window_flips++;
         // earlier records of the same port can only have been dropped
         for (int j = k - 1; j >= 0; j--) begin
           if (expected[j].port == expected[k].port) begin
@@ -324,9 +347,11 @@
         end
         expected.delete(k);
         received_outliers++;
+        last_outlier = record;
         return;
       end
     end
+    unexpected_outliers++;
     error($sformatf("unexpected outlier record %016h", record));
   endfunction
 
@@ -1500,7 +1525,7 @@
     reg_write_word(CONTROL, 32'hFFFF_FFF9);
     check_register(CONTROL, 32'h1, "CONTROL unused bits");
     reg_write_word(12'h005, 32'hFFFF_FFFF);
-    check_register(12'h005, 32'h0, "unlisted address");
+    check_register(12'h005, 32'h1FFF_FFFF, "FIRST_RESPONSE_THRESHOLD bits 31:29");
     reg_write_word(INDIRECT_CONTROL, 32'hFFFF_F155);
     check_register(INDIRECT_CONTROL, 32'h0001_3155, "INDIRECT_CONTROL");
     for (int k = 0; k < 4; k++)
@@ -2522,6 +2547,637 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // First-response threshold
+  // ------------------------------------------------------------------------
+  task automatic set_first_threshold(input bit [31:0] value);
+    reg_write_word(FIRST_THRESHOLD, value);
+    model.first_response_threshold = value[28:0];
+  endtask
+
+  // One exchange on a quiet block, with a delay of -1 for no stamp and a
+  // random command time for a base of 0. The response is sent alone, so that
+  // a record shows its lone commit latency.
+  task automatic first_case(input flow_t flow, input int index, input bit write, input int delay,
+                            input bit [31:0] latency, input int records, input bit late, input string where,
+                            input bit [31:0] base = 32'd0);
+    exchange_t exchange;
+    int        port;
+    int        outliers_before;
+
+    exchange = frames::make_exchange(flow, index, write);
+    if (base == 0)
+      base = frames::stamp_base();
+    port            = index % 4;
+    outliers_before = received_outliers;
+    send(port, frames::command(exchange, base));
+    if (delay >= 0)
+      send(port, frames::frame(exchange, write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1, base + 32'(delay)));
+    wait_quiet(30);
+
+    @(negedge clk);
+    lone_next = 1'b1;
+    send(port, frames::frame(exchange, TYPE_RESPONSE, 1'b1, base + latency));
+    wait_quiet(30);
+    lone_next = 1'b0;
+
+    if (received_outliers - outliers_before != records)
+      error($sformatf("%s: %0d outlier records, expected %0d", where, received_outliers - outliers_before, records));
+    else if (records != 0 && (last_outlier[48] != late || last_outlier[52:49] != 0))
+      error($sformatf("%s: outlier record %016h, expected bit 48 %0d and bits 52:49 clear", where, last_outlier, late));
+    check_word(TABLE_FLOW, flow.slot, where);
+  endtask
+
+  // A command and a stamp in turn, from one port alone, rewrite the entry at
+  // the flow's slot at the bank's full rate, and every word they write holds
+  // a first delay above 0. A flow read of that slot, started some cycles into
+  // the stream, therefore passes such a word in whatever cycle it issues.
+  task automatic stream_flow_read(input flow_t flow, input int port, input int offset, input bit clear,
+                                  inout int pause, inout int outside);
+    exchange_t  exchange;
+    bit [31:0]  base;
+    bit [31:0]  data;
+    bit [127:0] word;
+    bit [127:0] record;
+    int         first;
+    int         table_id;
+
+    exchange = frames::make_exchange(flow, flow.slot, 1'(offset));
+    base     = 32'h4000_0000 + 32'(offset) * 32'h0001_0000;
+    first    = accept_log[port].size();
+    for (int k = 0; k < STREAM_PAIRS; k++) begin
+      send(port, frames::command(exchange, base + 32'(k) * 32'd16));
+      send(port, frames::frame(exchange, exchange.write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1,
+                               base + 32'(k) * 32'd16 + 32'd1000 + 32'(k)));
+    end
+    send(port, frames::frame(exchange, TYPE_ABORT, 1'b0, base + 32'd2000));
+
+    while (accept_log[port].size() < first + 4)
+      @(posedge clk);
+    repeat (offset) @(posedge clk);
+    record   = model.flow_record[flow.slot];
+    table_id = TABLE_FLOW;
+    reg_write_word(INDIRECT_CONTROL, {15'b0, clear, 2'b0, table_id[1:0], 2'b0, 10'(flow.slot)});
+    // The read is done before its acknowledge, so events still queued now
+    // put it inside the stream.
+    if (port_queue[port].size() == 0)
+      outside++;
+    for (int k = 0; k < 4; k++) begin
+      reg_read(INDIRECT_DATA0 + 12'(k), data);
+      word[32*k +: 32] = data;
+    end
+    wait_quiet(30);
+
+    for (int j = first + 1; j < accept_log[port].size(); j++)
+      if (accept_log[port][j] - accept_log[port][j - 1] > pause)
+        pause = accept_log[port][j] - accept_log[port][j - 1];
+    if (word != record)
+      error($sformatf("flow read %0d cycles into a stream at its index: %032h, expected %032h", offset, word, record));
+    if (clear)
+      model.flow_record[flow.slot] = '0;
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: first_response
+  // ------------------------------------------------------------------------
+  task automatic test_first_response();
+    flow_t      flows [$];
+    flow_t      stranger;
+    int         itl_indexes [$];
+    exchange_t  exchange;
+    exchange_t  other;
+    bit [127:0] word;
+    bit [11:0]  unlisted [] = '{12'h006, 12'h007, 12'h00D, 12'h00F, 12'h105, 12'h405, 12'h805, 12'hFF5};
+    bit [31:0]  patterns [] = '{32'h0AAA_AAAA, 32'hB555_5555, 32'h0000_0001, 32'h1000_0000, 32'hE000_0000};
+    int         delivered;
+    int         drops;
+    int         pause;
+    int         outside;
+    int         phases;
+    int         records_before;
+    bit [31:0]  base;
+    flow_t      exchange_flow;
+
+    check_register(FIRST_THRESHOLD, FIRST_RESET, "FIRST_RESPONSE_THRESHOLD reset value");
+
+    set_threshold(32'hFFFF_FFFF);
+    for (int k = 0; k < 8; k++)
+      itl_indexes.push_back(k * 125 + 6);
+    allocate_flows(flows, itl_indexes);
+
+    // the reset value never fires
+    first_case(flows[0], 4, 1'b0, 32'h3000_0000, 32'h3000_0100, 0, 1'b0, "reset value, saturated stamp");
+    first_case(flows[1], 5, 1'b1, -1, 32'hF000_0000, 0, 1'b0, "reset value, saturated unstamped delay");
+
+    // write on an idle block, then one response
+    set_threshold(32'd1000);
+    repeat (100) @(posedge clk);
+    set_first_threshold(32'd300);
+    repeat (100) @(posedge clk);
+    check_register(FIRST_THRESHOLD, 32'd300, "written on an idle block");
+    measure_latency = 1'b1;
+    first_case(flows[2], 6, 1'b0, 301, 600, 1, 1'b1, "first response after a write on an idle block");
+
+    // threshold edges, completion threshold 1000, first-response threshold 300
+    first_case(flows[3], 7, 1'b1, 301, 600, 1, 1'b1, "late first response of a write");
+    first_case(flows[4], 8, 1'b0, 300, 600, 0, 1'b0, "first response at the threshold");
+    first_case(flows[5], 9, 1'b1, 299, 999, 0, 1'b0, "neither threshold exceeded");
+    first_case(flows[6], 10, 1'b0, 20, 700, 0, 1'b0, "early first response, slow completion below 1000");
+    first_case(flows[7], 11, 1'b1, 100, 1001, 1, 1'b0, "completion threshold alone");
+    first_case(flows[0], 12, 1'b0, 301, 1001, 1, 1'b1, "both thresholds exceeded");
+    first_case(flows[1], 13, 1'b1, 300, 1000, 0, 1'b0, "both at their thresholds");
+    first_case(flows[2], 14, 1'b0, -1, 301, 1, 1'b1, "unstamped, latency above the first-response threshold");
+    first_case(flows[3], 15, 1'b1, -1, 300, 0, 1'b0, "unstamped, latency at the first-response threshold");
+    first_case(flows[4], 16, 1'b0, -1, 1500, 1, 1'b1, "unstamped, both thresholds exceeded");
+
+    // only the first stamp counts
+    exchange = frames::make_exchange(flows[5], 17, 1'b1);
+    send_wait(1, frames::command(exchange, 32'd80_000));
+    send_wait(1, frames::frame(exchange, TYPE_XFER_READY, 1'b1, 32'd80_100));
+    send_wait(2, frames::frame(exchange, TYPE_FIRST_DATA, 1'b0, 32'd80_500));
+    check_word(TABLE_EXCHANGE, 17, "second stamp");
+    send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd80_600));
+    check_no_outliers_left("second stamp after the threshold");
+
+    // timestamp wrap between command and stamp
+    first_case(flows[6], 18, 1'b0, 32'h0000_0200, 32'h0000_0280, 1, 1'b1, "late first response across the wrap",
+               32'hFFFF_FF00);
+
+    // no flow update, no record
+    stranger = frames::conflicting_flow(flows[7]);
+    exchange = frames::make_exchange(stranger, 20, 1'b0);
+    send_wait(3, frames::command(exchange, 32'd90_000));
+    send_wait(3, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, 32'd90_900));
+    send_wait(3, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd90_950));
+    exchange = frames::make_exchange(flows[7], 21, 1'b1);
+    send_wait(2, frames::command(exchange, 32'd91_000));
+    send_wait(2, frames::frame(exchange, TYPE_XFER_READY, 1'b1, 32'd91_900));
+    send_wait(2, frames::frame(exchange, TYPE_ABORT, 1'b0, 32'd91_910));
+    send_wait(2, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd91_950));
+    exchange = frames::make_exchange(flows[7], 22, 1'b0);
+    other    = frames::make_exchange(flows[6], 22, 1'b0);
+    send_wait(1, frames::command(exchange, 32'd92_000));
+    send_wait(1, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, 32'd92_900));
+    send_wait(0, frames::command(other, 32'd92_910));
+    send_wait(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd92_950));
+    send_wait(0, frames::frame(other, TYPE_RESPONSE, 1'b1, 32'd92_960));
+    check_word(TABLE_FLOW, flows[7].slot, "untracked, aborted and replaced");
+    check_counters("untracked, aborted and replaced");
+    check_no_outliers_left("untracked, aborted and replaced");
+
+    // comparator ends and upper bits
+    set_threshold(32'hFFFF_FFFF);
+    set_first_threshold(32'd0);
+    first_case(flows[0], 24, 1'b0, 0, 0, 0, 1'b0, "threshold 0, delay 0");
+    first_case(flows[1], 25, 1'b1, 0, 40, 0, 1'b0, "threshold 0, delay 0, latency 40");
+    first_case(flows[2], 26, 1'b0, 1, 1, 1, 1'b1, "threshold 0, delay 1");
+    set_first_threshold(32'h0100_0000);
+    first_case(flows[3], 27, 1'b1, 32'h00FF_FFFF, 32'h0100_0100, 0, 1'b0, "threshold 2^24, delay 2^24 - 1");
+    first_case(flows[4], 28, 1'b0, 32'h0100_0001, 32'h0100_0100, 1, 1'b1, "threshold 2^24, delay 2^24 + 1");
+    set_first_threshold(32'h0FFF_FFFF);
+    first_case(flows[5], 29, 1'b1, 32'h1000_0000, 32'h1000_0010, 1, 1'b1, "threshold 2^28 - 1, delay 2^28");
+    set_first_threshold(32'h1000_0000);
+    first_case(flows[6], 30, 1'b0, 32'h1000_0000, 32'h1000_0010, 0, 1'b0, "threshold 2^28, delay 2^28");
+    set_first_threshold(32'h1FFF_FFFE);
+    first_case(flows[7], 31, 1'b1, 32'h3000_0000, 32'h3000_0010, 1, 1'b1, "threshold 2^29 - 2, saturated stamp");
+    first_case(flows[0], 32, 1'b0, -1, 32'h2000_0000, 1, 1'b1, "threshold 2^29 - 2, saturated unstamped delay");
+    first_case(flows[1], 33, 1'b1, -1, 32'h1FFF_FFFE, 0, 1'b0, "threshold 2^29 - 2, unstamped at the threshold");
+    set_first_threshold(32'hFFFF_FFFF);
+    first_case(flows[2], 34, 1'b0, 32'h3000_0000, 32'h3000_0010, 0, 1'b0, "all ones written, saturated stamp");
+    measure_latency = 1'b0;
+
+    // flow reads inside a stream of exchange writes at their index
+    // Both thresholds are 0, so only the response flag keeps these reads from
+    // sending a record, whatever word they meet.
+    set_threshold(32'd0);
+    set_first_threshold(32'd0);
+    pause   = 0;
+    outside = 0;
+    phases  = 0;
+    for (int r = 0; r < STREAM_PHASES; r++) begin
+      records_before = unexpected_outliers;
+      stream_flow_read(flows[r % 8], r % 4, r, r[1], pause, outside);
+      phases += unexpected_outliers != records_before;
+    end
+    $display("NOTE flow reads inside a stream at their index: %0d phases, longest pause %0d cycles", STREAM_PHASES,
+             pause);
+    if (pause > STREAM_PAUSE || outside != 0)
+      error($sformatf("bench setup: stream paused %0d cycles, %0d flow reads outside it", pause, outside));
+    if (phases != 0)
+      error($sformatf("flow reads inside a stream of exchange writes at their index: records in %0d of %0d phases",
+                      phases, STREAM_PHASES));
+
+    // responses and stamps that update no flow record
+    // Untracked, aborted, replaced and unopened exchanges on all four ports
+    // at once, each with a first delay and a latency above 0
+    records_before = unexpected_outliers;
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 8; k++) begin
+        base          = 32'h6000_0000 + 32'(p * 8 + k) * 32'h0001_0000;
+        exchange_flow = (k % 4 == 0) ? frames::conflicting_flow(flows[(p + k) % 8]) : flows[(p + k) % 8];
+        exchange      = frames::make_exchange(exchange_flow, (p << 8) | (64 + k), 1'(k / 4));
+        case (k % 4)
+          0: begin
+            send(p, frames::command(exchange, base));
+            send(p, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, base + 32'd700));
+            send(p, frames::frame(exchange, TYPE_RESPONSE, 1'b1, base + 32'd900));
+          end
+          1: begin
+            send(p, frames::command(exchange, base));
+            send(p, frames::frame(exchange, TYPE_XFER_READY, 1'b1, base + 32'd700));
+            send(p, frames::frame(exchange, TYPE_ABORT, 1'b0, base + 32'd800));
+            send(p, frames::frame(exchange, TYPE_RESPONSE, 1'b1, base + 32'd900));
+          end
+          2: begin
+            other = frames::make_exchange(flows[(p + k + 1) % 8], (p << 8) | (64 + k), 1'b1);
+            send(p, frames::command(exchange, base));
+            send(p, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, base + 32'd700));
+            send(p, frames::command(other, base + 32'd750));
+            send(p, frames::frame(other, TYPE_XFER_READY, 1'b1, base + 32'd1450));
+            send(p, frames::frame(exchange, TYPE_RESPONSE, 1'b1, base + 32'd1500));
+            send(p, frames::frame(other, TYPE_ABORT, 1'b0, base + 32'd1600));
+          end
+          default: begin
+            send(p, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, base + 32'd700));
+            send(p, frames::frame(exchange, TYPE_RESPONSE, 1'b1, base + 32'd900));
+            send(p, frames::frame(exchange, 3'd6, 1'b1, base + 32'd950));
+          end
+        endcase
+      end
+    wait_quiet(40);
+    if (unexpected_outliers != records_before)
+      error($sformatf("responses and stamps that update no flow record: %0d records",
+                      unexpected_outliers - records_before));
+    check_counters("responses and stamps that update no flow record");
+    check_flows(flows, "responses and stamps that update no flow record");
+    check_no_outliers_left("responses and stamps that update no flow record");
+    set_threshold(32'hFFFF_FFFF);
+
+    // flow reads beside exchange writes at the same index
+    // A record read meets whatever exchange word passes at its index, so only
+    // the response flag keeps a threshold of 0 from sending a record for it.
+    set_first_threshold(32'd0);
+    for (int r = 0; r < 32; r++) begin
+      exchange = frames::make_exchange(flows[r % 8], flows[r % 8].slot, 1'b0);
+      fork
+        indirect_read(TABLE_FLOW, flows[r % 8].slot, 1'b0, word);
+        begin
+          repeat (r) @(posedge clk);
+          @(negedge clk);
+          send(r % 4, frames::command(exchange, 32'hFFFF_F000 - 32'(r)));
+          send(r % 4, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, 32'hFFFF_F100));
+          send(r % 4, frames::frame(exchange, TYPE_ABORT, 1'b0, 32'hFFFF_F200));
+        end
+      join
+      wait_quiet(30);
+      if (word != model.flow_record[flows[r % 8].slot])
+        error($sformatf("flow read %0d cycles before a command at its index: %032h, expected %032h", r, word,
+                        model.flow_record[flows[r % 8].slot]));
+    end
+    check_no_outliers_left("flow reads beside exchange writes");
+
+    // register bits, neighbours and unlisted addresses
+    foreach (patterns[k]) begin
+      set_first_threshold(patterns[k]);
+      check_register(FIRST_THRESHOLD, {3'b0, patterns[k][28:0]}, $sformatf("bits 31:29, write of %08h", patterns[k]));
+    end
+    set_first_threshold(32'h0123_4567);
+    set_threshold(32'h7654_3210);
+    reg_write_word(SWEEP_TIMEOUT, 32'h0000_4321);
+    foreach (unlisted[k]) begin
+      reg_write_word(unlisted[k], 32'hFFFF_FFFF);
+      check_register(unlisted[k], 32'h0, "unlisted address");
+    end
+    check_register(FIRST_THRESHOLD, 32'h0123_4567, "after writes of its neighbours and unlisted addresses");
+    check_register(OUTLIER_THRESHOLD, 32'h7654_3210, "after a write of FIRST_RESPONSE_THRESHOLD");
+    check_register(SWEEP_TIMEOUT, 32'h0000_4321, "after a write of FIRST_RESPONSE_THRESHOLD");
+    reg_write_word(SWEEP_TIMEOUT, 32'h05F5_E100);
+
+    // full queue of first-response records: drop and count, never stall
+    // Every second exchange sits at the threshold and takes no place.
+    set_threshold(32'hFFFF_FFFF);
+    set_first_threshold(32'd300);
+    delivered = received_outliers;
+    drops     = skipped_outliers + expected.size();
+    outlier_ready_percent = 0;
+    repeat (4) @(posedge clk);
+    for (int k = 0; k < 2 * (QUEUE_RECORDS + 3); k++) begin
+      exchange = frames::make_exchange(flows[k % 8], 400 + k, 1'(k / 2));
+      send(1, frames::command(exchange, 32'd95_000));
+      send(1, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, 32'd95_300 + 32'(k % 2 == 0)));
+      send(1, frames::frame(exchange, TYPE_RESPONSE, 1'b1, 32'd95_400 + 32'(k)));
+    end
+    wait_quiet(40);
+    if (!outlier_valid)
+      error("outlier_valid low with a full queue of first-response records");
+    check_register(OUTLIER_DROPS, 32'(drops + 3), "full queue of first-response records");
+    outlier_ready_percent = 100;
+    repeat (40) @(posedge clk);
+    if (received_outliers - delivered != QUEUE_RECORDS)
+      error($sformatf("full queue of first-response records delivered %0d, expected %0d", received_outliers - delivered,
+                      QUEUE_RECORDS));
+    if (skipped_outliers + expected.size() != drops + 3)
+      error($sformatf("full queue of first-response records: %0d undelivered, expected %0d",
+                      skipped_outliers + expected.size(), drops + 3));
+
+    check_counters("first_response");
+    check_flows(flows, "first_response");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: first_response_traffic
+  // ------------------------------------------------------------------------
+  // Plain exchanges keep their first-response delay outside both thresholds
+  // of the write in mid-traffic, and probes fall between them.
+  function automatic void first_timing(int kind, output int delay, output int latency);
+    case (kind)
+      0: begin
+        if ($urandom_range(3) == 0) begin
+          delay   = -1;
+          latency = $urandom_range(1) ? $urandom_range(10, FIRST_LOW - 100) : $urandom_range(FIRST_HIGH + 100, 3000);
+        end else begin
+          delay   = $urandom_range(1) ? $urandom_range(10, FIRST_LOW - 100) : $urandom_range(FIRST_HIGH + 100, 1900);
+          latency = delay + $urandom_range(1, 1200);
+        end
+      end
+      1: begin
+        delay   = $urandom_range(FIRST_LOW + 100, FIRST_HIGH - 100);
+        latency = $urandom_range(FIRST_COMPLETION + 1, 3000);
+      end
+      default: begin
+        delay   = $urandom_range(FIRST_LOW + 100, FIRST_HIGH - 100);
+        latency = delay + $urandom_range(1, 1500);
+      end
+    endcase
+  endfunction
+
+  // Four exchanges at a time on one port. With probes_complete set, every
+  // probe also exceeds the completion threshold, so that it gives a record
+  // under either first-response threshold.
+  task automatic queue_first_groups(input int port, input flow_t flows[$], inout int next, input int groups,
+                                    input bit probes_complete);
+    exchange_t exchange [4];
+    int        delay [4];
+    int        latency [4];
+    bit [31:0] base [4];
+    for (int g = 0; g < groups; g++) begin
+      for (int k = 0; k < 4; k++) begin
+        exchange[k] = frames::make_exchange(flows[$urandom_range(flows.size() - 1)], (port << 8) | next, 1'($urandom));
+        next        = (next + 1) % 256;
+        first_timing($urandom_range(1) ? 0 : (probes_complete ? 1 : 2), delay[k], latency[k]);
+        base[k]     = frames::stamp_base();
+        send(port, frames::command(exchange[k], base[k]));
+      end
+      for (int k = 0; k < 4; k++)
+        if (delay[k] >= 0)
+          send(port, frames::frame(exchange[k], exchange[k].write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1,
+                                   base[k] + 32'(delay[k])));
+      for (int k = 0; k < 4; k++)
+        send(port, frames::frame(exchange[k], TYPE_RESPONSE, 1'b1, base[k] + 32'(latency[k])));
+    end
+  endtask
+
+  task automatic test_first_response_traffic();
+    flow_t      flows [$];
+    flow_t      port_flows [4][$];
+    int         itl_indexes [$];
+    exchange_t  burst [$];
+    int         first [4];
+    int         edges [$];
+    int         close;
+    int         next [4];
+    int         target;
+    int         flips_before;
+    bit [31:0]  values [2] = '{FIRST_HIGH, FIRST_LOW};
+    string      port_names [2] = '{"port 0", "ports 0 and 1"};
+
+    for (int k = 0; k < 32; k++)
+      itl_indexes.push_back(k * 31 + 9);
+    allocate_flows(flows, itl_indexes);
+    foreach (flows[k])
+      port_flows[k % 4].push_back(flows[k]);
+
+    // back-to-back responses to one flow record
+    // One port alone, then reads on port 0 against writes on port 1, so that
+    // each record's count does not depend on the order between the ports.
+    set_threshold(32'd1000);
+    set_first_threshold(32'd300);
+    for (int round = 0; round < 2; round++) begin
+      burst.delete();
+      for (int k = 0; k < 24; k++) begin
+        burst.push_back(frames::make_exchange(flows[round], ((round ? k % 2 : 0) << 8) | (32 + k),
+                                              round ? 1'(k % 2) : 1'(k % 3 == 0)));
+        send(burst[k].index >> 8, frames::command(burst[k], 32'd10_000));
+        send(burst[k].index >> 8, frames::frame(burst[k], burst[k].write ? TYPE_XFER_READY : TYPE_FIRST_DATA, 1'b1,
+                                                32'd10_300 + 32'((k / 2) % 2)));
+      end
+      wait_quiet(30);
+      for (int p = 0; p < 4; p++)
+        first[p] = accept_log[p].size();
+      @(negedge clk);
+      foreach (burst[k])
+        send(burst[k].index >> 8, frames::frame(burst[k], TYPE_RESPONSE, 1'b1, 32'd10_999 + 32'((k / 4) % 2) * 2));
+      wait_quiet(40);
+
+      edges.delete();
+      for (int p = 0; p < 2; p++)
+        for (int j = first[p]; j < accept_log[p].size(); j++)
+          edges.push_back(accept_log[p][j]);
+      edges.sort();
+      close = 0;
+      for (int j = 1; j < edges.size(); j++)
+        if (edges[j] - edges[j - 1] <= (round ? 1 : 2))
+          close++;
+      $display("NOTE back-to-back responses to one flow on %s: %0d of %0d at the full rate", port_names[round], close,
+               edges.size() - 1);
+      if (close < edges.size() / 2)
+        error($sformatf("bench setup: only %0d of %0d responses to one flow back-to-back", close, edges.size() - 1));
+      check_word(TABLE_FLOW, flows[round].slot, $sformatf("back-to-back responses on %s", port_names[round]));
+      check_no_outliers_left("back-to-back responses to one flow");
+    end
+
+    // write in mid-traffic, raising and then lowering the threshold
+    // Records of responses accepted from FIRST_MARGIN edges before the write
+    // until its acknowledge may follow either value. Only probes that also
+    // exceed the completion threshold run then, so no record can appear or
+    // vanish with the write.
+    set_threshold(FIRST_COMPLETION);
+    set_first_threshold(values[1]);
+    next = '{default: 0};
+    foreach (values[round]) begin
+      target = accepted_total;
+      for (int p = 0; p < 4; p++) begin
+        queue_first_groups(p, port_flows[p], next[p], 8, 1'b0);
+        target += port_queue[p].size();
+      end
+      for (int p = 0; p < 4; p++)
+        queue_first_groups(p, port_flows[p], next[p], 40, 1'b1);
+      while (accepted_total < target)
+        @(posedge clk);
+      repeat (FIRST_MARGIN + 40) @(posedge clk);
+
+      flips_before = late_window_flips;
+      late_window  = 1'b1;
+      foreach (expected[k])
+        if (expected[k].accept_edge >= edge_count - FIRST_MARGIN)
+          expected[k].either_late = 1'b1;
+      set_first_threshold(values[round]);
+      late_window = 1'b0;
+      if (port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size() < 40)
+        error($sformatf("bench setup: traffic ran dry during the write of %0d", values[round]));
+
+      for (int p = 0; p < 4; p++)
+        queue_first_groups(p, port_flows[p], next[p], 8, 1'b0);
+      wait_quiet(40);
+      $display("NOTE write of %0d in mid-traffic: %0d records around it already followed the new value",
+               values[round], late_window_flips - flips_before);
+      check_register(FIRST_THRESHOLD, values[round], "written in mid-traffic");
+      check_no_outliers_left($sformatf("write of %0d in mid-traffic", values[round]));
+    end
+
+    check_counters("first_response_traffic");
+    check_flows(flows, "first_response_traffic");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: first_response_reset
+  // ------------------------------------------------------------------------
+  task automatic test_first_response_reset();
+    flow_t      flows [$];
+    flow_t      port_flows [4][$];
+    flow_t      fresh [$];
+    int         itl_indexes [$];
+    int         next [4];
+    bit [31:0]  data;
+    bit [31:0]  value;
+    realtime    fall_time;
+    realtime    ack_time;
+    int         offsets [] = '{0, 3, 6, 9, 12, 16, 20, 24, 30, 40, 55};
+    int         held;
+    int         delivered;
+    exchange_t  exchange;
+    bit [31:0]  delay;
+
+    for (int k = 0; k < 16; k++)
+      itl_indexes.push_back(k * 61 + 13);
+    allocate_flows(flows, itl_indexes);
+    foreach (flows[k])
+      port_flows[k % 4].push_back(flows[k]);
+
+    // core reset alone in mid-traffic, records waiting and in flight
+    set_threshold(FIRST_COMPLETION);
+    set_first_threshold(FIRST_LOW);
+    next = '{default: 0};
+    for (int p = 0; p < 4; p++)
+      queue_first_groups(p, port_flows[p], next[p], 30, 1'b0);
+    // The outlier port is held off at the end, so that records wait there
+    // when the reset hits.
+    delivered = received_outliers;
+    outlier_ready_percent = 40;
+    repeat (200) @(posedge clk);
+    outlier_ready_percent = 0;
+    repeat (100) @(posedge clk);
+    core_reset(8);
+    stop_traffic();
+    outlier_ready_percent = 100;
+    if (received_outliers == delivered || !outlier_valid_before_reset)
+      error($sformatf("bench setup: %0d records delivered before the core reset, one waiting: %0d",
+                      received_outliers - delivered, outlier_valid_before_reset));
+
+    // an access in the first cycle after the reset, held over the clear
+    check_register(FIRST_THRESHOLD, FIRST_RESET, "first access after a core reset in mid-traffic");
+    wait_quiet(30);
+    check_counters("after a core reset in mid-traffic");
+    check_no_outliers_left("after a core reset in mid-traffic");
+
+    // the reset value acts on the first responses after the clear
+    itl_indexes = '{3, 4};
+    allocate_flows(fresh, itl_indexes, 5);
+    first_case(fresh[0], 6, 1'b0, 5000, 6000, 0, 1'b0, "first response after a core reset in mid-traffic");
+    set_first_threshold(32'd200);
+    first_case(fresh[1], 7, 1'b1, 201, 400, 1, 1'b1, "write after a core reset in mid-traffic");
+
+    // core reset in each phase of a write of the threshold
+    foreach (offsets[k]) begin
+      value = 32'h0000_1000 + 32'(k);
+      fork
+        reg_access(1'b1, FIRST_THRESHOLD, value | 32'hE000_0000, data);
+        begin
+          @(posedge reg_req);
+          #(real'(offsets[k]) + 0.37);
+          fall_time = $realtime;
+          core_reset(4);
+        end
+      join
+      ack_time = last_ack_time;
+      wait_ready();
+      reg_read(FIRST_THRESHOLD, data);
+      if (ack_time < fall_time + 16.0) begin
+        if (data != FIRST_RESET)
+          error($sformatf("threshold write acknowledged before a core reset at +%0d ns reads %08h after it, expected %08h",
+                          offsets[k], data, FIRST_RESET));
+      end else if (ack_time >= ready_rise_time) begin
+        held++;
+        if (data != value)
+          error($sformatf("threshold write held over a core reset at +%0d ns reads %08h, expected %08h", offsets[k],
+                          data, value));
+        model.first_response_threshold = value[28:0];
+      end else begin
+        error($sformatf("threshold write acknowledged %0.1f ns into a core reset at +%0d ns", ack_time - fall_time,
+                        offsets[k]));
+      end
+    end
+    $display("NOTE threshold writes around a core reset: %0d held over it", held);
+    itl_indexes = '{9};
+    fresh.delete();
+    allocate_flows(fresh, itl_indexes, 10);
+    first_case(fresh[0], 11, 1'b0, 32'h1080, 32'h1100, data != FIRST_RESET, data != FIRST_RESET,
+               "after threshold writes around a core reset");
+
+    // register-port reset alone, traffic throughout
+    // Plain exchanges keep their delay off 0x123, so a cut write of 0x122,
+    // taken or not, leaves every outcome as it is.
+    itl_indexes.delete();
+    for (int k = 0; k < 16; k++)
+      itl_indexes.push_back(k * 61 + 14);
+    flows.delete();
+    allocate_flows(flows, itl_indexes);
+    set_threshold(32'hFFFF_FFFF);
+    set_first_threshold(32'h0000_0123);
+    for (int k = 0; k < 320; k++) begin
+      exchange = frames::make_exchange(flows[k % 16], (k % 4) << 8 | (k % 200), 1'(k));
+      value    = 32'd50_000 + 32'(k) * 32'd1000;
+      delay    = 32'h100 + 32'(k % 3 ? k % 31 : 36 + k % 200);
+      send(k % 4, frames::command(exchange, value), 30);
+      if (k % 5 == 0) begin
+        send(k % 4, frames::frame(exchange, TYPE_RESPONSE, 1'b1, value + delay), 20);
+      end else begin
+        send(k % 4, frames::frame(exchange, TYPE_FIRST_DATA, 1'b1, value + delay), 20);
+        send(k % 4, frames::frame(exchange, TYPE_RESPONSE, 1'b1, value + delay + 32'(k % 17)), 20);
+      end
+    end
+    for (int cycles = 0; cycles < 8; cycles++) begin
+      cut_access(1'b0, FIRST_THRESHOLD, 32'd0, cycles);
+      check_register(FIRST_THRESHOLD, 32'h0000_0123, $sformatf("first access after a read cut at %0d", cycles));
+      cut_access(1'b1, FIRST_THRESHOLD, 32'h0000_0122, cycles);
+      reg_read(FIRST_THRESHOLD, data);
+      if (data != 32'h0000_0123 && data != 32'h0000_0122)
+        error($sformatf("threshold write cut at %0d left %08h", cycles, data));
+      reg_write_word(FIRST_THRESHOLD, 32'h0000_0123);
+      cut_access(1'b1, SWEEP_TIMEOUT, 32'd7000, cycles);
+      check_register(FIRST_THRESHOLD, 32'h0000_0123, $sformatf("first access after a write cut at %0d", cycles));
+      reg_write_word(SWEEP_TIMEOUT, 32'h05F5_E100);
+    end
+    if (!traffic_busy)
+      error("bench setup: traffic ended before the register-port resets");
+    wait_quiet(40);
+    check_counters("register-port reset");
+    check_flows(flows, "register-port reset");
+    check_no_outliers_left("register-port reset");
+    first_case(flows[1], 250, 1'b1, 32'h124, 32'h130, 1, 1'b1, "delay above the threshold kept over register-port resets");
+    first_case(flows[2], 251, 1'b0, 32'h123, 32'h130, 0, 1'b0, "delay at the threshold kept over register-port resets");
+  endtask
+
+  // ------------------------------------------------------------------------
   // Run
   // ------------------------------------------------------------------------
   initial begin
@@ -2537,11 +3193,29 @@
       "exchanges":  test_exchanges();
       "saturation": test_saturation();
       "sweep":      test_sweep();
-      "outliers":   test_outliers();
+      "outliers": begin
+        test_outliers();
+        // The sign-off bench holds twelve runs, so the ECO's runs follow
+        // the outlier run when it is given +first_response.
+        if ($test$plusargs("first_response")) begin
+          core_reset(4);
+          wait_ready();
+          test_first_response();
+          core_reset(4);
+          wait_ready();
+          test_first_response_traffic();
+          core_reset(4);
+          wait_ready();
+          test_first_response_reset();
+        end
+      end
       "core_reset": test_core_reset();
       "reg_reset":  test_reg_reset();
       "bist":       test_bist();
       "random":     test_random();
+      "first_response":         test_first_response();
+      "first_response_traffic": test_first_response_traffic();
+      "first_response_reset":   test_first_response_reset();
       default:      error($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
