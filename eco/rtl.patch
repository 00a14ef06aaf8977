ECO 1: MIN_LENGTH register, its copy by the scorer and the record compare
diff -ruN a/rtl/lmf.sv b/rtl/lmf.sv
--- a/rtl/lmf.sv
+++ b/rtl/lmf.sv
@@ -69,6 +69,7 @@
     logic [11:0] mask;
     logic [39:5] table_base;
     logic [4:0]  table_size;
+    logic [6:0]  min_length;
     logic [39:5] history_base;
     logic        flush_start;
     logic        initializing;
@@ -400,6 +401,7 @@
         .reset                (reset),
         .scan_en              (scan_en),
         .enable               (enable),
+        .min_length           (min_length),
         .beats_taken          (beats_taken),
         .score_valid          (score_valid),
         .score_entry          (score_entry),
@@ -447,6 +449,7 @@
         .mask                  (mask),
         .table_base            (table_base),
         .table_size            (table_size),
+        .min_length            (min_length),
         .history_base          (history_base),
         .flush_start           (flush_start),
         .idle                  (idle),
diff -ruN a/rtl/lmf_regs.sv b/rtl/lmf_regs.sv
--- a/rtl/lmf_regs.sv
+++ b/rtl/lmf_regs.sv
@@ -20,6 +20,7 @@
     output logic [11:0] mask,
     output logic [39:5] table_base,
     output logic [4:0]  table_size,
+    output logic [6:0]  min_length,
     output logic [39:5] history_base,
     output logic        flush_start,
     input  logic        idle,
@@ -49,6 +50,7 @@
     localparam logic [5:0] HISTORY_BASE_LO = 6'd6;
     localparam logic [5:0] HISTORY_BASE_HI = 6'd7;
     localparam logic [5:0] PARAMS = 6'd8;
+    localparam logic [5:0] MIN_LENGTH = 6'd9;
     localparam logic [5:0] FIRST_COUNTER = 6'd16;
     localparam int COUNTERS = 12;
 
@@ -80,12 +82,14 @@
     logic        access_error;
     logic        config_writable;
     logic        size_legal;
+    logic        min_length_legal;
     logic        ctrl_error;
     logic        write_ctrl;
     logic        write_mask;
     logic        write_table_lo;
     logic        write_table_hi;
     logic        write_size;
+    logic        write_min_length;
     logic        write_history_lo;
     logic        write_history_hi;
     logic        table_staged;
@@ -208,6 +212,7 @@
 
     assign config_writable = ~enable & idle & flushed;
     assign size_legal = command_wdata >= 32'd10 && command_wdata <= 32'd20;
+    assign min_length_legal = command_wdata >= 32'd32 && command_wdata <= 32'd64;
 
     // Check the CTRL write rules in order
     always_comb begin
@@ -260,6 +265,10 @@
                 read_value = {18'd0, 6'(MISS_ENTRIES), 2'd0, 6'(FETCH_ENTRIES)};
                 access_error = command_write;
             end
+            MIN_LENGTH: begin
+                read_value = {25'd0, min_length};
+                access_error = command_write & ~(config_writable & min_length_legal);
+            end
             default: begin
                 access_error = 1'b1;
                 for (int index = 0; index < COUNTERS; index++) begin
@@ -277,6 +286,8 @@
     assign write_table_lo = access & command_write & command_address == TABLE_BASE_LO & config_writable;
     assign write_table_hi = access & command_write & command_address == TABLE_BASE_HI & config_writable;
     assign write_size = access & command_write & command_address == TABLE_SIZE & config_writable & size_legal;
+    assign write_min_length = access & command_write & command_address == MIN_LENGTH & config_writable
+                            & min_length_legal;
     assign write_history_lo = access & command_write & command_address == HISTORY_BASE_LO & config_writable;
     assign write_history_hi = access & command_write & command_address == HISTORY_BASE_HI & config_writable;
 
@@ -292,7 +303,7 @@
         err_hold <= access_error;
     end
 
-    // Apply CTRL, MASK and TABLE_SIZE
+    // Apply CTRL, MASK, TABLE_SIZE and MIN_LENGTH
     logic mask_clk;
 
     lmf_clock_gate u_mask_gate (
@@ -315,6 +326,7 @@
             enable <= 1'b0;
             flush_start <= 1'b0;
             table_size <= 5'd10;
+            min_length <= 7'd32;
         end else begin
             flush_start <= write_ctrl & command_wdata[1];
             if (write_ctrl & ~command_wdata[1]) begin
@@ -323,6 +335,9 @@
             if (write_size) begin
                 table_size <= command_wdata[4:0];
             end
+            if (write_min_length) begin
+                min_length <= command_wdata[6:0];
+            end
         end
     end
 
diff -ruN a/rtl/lmf_scorer.sv b/rtl/lmf_scorer.sv
--- a/rtl/lmf_scorer.sv
+++ b/rtl/lmf_scorer.sv
@@ -5,6 +5,7 @@
     input  logic         reset,
     input  logic         scan_en,
     input  logic         enable,
+    input  logic [6:0]   min_length,
     input  logic [37:0]  beats_taken,
 
     input  logic         score_valid,
@@ -362,11 +363,27 @@
     logic [6:0]  final_length;
     logic [39:0] final_source;
     logic        record_push;
+    logic [6:0]  record_min_length;
+    logic        select_long;
+    logic        best_long;
+
+    // Copy the minimum record length next to the compare. The register
+    // changes only while the slice is idle, so the copy's cycle of delay is
+    // never seen at a port.
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            record_min_length <= 7'd32;
+        end else begin
+            record_min_length <= min_length;
+        end
+    end
 
     assign better = select_length > best_length;
     assign final_length = better ? select_length : best_length;
     assign final_source = better ? select_source : best_source;
-    assign record_push = select_valid & select_last & (final_length >= 7'd32);
+    assign select_long = select_length >= record_min_length;
+    assign best_long = best_length >= record_min_length;
+    assign record_push = select_valid & select_last & (better ? select_long : best_long);
 
     logic length_clock;
     logic source_clock;
