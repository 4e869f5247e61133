--- a/tb/unit/ttp_ingest_tb.sv
+++ b/tb/unit/ttp_ingest_tb.sv
@@ -251,6 +251,113 @@
     end
   end
 
+  // cases written by model/gen_cases.py: segments of equal frames with the model's deltas and outputs
+  localparam int CASE_LINES = 64;
+  localparam int CASE_BEATS = 16384;
+  logic [79:0] case_lines [CASE_LINES];
+  logic [63:0] case_raw [CASE_BEATS];
+  logic [63:0] case_delta [CASE_BEATS];
+  logic [31:0] case_info [4];
+  logic [63:0] delta_seen [$];
+  string       only_case = "";
+  int          case_frames = 0;
+
+  always @(posedge clk) begin
+    if (dlt_valid) begin
+      delta_seen.push_back(dlt_data);
+    end
+  end
+
+  task automatic run_case(input string name);
+    string path;
+    int    lines;
+    path = {"tests/cases/", name, "/"};
+    foreach (case_info[i]) begin
+      case_info[i] = '0;
+    end
+    $readmemh({path, "info.hex"}, case_info);
+    if ($isunknown(case_info[0]) || case_info[0] == 0 || case_info[0] > CASE_LINES || case_info[1] > CASE_BEATS ||
+        case_info[2] > CASE_BEATS) begin
+      $display("ERROR: %s: no case files or a case too large", name);
+      errors++;
+      return;
+    end
+    lines = int'(case_info[0]);
+    $readmemh({path, "lines.hex"}, case_lines, 0, lines - 1);
+    $readmemh({path, "raw.hex"}, case_raw, 0, int'(case_info[1]) - 1);
+    $readmemh({path, "delta.hex"}, case_delta, 0, int'(case_info[2]) - 1);
+
+    // every case starts from a core reset and its load frame
+    wait_idle();
+    valid_percent = 100;
+    hand_enable = 1'b1;
+    asleep = 1'b0;
+    #1.3;
+    rst_n = 1'b0;
+    beats.delete();
+    model_reset();
+    #10.0;
+    rst_n = 1'b1;
+
+    for (int line = 0; line < lines; line++) begin
+      logic [79:0] entry;
+      int          raw_first;
+      int          repeat_count;
+      entry = case_lines[line];
+      raw_first = 512 * int'(entry[55:48]);
+      repeat_count = int'(entry[71:56]);
+      if (entry[45]) begin
+        wake_clear = 1'b1;
+        @(posedge clk);
+        wake_clear = 1'b0;
+        model_wake = 1'b0;
+      end
+      asleep = entry[44];
+      cfg_live.idle_frames = entry[15:0];
+      cfg_live.delta_gain = entry[23:16];
+      cfg_live.baseline_shift = entry[27:24];
+      cfg_live.touch_threshold = entry[42:28];
+      for (int count = 0; count < repeat_count; count++) begin
+        int differ;
+        int first_differ;
+        delta_seen.delete();
+        for (int j = 0; j < 512; j++) begin
+          beats.push_back({j == 511, j == 0, case_raw[raw_first + j]});
+        end
+        wait_idle();
+        case_frames++;
+        if ({baselines_valid, pm_wake, pm_idle} !== entry[74:72]) begin
+          $display("ERROR: %s line %0d frame %0d: valid %b pm_wake %b pm_idle %b, the model gives %b %b %b", name,
+                   line, count + 1, baselines_valid, pm_wake, pm_idle, entry[74], entry[73], entry[72]);
+          errors++;
+        end
+        if (delta_seen.size() != (entry[46] ? 512 : 0)) begin
+          $display("ERROR: %s line %0d frame %0d: %0d delta beats, the model gives %0d", name, line, count + 1,
+                   delta_seen.size(), entry[46] ? 512 : 0);
+          errors++;
+        end else if (entry[46]) begin
+          differ = 0;
+          first_differ = -1;
+          for (int j = 0; j < 512; j++) begin
+            if (delta_seen[j] !== case_delta[512 * line + j]) begin
+              differ++;
+              if (first_differ < 0) begin
+                first_differ = j;
+              end
+            end
+          end
+          if (differ != 0) begin
+            $display("ERROR: %s line %0d frame %0d: %0d of 512 delta beats differ from the model, first beat %0d %h, the model gives %h",
+                     name, line, count + 1, differ, first_differ, delta_seen[first_differ],
+                     case_delta[512 * line + first_differ]);
+            errors++;
+          end
+        end
+      end
+    end
+    $display("%s: %0d frames against the model", name, case_frames);
+  endtask
+
   // frame builder: baseline level, noise and touches
   task automatic add_frame(input int level, input int touches, input int kind);
     int length;
@@ -309,6 +416,18 @@
     handed_count = 0;
     sof_count = 0;
 
+    // a single case of the model, such as the long idle count, skips the sections below
+    if ($value$plusargs("ingest_case=%s", only_case)) begin
+      run_case(only_case);
+      $display("delta beats %0d, aborts %0d, errors %0d", beats_out, aborts_out, errors);
+      if (errors == 0 && case_frames != 0) begin
+        $display("BENCH PASS");
+      end else begin
+        $display("BENCH FAIL");
+      end
+      $finish;
+    end
+
     // the first frame after reset loads the baselines
     add_frame(1000, 0, 0);
     #20.1;
@@ -395,6 +514,9 @@
     wait_idle();
     check_status("after reset");
 
+    // touch rule at the threshold's limits
+    run_case("unit_ingest_touch");
+
     if (handed_seen != handed_count || sof_seen != sof_count) begin
       $display("ERROR: %0d handed and %0d sof pulses, expected %0d and %0d", handed_seen, sof_seen,
                handed_count, sof_count);
@@ -415,6 +537,7 @@
 
   initial begin
     #5ms;
+    if (only_case.len() != 0) #995ms;
     $display("ERROR: watchdog");
     $display("BENCH FAIL");
     $finish;
