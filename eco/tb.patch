--- a/tb/demb_tb.sv
+++ b/tb/demb_tb.sv
@@ -17,7 +17,7 @@
     localparam int SEGMENT      = 384;
 
     localparam bit [31:0] POWER_LOST = 32'h0004_0000;
-    localparam bit [31:0] RESERVED   = 32'h80E0_0000;
+    localparam bit [31:0] RESERVED   = 32'h80C0_0000;
 
     localparam int DSP_LATENCY    = 4000;
     localparam int BYPASS_LATENCY = 200;
@@ -131,6 +131,7 @@
     // ----------------------------------------------------------------
 
     string test_name;
+    string also_name;
 
     // stimulus queue
     bit [31:0] stimulus_word [0:QUEUE_DEPTH-1];
@@ -176,6 +177,15 @@
     int record_end_cycle [0:RECORD_DEPTH-1];
     int records_ended;
 
+    // headers of opened records, for the status fields
+    bit [6:0] header_number [0:RECORD_DEPTH-1];
+    bit       header_set    [0:RECORD_DEPTH-1];
+    bit       header_dsp    [0:RECORD_DEPTH-1];
+    int       headers_noted;
+    int       headers_checked;
+    bit       header_checks;
+    int       set_statuses;
+
     // input pacing
     bit mid_segment_gaps;
     bit random_gaps;
@@ -238,6 +248,10 @@
         open_length = 0;
         open_samples = 0;
         records_ended = 0;
+        headers_noted = 0;
+        headers_checked = 0;
+        header_checks = 1'b1;
+        set_statuses = 0;
         mid_segment_gaps = 1'b0;
         random_gaps = 1'b0;
         gap_record = -1;
@@ -329,6 +343,8 @@
         records_opened = 0;
         record_open = 1'b0;
         records_ended = 0;
+        headers_noted = 0;
+        headers_checked = 0;
         statuses_received = 0;
         record_results = 0;
         check_mode = MODE_EXACT;
@@ -341,7 +357,7 @@
         int    input_count;
         int    expect_count;
 
-        folder = {"tests/cases/", name, "/"};
+        folder = {"build/eco1/src/tests/cases/", name, "/"};
         handle = $fopen({folder, "count.hex"}, "r");
         if (handle == 0)
             fail({"case files missing: ", folder});
@@ -693,7 +709,7 @@
                 expect_word[expect_tail] = 32'd0;
             expect_tail++;
         end
-        expect_word[expect_tail] = {1'b0, number[6:0], 8'h10, 16'h8000};
+        expect_word[expect_tail] = {1'b0, number[6:0], 2'b00, coef_set, 5'h10, 16'h8000};
         expect_dsp[expect_tail] = 1'b1;
         expect_any[expect_tail] = 1'b0;
         expect_tail++;
@@ -731,11 +747,16 @@
         return 1'b0;
     endfunction
 
-    task automatic note_input(input bit [31:0] beat);
+    // A record with no samples takes the bypass whatever the power state.
+    task automatic note_input(input bit [31:0] beat, input bit dsp);
         if (beat[31:24] == 8'h01 && !record_open) begin
             records_opened++;
             open_length = int'(beat[15:0]);
             open_samples = 0;
+            header_number[headers_noted % RECORD_DEPTH] = beat[23:17];
+            header_set[headers_noted % RECORD_DEPTH] = beat[16];
+            header_dsp[headers_noted % RECORD_DEPTH] = dsp && open_length != 0;
+            headers_noted++;
             if (open_length == 0) begin
                 record_end_cycle[records_ended % RECORD_DEPTH] = eng_cycle;
                 records_ended++;
@@ -772,7 +793,7 @@
         if (in_valid === 1'b1 && in_ready === 1'b1) begin
             if (stimulus_head >= stimulus_tail)
                 fail("input beat accepted with nothing offered");
-            note_input(in_data);
+            note_input(in_data, stimulus_dsp[stimulus_head]);
             stimulus_head++;
             beats_sent++;
             progress_cycle = eng_cycle;
@@ -818,6 +839,36 @@
                            beat[20], dsp ? "DSP" : "bypass"));
     endtask
 
+    // Bit 21 is checked against the set in the record's header and the
+    // path that the bench gave the record, not against the expected words.
+    task automatic check_status(input bit [31:0] beat, input bit dsp);
+        int    entry;
+        bit    set_bit;
+        string path;
+
+        if (!header_checks) begin
+            check_status_fields(beat, dsp);
+            return;
+        end
+        if (headers_checked >= headers_noted)
+            fail($sformatf("status %08h of record %0d with no open record header accepted", beat, beat[30:24]));
+        entry = headers_checked % RECORD_DEPTH;
+        headers_checked++;
+        if (beat[30:24] != header_number[entry])
+            fail($sformatf("status %08h is of record %0d, the next record header was record %0d", beat,
+                           beat[30:24], header_number[entry]));
+        set_bit = header_dsp[entry] && header_set[entry];
+        path = "bypass";
+        if (header_dsp[entry])
+            path = "DSP";
+        if (beat[21] != set_bit)
+            fail($sformatf("status %08h of record %0d has bit 21 (set) = %0d, expected %0d for set %0d on the %s path",
+                           beat, beat[30:24], beat[21], set_bit, header_set[entry], path));
+        if (set_bit)
+            set_statuses++;
+        check_status_fields(beat, header_dsp[entry]);
+    endtask
+
     task automatic check_latency(input bit [31:0] beat);
         int latency;
         int limit;
@@ -874,7 +925,7 @@
                     fail($sformatf("record %0d ended short without power_lost", beat[30:24]));
                 if (beat[18])
                     lost_statuses++;
-                check_status_fields(beat, dsp);
+                check_status(beat, dsp);
                 expect_head = index + 1;
                 return;
             end
@@ -882,6 +933,8 @@
                 fail($sformatf("result %08h where status %08h was expected", beat, expected));
         end
 
+        if (is_status(beat))
+            check_status(beat, dsp);
         if (expect_any[expect_head]) begin
             if (is_status(beat))
                 fail($sformatf("status %08h where result %0d of record %0d of the stream was expected",
@@ -891,7 +944,6 @@
                            expect_head, beat, expected, statuses_received + 1, record_results));
         end
         if (is_status(beat)) begin
-            check_status_fields(beat, dsp);
             check_latency(beat);
         end else begin
             note_figure();
@@ -1161,6 +1213,9 @@
     task automatic reset_run(input bit engine, input bit waveform, input int steps);
         real step;
 
+        // a clk_wfm reset loses status beats inside the FIFO
+        header_checks = 1'b0;
+
         // DSP traffic
         power_up();
         add_case("basic", 1'b1);
@@ -1349,17 +1404,36 @@
         wait_done();
     endtask
 
+    // DSP records on both sets and bypass records, with the power
+    // switched off between them and on again
+    task automatic run_set_status();
+        int first_set;
+
+        first_set = set_statuses;
+        power_up();
+        add_case("set_status", 1'b1);
+        wait_done();
+
+        @(posedge clk_eng);
+        pwr_req <= 1'b0;
+        wait_ack_low(8000);
+        add_case("set_bypass", 1'b0);
+        wait_done();
+
+        power_up();
+        add_case("set_status", 1'b1);
+        wait_done();
+        if (!header_checks || set_statuses - first_set != 4)
+            fail($sformatf("%0d status beats with bit 21 checked, 4 expected", set_statuses - first_set));
+        $display("set status: %0d status beats checked, %0d of them on set 1", headers_checked, set_statuses);
+    endtask
+
     // ----------------------------------------------------------------
     // Main
     // ----------------------------------------------------------------
 
-    initial begin
-        if (!$value$plusargs("test=%s", test_name))
-            test_name = "workload";
-        #0;
-        first_reset();
-
-        case (test_name)
+    task automatic run_test(input string name);
+        case (name)
             "workload":     run_workload();
             "backpressure": run_backpressure();
             "gaps":         run_gaps();
@@ -1372,8 +1446,44 @@
             "reset_eng":    reset_run(1'b1, 1'b0, 24);
             "reset_wfm":    reset_run(1'b0, 1'b1, 24);
             "reset_both":   reset_run(1'b1, 1'b1, 24);
-            default:        fail({"unknown test ", test_name});
+            "set_status":   run_set_status();
+            default:        fail({"unknown test ", name});
         endcase
+    endtask
+
+    // A second test in the same run starts with the DSP off, both streams
+    // idle and no pacing or power watch left from the first.
+    task automatic prepare_also();
+        @(posedge clk_eng);
+        pwr_req <= 1'b0;
+        wait_ack_low(8000);
+        random_ready = 1'b0;
+        ready_low_left = 0;
+        mid_segment_gaps = 1'b0;
+        random_gaps = 1'b0;
+        latency_checks = 1'b0;
+        loss_armed = 1'b0;
+        ack_watch = 1'b0;
+        header_checks = 1'b1;
+        headers_checked = headers_noted;
+        eng_cycles(20);
+        progress_cycle = eng_cycle;
+    endtask
+
+    initial begin
+        if (!$value$plusargs("test=%s", test_name))
+            test_name = "workload";
+        if (!$value$plusargs("also=%s", also_name))
+            also_name = "";
+        #0;
+        first_reset();
+
+        run_test(test_name);
+        if (also_name != "") begin
+            prepare_also();
+            run_test(also_name);
+            test_name = {test_name, "+", also_name};
+        end
 
         $display("run %s: %0d beats in, %0d results and %0d statuses out, %0d clk_eng cycles",
                  test_name, beats_sent, results_received, statuses_received, eng_cycle);
--- a/tb/files.f
+++ b/tb/files.f
@@ -5,8 +5,8 @@
 
 --timescale 1ns/1ps
 +libext+.v
--y rtl
+-y build/eco1/src/rtl
 -y macros
 -v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
 -v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-tb/demb_tb.sv
+build/eco1/src/tb/demb_tb.sv
