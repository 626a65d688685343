diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/fit_lane.sv",
     "rtl/fit_decide.sv",
     "rtl/tile_pipe.sv",
+    "rtl/statistics.sv",
     "rtl/menkar_zc.sv"
   ],
   "inc": [],
diff -ruN a/rtl/menkar_zc.sv b/rtl/menkar_zc.sv
--- a/rtl/menkar_zc.sv
+++ b/rtl/menkar_zc.sv
@@ -99,6 +99,9 @@
   logic         flush_request;
   logic         flush_busy;
   logic         miss_pending;
+  logic         stat_clear;
+  logic [31:0]  stat_tiles;
+  logic [31:0]  stat_spills;
 
   register_file registers (
     .clk           (axi_clk),
@@ -124,7 +127,10 @@
     .mode          (mode),
     .flush_request (flush_request),
     .flush_busy    (flush_busy),
-    .miss_pending  (miss_pending)
+    .miss_pending  (miss_pending),
+    .stat_clear    (stat_clear),
+    .stat_tiles    (stat_tiles),
+    .stat_spills   (stat_spills)
   );
 
   // ==========================================================================
@@ -294,6 +300,21 @@
   );
 
   // ==========================================================================
+  // Compression statistics
+  // ==========================================================================
+
+  statistics statistics (
+    .clk           (clk),
+    .rst           (core_reset),
+    .out_valid     (out_valid),
+    .out_half      (out_half),
+    .out_spill     (out_spill),
+    .clear_request (stat_clear),
+    .tiles         (stat_tiles),
+    .spills        (stat_spills)
+  );
+
+  // ==========================================================================
   // Entry RAMs
   // ==========================================================================
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -28,12 +28,18 @@
   output logic [1:0]    mode,
   output logic          flush_request,
   input  logic          flush_busy,
-  input  logic          miss_pending
+  input  logic          miss_pending,
+
+  output logic          stat_clear,
+  input  logic [31:0]   stat_tiles,
+  input  logic [31:0]   stat_spills
 );
 
   localparam logic [5:0] MODE_INDEX    = 6'h10;
   localparam logic [5:0] CONTROL_INDEX = 6'h11;
   localparam logic [5:0] STATUS_INDEX  = 6'h12;
+  localparam logic [5:0] TILES_INDEX   = 6'h13;
+  localparam logic [5:0] SPILLS_INDEX  = 6'h14;
 
   // ==========================================================================
   // Write channels
@@ -127,6 +133,16 @@
     end
   end
 
+  // stat_clear rises with the write response of a CONTROL clear, whatever
+  // the flush state, and the core counts its rising edge
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stat_clear <= 1'b0;
+    end else begin
+      stat_clear <= write_now && (write_index == CONTROL_INDEX) && write_strobe[0] && write_data[1];
+    end
+  end
+
   // ==========================================================================
   // Read channel
   // ==========================================================================
@@ -146,6 +162,10 @@
       read_value = {30'd0, mode};
     end else if (read_index == STATUS_INDEX) begin
       read_value = {30'd0, miss_pending, flush_busy};
+    end else if (read_index == TILES_INDEX) begin
+      read_value = stat_tiles;
+    end else if (read_index == SPILLS_INDEX) begin
+      read_value = stat_spills;
     end
   end
 
diff -ruN a/rtl/statistics.sv b/rtl/statistics.sv
--- a/rtl/statistics.sv
+++ b/rtl/statistics.sv
@@ -0,0 +1,57 @@
+// ============================================================================
+// statistics.sv : tile and spill counters of the east output
+// ============================================================================
+
+module statistics (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        out_valid,
+  input  logic        out_half,
+  input  logic        out_spill,
+  input  logic        clear_request,
+  output logic [31:0] tiles,
+  output logic [31:0] spills
+);
+
+  logic clear_seen;
+  logic clear_now;
+  logic tile_done;
+  logic spill_done;
+
+  // clear_request is high for one axi_clk cycle, two of clk, and the
+  // counters clear once, at its first edge. A beat counted at that edge
+  // goes into the cleared count.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= clear_request;
+    end
+  end
+
+  assign clear_now = clear_request && !clear_seen;
+  assign tile_done = out_valid && !out_half;
+  assign spill_done = tile_done && out_spill;
+
+  // saturating counts
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tiles <= 32'd0;
+    end else if (clear_now) begin
+      tiles <= {31'd0, tile_done};
+    end else if (tile_done && (tiles != 32'hFFFF_FFFF)) begin
+      tiles <= tiles + 32'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      spills <= 32'd0;
+    end else if (clear_now) begin
+      spills <= {31'd0, spill_done};
+    end else if (spill_done && (spills != 32'hFFFF_FFFF)) begin
+      spills <= spills + 32'd1;
+    end
+  end
+
+endmodule
