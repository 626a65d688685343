diff -ruN a/tb/menkar_zc_ref.sv b/tb/menkar_zc_ref.sv
--- a/tb/menkar_zc_ref.sv
+++ b/tb/menkar_zc_ref.sv
@@ -27,6 +27,8 @@
   localparam int REG_MODE    = 16;
   localparam int REG_CONTROL = 17;
   localparam int REG_STATUS  = 18;
+  localparam int REG_TILES   = 19;
+  localparam int REG_SPILLS  = 20;
   localparam int REG_STORED  = 17;
 
   localparam int FLUSH_NONE  = 0;
@@ -524,6 +526,110 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Statistics counters
+  // ==========================================================================
+
+  typedef struct {
+    longint at;
+    longint tiles;
+    longint spills;
+  } count_point_t;
+
+  typedef struct {
+    longint acts;
+    longint first;
+  } wipe_t;
+
+  // Every H0 beat is kept with the running totals up to it, and every clear
+  // or core reset with the edge at which it zeroes the counters and the
+  // first edge whose beat it keeps. A read is answered from the newest wipe
+  // that has acted before the read's edge.
+  class statistics_model;
+    count_point_t points[$];
+    wipe_t        wipes[$];
+    longint       tiles_total;
+    longint       spills_total;
+
+    function new();
+      tiles_total  = 0;
+      spills_total = 0;
+    endfunction
+
+    // H0 beat taken by the receiver at edge `at`
+    function void beat(longint at, logic spill);
+      count_point_t point;
+      tiles_total++;
+      if (spill) spills_total++;
+      point.at     = at;
+      point.tiles  = tiles_total;
+      point.spills = spills_total;
+      points.push_back(point);
+    endfunction
+
+    // A clear zeroes the counters at edge `at` and counts the beat taken there
+    function void clear(longint at);
+      wipe_t wipe;
+      wipe.acts  = at;
+      wipe.first = at;
+      wipes.push_back(wipe);
+    endfunction
+
+    // A core reset zeroes them at edge `at`, and a beat taken there is lost
+    function void reset(longint at);
+      wipe_t wipe;
+      wipe.acts  = at;
+      wipe.first = at + 1;
+      wipes.push_back(wipe);
+    endfunction
+
+    function logic beat_at(longint at, logic spill);
+      for (int i = points.size() - 1; i >= 0; i--) begin
+        if (points[i].at == at) return !spill || points[i].spills != (i > 0 ? points[i - 1].spills : 0);
+        if (points[i].at < at) return 1'b0;
+      end
+      return 1'b0;
+    endfunction
+
+    // running totals of the beats taken before edge `at`
+    function count_point_t totals_before(longint at);
+      count_point_t none;
+      none = '{at: at, tiles: 0, spills: 0};
+      for (int i = points.size() - 1; i >= 0; i--) begin
+        if (points[i].at < at) return points[i];
+      end
+      return none;
+    endfunction
+
+    // nothing is known before the first wipe acts
+    function logic known(longint at);
+      foreach (wipes[i]) if (wipes[i].acts < at) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // value of a read whose address is taken at edge `at`
+    function logic [31:0] value(int index, longint at);
+      longint       first;
+      longint       acts;
+      count_point_t start;
+      count_point_t finish;
+      longint       count;
+      acts  = -FOREVER;
+      first = -FOREVER;
+      foreach (wipes[i]) begin
+        // a reset and a clear at one edge: the reset wins
+        if (wipes[i].acts < at && (wipes[i].acts > acts || (wipes[i].acts == acts && wipes[i].first > first))) begin
+          acts  = wipes[i].acts;
+          first = wipes[i].first;
+        end
+      end
+      start  = totals_before(first);
+      finish = totals_before(at);
+      count  = index == REG_TILES ? finish.tiles - start.tiles : finish.spills - start.spills;
+      return count > 64'sh0000_0000_ffff_ffff ? 32'hffff_ffff : count[31:0];
+    endfunction
+  endclass
+
   // ==========================================================================
   // Entries, L2 copies and cache tags
   // ==========================================================================
diff -ruN a/tb/menkar_zc_tb.sv b/tb/menkar_zc_tb.sv
--- a/tb/menkar_zc_tb.sv
+++ b/tb/menkar_zc_tb.sv
@@ -491,6 +491,23 @@
   int            probe_old_count;
   int            probe_new_count;
 
+  // statistics counters
+  statistics_model counters;
+  random_stream    counter_random;
+  logic            clear_write_open;
+  longint          clear_edge;
+  int              counter_clears;
+  int              counter_reads;
+  int              traffic_reads;
+  int              reads_on_beat;
+  int              reads_after_beat;
+  int              reads_on_spill;
+  int              reads_after_spill;
+  int              clears_on_beat;
+  int              clears_after_beat;
+  int              clears_on_spill;
+  int              clears_after_spill;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -516,6 +533,8 @@
     stimulus_random     = new(64'(seed) * 64'd3 + 64'd1);
     junk_random         = new(64'(seed) * 64'd5 + 64'd2);
     link_random         = new(64'(seed) * 64'd7 + 64'd3);
+    counter_random      = new(64'(seed) * 64'd13 + 64'd5);
+    counters            = new();
     cache               = new(64'(seed) * 64'd11 + 64'd4, garbage);
     registers           = new();
     source              = new(stimulus_random, cache, registers);
@@ -622,6 +641,20 @@
     probe_old_count     = 0;
     probe_new_count     = 0;
 
+    clear_write_open    = 1'b0;
+    clear_edge          = 0;
+    counter_clears      = 0;
+    counter_reads       = 0;
+    traffic_reads       = 0;
+    reads_on_beat       = 0;
+    reads_after_beat    = 0;
+    reads_on_spill      = 0;
+    reads_after_spill   = 0;
+    clears_on_beat      = 0;
+    clears_after_beat   = 0;
+    clears_on_spill     = 0;
+    clears_after_spill  = 0;
+
     clk                 = 1'b0;
     axi_clk             = 1'b0;
     rst_n               = core_wait > 0;
@@ -909,7 +942,11 @@
 
   function automatic void track_core_reset(longint n);
     if (!rst_n) begin
-      if (core_high_prev) core_fall = n;
+      // the counters are zeroed at the third edge, or at the first in scan mode
+      if (core_high_prev) begin
+        core_fall = n;
+        counters.reset(scan_mode ? n : n + 2);
+      end
       core_high_prev = 1'b0;
     end else begin
       // Before the register file has been reset, its unknown state can
@@ -1107,6 +1144,7 @@
     beat_t beat;
     string changes;
     beat = capture_beat();
+    if (out_valid && !out_half) counters.beat(n, out_spill);
     if (out_valid) begin
       if (!rst_n && n >= core_fall + 3) fail("out_valid high during core reset");
       if (expect_second_beat) check_second_beat(beat);
@@ -1234,6 +1272,37 @@
     if (last_busy_edge < read_edge - 4 && value[1]) fail("STATUS.miss pending reads 1 while the block is idle");
   endfunction
 
+  function automatic void check_counter(int index, longint at, logic [31:0] value);
+    logic [31:0] expected;
+    if (!counters.known(at)) return;
+    expected = counters.value(index, at);
+    if (value !== expected) begin
+      fail($sformatf("%s read at edge %0d returns %08x, expected %08x", index == REG_TILES ? "STAT_TILES" : "STAT_SPILLS",
+                     at, value, expected));
+    end
+  endfunction
+
+  // where a read's address edge or a clear's edge falls against the beats
+  function automatic void note_counter_read(longint at);
+    counter_reads++;
+    if (pending_q.size() > 0) traffic_reads++;
+    if (counters.beat_at(at, 1'b0)) reads_on_beat++;
+    if (counters.beat_at(at - 1, 1'b0)) reads_after_beat++;
+    if (counters.beat_at(at, 1'b1)) reads_on_spill++;
+    if (counters.beat_at(at - 1, 1'b1)) reads_after_spill++;
+  endfunction
+
+  function automatic void counter_clear(longint at);
+    counters.clear(at);
+    clear_write_open = 1'b0;
+    clear_edge       = at;
+    counter_clears++;
+    if (counters.beat_at(at, 1'b0)) clears_on_beat++;
+    if (counters.beat_at(at - 1, 1'b0)) clears_after_beat++;
+    if (counters.beat_at(at, 1'b1)) clears_on_spill++;
+    if (counters.beat_at(at - 1, 1'b1)) clears_after_spill++;
+  endfunction
+
   function automatic void check_read();
     int          index;
     logic [31:0] expected;
@@ -1243,6 +1312,10 @@
       check_status(axi_rdata);
       return;
     end
+    if (index == REG_TILES || index == REG_SPILLS) begin
+      check_counter(index, read_edge, axi_rdata);
+      return;
+    end
     expected = index < REG_STORED ? registers.current(index) : 32'h0;
     if (axi_rdata !== expected) begin
       fail($sformatf("read of %02x returns %08x, expected %08x", axi_op.addr, axi_rdata, expected));
@@ -1253,6 +1326,7 @@
     logic clean;
     if (int'(axi_op.addr[7:2]) < REG_STORED) write_before = registers.current(int'(axi_op.addr[7:2]));
     registers.write(axi_op.addr, axi_op.data, axi_op.strobe, n);
+    clear_write_open = axi_op.addr[7:2] == 6'(REG_CONTROL) && axi_op.strobe[0] && axi_op.data[1];
     flush_write_last = axi_op.addr[7:2] == 6'(REG_CONTROL) && axi_op.strobe[0] && axi_op.data[0];
     if (flush_write_last) begin
       clean = pending_q.size() == 0 && offer_q.size() == 0 && !expect_second;
@@ -1273,6 +1347,7 @@
   function automatic void write_commit(longint raised);
     write_committed = 1'b1;
     commit_edge     = raised;
+    if (clear_write_open) counter_clear(raised + 1);
     if (!flush_write_last) return;
     if (core_fall >= 0 && raised >= core_fall + 1 && (!core_high_prev || core_rise >= raised)) begin
       flush_pending = 1'b0;
@@ -1293,7 +1368,10 @@
     index         = int'(probe_addr[7:2]);
     probe_ar_done = 1'b1;
     probe_edge    = n;
-    if (index >= REG_STORED) begin
+    if (index == REG_TILES || index == REG_SPILLS) begin
+      probe_expected = counters.value(index, n);
+      note_counter_read(n);
+    end else if (index >= REG_STORED) begin
       probe_expected = 32'h0;
     end else if (axi_active && axi_op.write && write_accepted && !write_committed && int'(axi_op.addr[7:2]) == index) begin
       probe_expected = write_before;
@@ -1323,6 +1401,12 @@
         axi_deadline     = 0;
       end
       axi_low_prev = 1'b1;
+
+      // A clear whose response is raised before the reset reaches the port
+      // still clears, although its transfer is abandoned.
+      if (clear_write_open && axi_bvalid && n < axi_fall + 6) counter_clear(n - 1);
+      if (n >= axi_fall + 6) clear_write_open = 1'b0;
+
       // as for the core, outputs loaded from the third edge on show the reset
       if (n >= axi_fall + 6) begin
         axi_checks_on = 1'b1;
@@ -1357,6 +1441,7 @@
       ar_done           = 1'b1;
       read_edge         = n;
       status_flush_open = flush_pending;
+      if (int'(axi_op.addr[7:2]) == REG_TILES || int'(axi_op.addr[7:2]) == REG_SPILLS) note_counter_read(n);
     end
     if (probe_active && axi_arvalid && axi_arready && !probe_ar_done) probe_taken(n);
     if (axi_deadline > 0) begin
@@ -1460,8 +1545,31 @@
     repeat (count) @(tick);
   endtask
 
+  task automatic wait_busy(int limit);
+    for (int i = 0; i < limit && (pending_q.size() > 0 || offer_q.size() > 0); i++) @(tick);
+  endtask
+
+  // Both counters are read while tiles are still in flight, with their own
+  // random stream so that the other streams and the cases stay as they were.
+  task automatic read_counters_in_traffic();
+    logic completed;
+    int   first;
+    if (axi_active || probe_active || !axi_checks_on || !axi_rst_n || axi_reset_left > 0) return;
+    if (pending_q.size() == 0 && offer_q.size() == 0) return;
+
+    // the first results leave some 15 cycles after the first H0 is offered
+    wait_busy(counter_random.range(14, 60));
+    first = counter_random.range(0, 1);
+    for (int i = 0; i < 2; i++) begin
+      axi_start_timed(1'b0, i == first ? 8'h4c : 8'h50, 32'h0, 4'h0, counter_random.range(0, 3), 0,
+                      counter_random.range(0, 2), 1'b0);
+      axi_wait(completed);
+    end
+  endtask
+
   task automatic wait_idle(int limit = 6000);
     int waited;
+    read_counters_in_traffic();
     waited = 0;
     while (offer_q.size() > 0 || pending_q.size() > 0 || cache.fill_outstanding || axi_active || l2_fill_pending) begin
       @(tick);
@@ -1561,7 +1669,7 @@
 
   task automatic read_all_registers();
     logic [31:0] value;
-    for (int i = 0; i < 19; i++) axi_read(8'(4 * i), value);
+    for (int i = 0; i <= REG_SPILLS; i++) axi_read(8'(4 * i), value);
   endtask
 
   task automatic flush_cache(int limit = 4000);
@@ -1979,6 +2087,7 @@
     axi_wait(completed);
     if (!completed) fail("register access after a core reset was abandoned");
     axi_read(write && register != 8'h44 ? register : 8'h48, value);
+    axi_read(8'h4c, value);
     wait_flush_done();
     wait_ready();
     if (addr >= 0) begin
@@ -2075,6 +2184,7 @@
     core_reset_first_cycle(source.tile_addr(source.pool[3] & 255, 16'h2300), 8'h48, 1'b0, 32'h0);
     core_reset_first_cycle(-1, 8'h24, 1'b1, 32'h00c0_ffee);
     core_reset_first_cycle(-1, 8'h44, 1'b1, 32'h1);
+    core_reset_first_cycle(-1, 8'h44, 1'b1, 32'h2);
     for (int i = 0; i < 16; i++) send_mixed(source.pick_pool());
     wait_idle();
   endtask
@@ -2244,6 +2354,72 @@
     while (!axi_rst_n || axi_reset_left > 0) @(tick);
   endtask
 
+  // A counter clear swept across a reset as the flush request is, with tiles
+  // in flight, then both counters read in the first axi_clk cycle after it.
+  task automatic clear_reset_sweep(int shift, logic core, logic axi);
+    logic        completed;
+    logic [31:0] value;
+    longint      fall;
+    string       outcome;
+
+    for (int i = 0; i < 24; i++) send_mixed(source.pick_pool());
+    cycles(16);
+    clear_edge = 0;
+    if (shift >= 0) begin
+      if (core) core_reset_left = 4;
+      if (axi) axi_reset_left = 4;
+      cycles(shift);
+      axi_start_timed(1'b1, 8'h44, 32'h2, 4'h1, 0, 0, 0, 1'b0);
+    end else begin
+      axi_start_timed(1'b1, 8'h44, 32'h2, 4'h1, 0, 0, 0, 1'b0);
+      cycles(-shift);
+      if (core) core_reset_left = 4;
+      if (axi) axi_reset_left = 4;
+    end
+    axi_wait(completed);
+    while (core_reset_left > 0 || axi_reset_left > 0 || !rst_n || !axi_rst_n) @(tick);
+
+    fall = core ? core_fall : axi_fall;
+    if (!write_accepted) outcome = "write not taken";
+    else if (clear_edge == 0) outcome = "response lost to the register-file reset";
+    else if (core && clear_edge < core_fall + 2) outcome = "clear before the reset acts";
+    else if (core && clear_edge <= core_rise + 1) outcome = "clear while the reset acts";
+    else outcome = "clear served";
+    $display("sweep clear %s shift %0d: reset falls at edge %0d, clear at edge %0d, %s", core ? "rst_n" : "axi_rst_n",
+             shift, fall, clear_edge, outcome);
+
+    axi_start_timed(1'b0, 8'h4c, 32'h0, 4'h0, 0, 0, 0, 1'b1);
+    axi_wait(completed);
+    if (!completed) fail("counter read after a reset was abandoned");
+    axi_read(8'h50, value);
+    if (core) wait_ready();
+    for (int i = 0; i < 8; i++) send_mixed(source.pick_pool());
+    wait_idle();
+    axi_read(8'h4c, value);
+    axi_read(8'h50, value);
+  endtask
+
+  // A counter read with the register-file reset set `offset` clk edges after
+  // it starts, then both counters read in the first axi_clk cycle after it.
+  task automatic counter_read_reset(int offset);
+    logic        completed;
+    logic [31:0] value;
+
+    for (int i = 0; i < 24; i++) send_mixed(source.pick_pool());
+    cycles(16);
+    axi_start_timed(1'b0, offset % 2 ? 8'h50 : 8'h4c, 32'h0, 4'h0, 0, 0, 1, 1'b0);
+    cycles(offset);
+    axi_reset_left = 4;
+    axi_wait(completed);
+    $display("counter read with axi_rst_n %0d edges after its start: %s", offset, completed ? "answered" : "abandoned");
+    while (axi_reset_left > 0 || !axi_rst_n) @(tick);
+    axi_start_timed(1'b0, offset % 2 ? 8'h4c : 8'h50, 32'h0, 4'h0, 0, 0, 0, 1'b1);
+    axi_wait(completed);
+    if (!completed) fail("counter read after the register-file reset was abandoned");
+    axi_read(offset % 2 ? 8'h50 : 8'h4c, value);
+    wait_idle();
+  endtask
+
   task automatic test_min_reset();
     logic completed;
 
@@ -2303,6 +2479,13 @@
     wait_idle();
     read_all_registers();
 
+    // a counter clear swept across each reset, and counter reads against the register-file reset
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int shift = -4; shift <= 4; shift++) clear_reset_sweep(shift, kind == 0, kind == 1);
+    end
+    for (int offset = 0; offset < 8; offset++) counter_read_reset(offset);
+    read_all_registers();
+
     // core reset in scan capture mode, where the port bypasses the synchronizer
     scan_mode = 1'b1;
     core_reset(4);
@@ -2324,7 +2507,9 @@
 
     // reset values, unmapped addresses and address bits 1:0
     read_all_registers();
-    axi_read(8'h4c, value);
+    axi_read(8'h4e, value);
+    axi_read(8'h53, value);
+    axi_read(8'h54, value);
     axi_read(8'h80, value);
     axi_read(8'hfc, value);
     wait_ready();
@@ -2346,10 +2531,11 @@
 
     // writes to unmapped and read-only addresses are ignored
     axi_write(8'h4c, 32'hffff_ffff);
+    axi_write(8'h50, 32'hffff_ffff);
     axi_write(8'h48, 32'hffff_ffff);
     axi_write(8'hf0, 32'hffff_ffff);
     read_all_registers();
-    axi_read(8'h4c, value);
+    axi_read(8'h54, value);
     axi_read(8'hf0, value);
 
     // address and data in either order, and slow responses
@@ -2370,14 +2556,17 @@
     axi_write(8'h40, 32'h3);
     $display("run %s: %0d reads met a write before its response, %0d after", test_name, probe_old_count, probe_new_count);
 
-    // CONTROL with its byte strobe off does not flush
+    // CONTROL with its byte strobe off neither flushes nor clears
     source.make_pool(8, 2);
     warm_pool();
     wait_idle();
     axi_write(8'h44, 32'h0000_0001, 4'he);
+    axi_write(8'h44, 32'h0000_0002, 4'he);
     axi_write(8'h44, 32'h0000_0000);
     axi_read(8'h48, value);
     axi_read(8'h44, value);
+    axi_read(8'h4c, value);
+    axi_read(8'h50, value);
     cycles(40);
 
     // register writes against tiles in flight
@@ -2413,6 +2602,69 @@
     wait_idle();
     cycles(20);
     axi_read(8'h48, value);
+    fill_latency_min = 3;
+    fill_latency_max = 8;
+
+    counter_meet();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Statistics counters against beats at their own edges
+  // --------------------------------------------------------------------------
+
+  // A clear edge is always an even clk edge and a read's address edge an odd
+  // one, while the slot phase puts every H0 beat on one parity. The two core
+  // resets give the two phases, so a beat falls at and one edge before both
+  // kinds of edge.
+  task automatic counter_meet();
+    logic        completed;
+    logic [31:0] value;
+
+    source.make_pool(10, 0);
+    for (int phase = 0; phase < 2; phase++) begin
+      while (cyc[0] != 1'b0) @(tick);
+      core_reset(4 + phase);
+      wait_ready();
+      warm_pool();
+      wait_idle();
+      source.set_weights(20, 5, 30, 10, 10, 0, 20, 5, 0);
+
+      // clear against a stream of hits, with a counter read beside it
+      for (int round = 0; round < 12; round++) begin
+        for (int i = 0; i < 40; i++) send_mixed(source.pick_pool());
+        cycles(20 + round);
+        axi_start_timed(1'b1, 8'h44, 32'h2, 4'h1, round % 3, (round / 3) % 3, 2, 1'b0);
+        probe_start(round % 2 ? 8'h50 : 8'h4c, round % 6);
+        axi_wait(completed);
+        while (probe_active) @(tick);
+        axi_read(8'h4c, value);
+        axi_read(8'h50, value);
+        if (round % 4 == 1) axi_write(round % 8 == 1 ? 8'h4c : 8'h50, 32'hffff_ffff);
+        if (round % 4 == 3) axi_write(8'h44, 32'h2, 4'he);
+        axi_read(8'h50, value);
+        axi_read(8'h4c, value);
+        wait_idle();
+      end
+      axi_read(8'h4c, value);
+      axi_read(8'h50, value);
+    end
+
+    // flush and clear in one write
+    for (int i = 0; i < 10; i++) send_mixed(source.pick_pool());
+    wait_idle();
+    axi_write(8'h44, 32'h3);
+    axi_read(8'h4c, value);
+    axi_read(8'h50, value);
+    wait_flush_done();
+    for (int i = 0; i < 10; i++) send_mixed(source.pick_pool());
+    wait_idle();
+
+    if (clears_on_beat == 0 || clears_after_beat == 0 || clears_on_spill == 0 || clears_after_spill == 0) begin
+      fail("no counter clear met an H0 beat, or a spilled one, at its edge and one edge before it");
+    end
+    if (reads_on_beat == 0 || reads_after_beat == 0 || reads_on_spill == 0 || reads_after_spill == 0) begin
+      fail("no counter read met an H0 beat, or a spilled one, at its edge and one edge before it");
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -2529,12 +2781,14 @@
         random_value = stimulus_random.next();
         if (random_value[40]) axi_write(8'h40, {30'h0, random_value[42:41] | 2'b01});
         else axi_write(8'(4 * stimulus_random.range(0, 15)), random_value[31:0], random_value[35:32]);
+      end else if (action < 82) begin
+        axi_read(8'(4 * stimulus_random.range(0, REG_SPILLS)), value);
       end else if (action < 84) begin
-        axi_read(8'(4 * stimulus_random.range(0, 19)), value);
+        axi_write(8'h44, 32'h2);
       end else if (action < 86) begin
         if (flush_pending) axi_read(8'h48, value);
         else if (flushes < 1) begin
-          axi_write(8'h44, 32'h1);
+          axi_write(8'h44, stimulus_random.chance(50) ? 32'h3 : 32'h1);
           flushes++;
         end
       end else if (action < 90) begin
@@ -2574,9 +2828,18 @@
   // ==========================================================================
 
   task automatic finish_run();
-    real interval;
+    real         interval;
+    logic [31:0] tiles;
+    logic [31:0] spills;
     wait_idle(8000);
+    axi_read(8'h4c, tiles);
+    axi_read(8'h50, spills);
     cycles(4);
+    $display("run %s: counters read %0d times (%0d with tiles in flight), %0d clears, %0d tiles and %0d spills at the end",
+             test_name, counter_reads, traffic_reads, counter_clears, tiles, spills);
+    $display("run %s: counter reads at an H0 beat %0d (spill %0d), one edge after %0d (%0d); clears at an H0 beat %0d (%0d), one edge after %0d (%0d)",
+             test_name, reads_on_beat, reads_on_spill, reads_after_beat, reads_after_spill,
+             clears_on_beat, clears_on_spill, clears_after_beat, clears_after_spill);
     $display("run %s: %0d tiles, %0d results (%0d one-plane, %0d two-plane, %0d clear, %0d spill of which %0d masked)",
              test_name, tile_count, result_count, one_plane_count, two_plane_count, clear_count, spill_count, masked_count);
     $display("run %s: %0d evicts, %0d fill requests, %0d flushes (%0d dropped), %0d halves discarded, %0d injected fills, %0d cycles",
@@ -2599,8 +2862,9 @@
 
   function automatic int cycle_budget(string name);
     case (name)
-      "flush":                      return 12000;
-      "min_reset":                  return 30000;
+      "flush", "registers":         return 12000;
+      "core_reset":                 return 11000;
+      "min_reset":                  return 40000;
       "workload", "random", "miss": return 9000;
       default:                      return 8000;
     endcase
