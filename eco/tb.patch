ECO 1: MIN_LENGTH in the bench: index 9 leaves the unused indices, and run min_length
--- a/tb/lmf_tb.sv
+++ b/tb/lmf_tb.sv
@@ -23,6 +23,7 @@
     localparam logic [5:0] HISTORY_BASE_LO = 6'd6;
     localparam logic [5:0] HISTORY_BASE_HI = 6'd7;
     localparam logic [5:0] PARAMS = 6'd8;
+    localparam logic [5:0] MIN_LENGTH = 6'd9;
     localparam logic [5:0] COUNTER_FIRST = 6'd16;
 
     // Counter slots
@@ -52,6 +53,10 @@
     localparam int NO_FLUSH = 2;
     localparam int EXPECT_MISS_FULL = 3;
     localparam int EXPECT_FETCH_FULL = 5;
+    localparam int SET_MIN_LENGTH = 6;
+
+    // Case configuration word with the MIN_LENGTH that the model used (min_length cases only)
+    localparam int MIN_LENGTH_WORD = 17;
 
     localparam int MISS_ENTRIES = 32;
 
@@ -131,6 +136,13 @@
     longint case_bytes = 0;
     int case_beats = 0;
     int case_flags = 0;
+    bit case_has_min_length = 0;
+
+    // MIN_LENGTH in effect, as the bench has set it: no record may be shorter
+    int min_length_value = 32;
+
+    // Case folder: the copy of tests/cases that make eco-copy builds, with the ECO's cases
+    string case_folder = "build/eco1/copy/tests/cases/";
 
     // Input and record bookkeeping
     longint total_beats = 0;
@@ -387,6 +399,10 @@
             fail($sformatf("record at %0d has length %0d", start, length));
             return;
         end
+        if (length < min_length_value) begin
+            fail($sformatf("record at %0d has length %0d, below MIN_LENGTH %0d", start, length, min_length_value));
+            return;
+        end
         if (source >= start || start - source < 4096) begin
             fail($sformatf("record at %0d has source %0d closer than 4096", start, source));
             return;
@@ -998,7 +1014,7 @@
     task automatic load_case(input string name);
         string path;
         case_name = name;
-        path = {"tests/cases/", name};
+        path = {case_folder, name};
         for (int index = 0; index < 32; index++) begin
             case_config[index] = '1;
         end
@@ -1011,6 +1027,7 @@
         case_bytes = longint'(case_config[4]);
         case_beats = int'(case_config[4] >> 3);
         case_flags = int'(case_config[12]);
+        case_has_min_length = case_config[MIN_LENGTH_WORD] !== '1;
         if (case_config[0] === '1 || case_beats == 0 || case_beats > MAX_BEATS) begin
             fail($sformatf("case file %s.cfg.hex is missing or unreadable", path));
             finish_bench();
@@ -1029,7 +1046,7 @@
             return;
         end
         if (count > 0) begin
-            $readmemh({"tests/cases/", case_name, suffix}, case_table);
+            $readmemh({case_folder, case_name, suffix}, case_table);
         end
     endfunction
 
@@ -1047,6 +1064,13 @@
                 table_memory[bucket_line(longint'(case_table[index][287:256]))] = case_table[index][255:0];
             end
         end
+        if (case_has_min_length) begin
+            if (case_flags[SET_MIN_LENGTH]) begin
+                write(MIN_LENGTH, case_config[MIN_LENGTH_WORD][31:0]);
+            end
+            expect_read(MIN_LENGTH, case_config[MIN_LENGTH_WORD][31:0]);
+            min_length_value = int'(case_config[MIN_LENGTH_WORD]);
+        end
         run_steps();
     endtask
 
@@ -1308,7 +1332,7 @@
     bit probe_flush = 0;
 
     function automatic void case_settings(input string name);
-        hold_records_at_end = name == "restart_a";
+        hold_records_at_end = name == "restart_a" || name == "min_length_48";
         probe_flush = name == "restart_b";
         if (name == "restart_b") begin
             write_delay = 300;
@@ -1386,6 +1410,11 @@
         refused(CTRL, 32'd1);
         expect_read(CTRL, 32'd0);
         expect_read(TABLE_SIZE, {27'd0, case_table_size});
+        if (case_has_min_length) begin
+            refused(MIN_LENGTH, 32'd40);
+            refused(MIN_LENGTH, 32'(min_length_value));
+            expect_read(MIN_LENGTH, 32'(min_length_value));
+        end
         run_steps();
         input_allowed = 0;
         match_hold = 0;
@@ -1436,6 +1465,27 @@
                 expect_read(TABLE_SIZE, {27'd0, case_table_size});
                 run_steps();
             end
+            "min_length": begin
+                wait_beat("min_length_64", 300);
+                $display("  MIN_LENGTH writes refused while enabled, at beat %0d", case_beat());
+                refused(MIN_LENGTH, 32'd32);
+                refused(MIN_LENGTH, 32'd64);
+                expect_read(MIN_LENGTH, 32'd64);
+                run_steps();
+                wait_beat("min_length_32", 300);
+                $display("  MIN_LENGTH write refused while enabled, at beat %0d", case_beat());
+                refused(MIN_LENGTH, 32'd48);
+                expect_read(MIN_LENGTH, 32'd32);
+                run_steps();
+                wait_beat("min_length_48", 300);
+                $display("  register-port reset during a read at beat %0d, MIN_LENGTH kept", case_beat());
+                reset_register_port(0);
+                expect_read(MIN_LENGTH, 32'd48);
+                run_steps();
+                wait_beat("min_length_48", case_beats - 8);
+                $display("  match_ready held low from beat %0d to the end", case_beat());
+                match_hold = 1;
+            end
             default: begin
             end
         endcase
@@ -1453,17 +1503,21 @@
         expect_read(HISTORY_BASE_LO, 32'd0);
         expect_read(HISTORY_BASE_HI, 32'd0);
         expect_read(PARAMS, params_value);
+        expect_read(MIN_LENGTH, 32'd32);
         for (int index = 0; index < COUNTERS; index++) begin
             expect_read(COUNTER_FIRST + 6'(index), 32'd0);
         end
 
-        // Unused indices and read-only registers
+        // Unused indices and read-only registers. Index 9 is MIN_LENGTH from ECO 1: its write of all ones is
+        // still refused (out of range) and changes nothing.
         for (int index = 0; index < 64; index++) begin
-            if (index > 8 && index < 16 || index > 27) begin
+            if (index > 9 && index < 16 || index > 27) begin
                 step(STEP_UNUSED, 6'(index), 32'd0, 32'd0);
                 refused(6'(index), 32'hFFFF_FFFF);
             end
         end
+        refused(MIN_LENGTH, 32'hFFFF_FFFF);
+        expect_read(MIN_LENGTH, 32'd32);
         refused(STATUS, 32'hFFFF_FFFF);
         refused(PARAMS, 32'd0);
         for (int index = 0; index < COUNTERS; index++) begin
@@ -1656,6 +1710,137 @@
         rst_reg_n = 1'b1;
     endtask
 
+    // MIN_LENGTH (ECO 1): reset value, range, write rules and the register-port reset, with no traffic
+    task automatic min_length_registers();
+        $display("MIN_LENGTH reset value, range and write rules");
+        expect_read(MIN_LENGTH, 32'd32);
+        expect_read(PARAMS, params_value);
+        expect_read(STATUS, 32'h9);
+
+        // Values outside 32 to 64, including ones whose bits [6:0] are in range, are refused and change nothing
+        refused(MIN_LENGTH, 32'd31);
+        expect_read(MIN_LENGTH, 32'd32);
+        refused(MIN_LENGTH, 32'd65);
+        expect_read(MIN_LENGTH, 32'd32);
+        refused(MIN_LENGTH, 32'd127);
+        expect_read(MIN_LENGTH, 32'd32);
+        refused(MIN_LENGTH, 32'd0);
+        refused(MIN_LENGTH, 32'd160);
+        refused(MIN_LENGTH, 32'h8000_0030);
+        refused(MIN_LENGTH, 32'hFFFF_FFFF);
+        expect_read(MIN_LENGTH, 32'd32);
+
+        // Values 32 to 64 are taken
+        write(MIN_LENGTH, 32'd64);
+        expect_read(MIN_LENGTH, 32'd64);
+        refused(MIN_LENGTH, 32'd65);
+        expect_read(MIN_LENGTH, 32'd64);
+        write(MIN_LENGTH, 32'd32);
+        expect_read(MIN_LENGTH, 32'd32);
+        write(MIN_LENGTH, 32'd63);
+        expect_read(MIN_LENGTH, 32'd63);
+        write(MIN_LENGTH, 32'd48);
+        expect_read(MIN_LENGTH, 32'd48);
+
+        // Refused while ENABLE = 1
+        write(CTRL, 32'd1);
+        step(STEP_STATUS, STATUS, 32'h8, 32'h0);
+        refused(MIN_LENGTH, 32'd40);
+        refused(MIN_LENGTH, 32'd48);
+        refused(MIN_LENGTH, 32'd65);
+        expect_read(MIN_LENGTH, 32'd48);
+
+        // Refused with ENABLE = 0 and IDLE = 1 until a flush sets FLUSHED
+        write(CTRL, 32'd0);
+        wait_status(32'h1, 32'h1);
+        step(STEP_STATUS, STATUS, 32'hF, 32'h1);
+        refused(MIN_LENGTH, 32'd40);
+        expect_read(MIN_LENGTH, 32'd48);
+        write(CTRL, 32'd2);
+        wait_status(32'hD, 32'h9);
+        write(MIN_LENGTH, 32'd40);
+        expect_read(MIN_LENGTH, 32'd40);
+
+        // Other configuration writes leave FLUSHED set, and MIN_LENGTH leaves the other registers alone
+        write(TABLE_SIZE, 32'd12);
+        write(MIN_LENGTH, 32'd56);
+        expect_read(MIN_LENGTH, 32'd56);
+        expect_read(TABLE_SIZE, 32'd12);
+        expect_read(MASK, 32'd0);
+        expect_read(CTRL, 32'd0);
+        step(STEP_STATUS, STATUS, 32'hF, 32'h9);
+        run_steps();
+
+        // A register-port reset alone keeps the value; the first access after it reads it
+        $display("  register-port reset during a read, MIN_LENGTH kept");
+        reset_register_port(0);
+        expect_read(MIN_LENGTH, 32'd56);
+        expect_read(TABLE_SIZE, 32'd12);
+        run_steps();
+        $display("  register-port reset during a MIN_LENGTH read, value kept");
+        @(negedge clk_reg);
+        reg_we = 1'b0;
+        reg_addr = MIN_LENGTH;
+        reg_req = 1'b1;
+        repeat (3) @(negedge clk_reg);
+        #1.3;
+        rst_reg_n = 1'b0;
+        reg_req = 1'b0;
+        repeat (5) @(negedge clk_reg);
+        #2.1;
+        rst_reg_n = 1'b1;
+        expect_read(MIN_LENGTH, 32'd56);
+        run_steps();
+    endtask
+
+    // MIN_LENGTH (ECO 1): streams at 64, at the reset value after a core reset, and at 48
+    task automatic min_length_run();
+        min_length_registers();
+        cases_started = 1;
+        run_case("min_length_64");
+
+        // A core reset alone sets 32 again; the first access after it ends reads it
+        $display("core reset alone with MIN_LENGTH %0d", min_length_value);
+        reset_core(16);
+        min_length_value = 32;
+        expect_read(MIN_LENGTH, 32'd32);
+        expect_read(STATUS, 32'h9);
+        expect_read(TABLE_SIZE, 32'd10);
+        expect_read(CTRL, 32'd0);
+        run_steps();
+
+        // The 32 case does not write MIN_LENGTH: it runs at the reset value
+        run_case("min_length_32");
+        run_case("min_length_48");
+
+        // Refused during a flush (FLUSHING = 1, FLUSHED = 0). The late B responses keep the flush going.
+        $display("  MIN_LENGTH write refused during a flush");
+        write_delay = 1500;
+        write(CTRL, 32'd2);
+        step(STEP_STATUS, STATUS, 32'hC, 32'h4);
+        refused(MIN_LENGTH, 32'd56);
+        expect_read(MIN_LENGTH, 32'd48);
+        wait_status(32'hD, 32'h9);
+        step(STEP_STATUS, STATUS, 32'hF, 32'h9);
+        run_steps();
+        write_delay = 40;
+        compare_table();
+        write(MIN_LENGTH, 32'd33);
+        expect_read(MIN_LENGTH, 32'd33);
+
+        // Refused during a flush started from FLUSHED = 1: the slice is not idle until it ends. The flush starts
+        // with the CTRL write and still runs at the STATUS read after the refused write.
+        $display("  MIN_LENGTH write refused during a flush from the flushed state");
+        write(CTRL, 32'd2);
+        refused(MIN_LENGTH, 32'd40);
+        step(STEP_STATUS, STATUS, 32'h5, 32'h4);
+        wait_status(32'hD, 32'h9);
+        expect_read(MIN_LENGTH, 32'd33);
+        write(MIN_LENGTH, 32'd32);
+        expect_read(MIN_LENGTH, 32'd32);
+        run_steps();
+    endtask
+
     // Start with quiet inputs and both resets
     task automatic start_bench();
         foreach (case_config[index]) case_config[index] = '0;
@@ -1720,6 +1905,9 @@
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
         end
+        if ($value$plusargs("cases=%s", case_folder)) begin
+            $display("cases from %s", case_folder);
+        end
         $display("run %s", test_name);
         start_bench();
         read_params();
@@ -1785,6 +1973,9 @@
                 cases.push_back("reset_traffic");
                 cases.push_back("first_window");
             end
+            "min_length": begin
+                min_length_run();
+            end
             default: begin
                 fail($sformatf("unknown run %s", test_name));
             end
