diff -ruN a/tb/fdp_tb.sv b/tb/fdp_tb.sv
--- a/tb/fdp_tb.sv
+++ b/tb/fdp_tb.sv
@@ -1,3 +1,7 @@
+`ifndef FDP_CASES
+`define FDP_CASES "tests/cases/"
+`endif
+
 module fdp_tb;
 
   localparam int MAX_BEATS = 16384;
@@ -5,6 +9,7 @@
   localparam int MAX_FRAMES = 32;
   localparam int MAX_PATCHES = 64;
   localparam int MAX_FAILS = 20;
+  localparam int CLEAR_STEPS = 8;
 
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] LANES = 12'h004;
@@ -85,8 +90,10 @@
   logic [159:0] patch_mem [MAX_PATCHES];
   logic [127:0] weight_mem [512];
   logic [31:0] info [16];
+  logic [31:0] error_mem [MAX_FRAMES + 2];
 
   string test = "workload";
+  string case_name = "";
   string folder = "";
   int seed = 1;
   int period_ps = 943;
@@ -102,7 +109,10 @@
   function automatic int frame_start(int f); return int'(frame_mem[8 * f]); endfunction
   function automatic int frame_last_beat(int f); return int'(frame_mem[8 * f + 1]); endfunction
   function automatic int frame_flags(int f); return int'(frame_mem[8 * f + 2][31:24]); endfunction
-  function automatic logic [31:0] frame_error(int f); return frame_mem[8 * f + 5]; endfunction
+  function automatic logic [31:0] frame_error(int f); return error_mem[f]; endfunction
+  function automatic logic [31:0] segment_error(int f);
+    return error_mem[frames_total() + int'(f >= second_frame())];
+  endfunction
   function automatic int frame_first_record(int f); return int'(frame_mem[8 * f + 6]); endfunction
   function automatic int frame_records(int f); return int'(frame_mem[8 * f + 7]); endfunction
   function automatic int frame_record_end(int f); return frame_first_record(f) + frame_records(f); endfunction
@@ -134,7 +144,7 @@
       SHIFT2: return 32'h1F1F_1F1F;
       WADDR: return 32'h1FF;
       IRQ_ENABLE, IRQ_STATUS: return 32'h3;
-      ERROR: return 32'h7;
+      ERROR: return 32'hF;
       FRAMES: return 32'hFFFF;
       STATUS: return 32'h3;
       default: return 32'hFFFF_FFFF;
@@ -976,7 +986,7 @@
       wait_records(frame_record_end(last));
       wait_beats(segment_end_beat(last));
       if (!stop_segment)
-        settle_body(last >= second_frame() ? info[9] : info[8]);
+        settle_body(segment_error(last));
     end
   endtask
 
@@ -1517,6 +1527,289 @@
     run_frames(frames_total() - 1, frames_total() - 1);
   endtask
 
+  // (k) kept list full: exactly 128 boxes, then losses with the error interrupt on and off,
+  // and a clear of ERROR[3] swept over a loss
+  task automatic run_capacity();
+    int single = descriptor_beat(1, 2);
+    int closing = descriptor_beat(1, 3);
+    longint start;
+    longint rise;
+
+    ready_mode = READY_ALWAYS;
+    run_frames(0, 0);
+
+    // frame 0 kept 128 boxes and lost none
+    wait_records(frame_record_end(0));
+    wait_beats(frame_start(1));
+    settle(frame_error(1));
+    write_frame_registers(1);
+    write(IRQ_ENABLE, 2);
+    send_beats(frame_start(1), single);
+    wait_drained(2, frame_records(0) - 1);
+    expect_read(ERROR, 0);
+    expect_read(IRQ_STATUS, 0);
+
+    // first loss
+    start = cycle;
+    fork
+      send_beats(single, closing);
+      irq_rise(100_000, rise);
+    join
+    if (rise < 0)
+      fail("csr_irq did not rise for a box lost to the full list");
+    wait_tile_done(start);
+    expect_read(ERROR, 8);
+    expect_read(IRQ_STATUS, 2);
+
+    // each flag clears on its own bit
+    write(ERROR, 7);
+    expect_read(ERROR, 8);
+    write(ERROR, 8);
+    expect_read(ERROR, 0);
+    write(IRQ_STATUS, 2);
+    core_cycles(4);
+    if (csr_irq)
+      fail("csr_irq high after IRQ_STATUS was cleared");
+
+    // loss with the interrupt disabled
+    write(IRQ_ENABLE, 0);
+    send_beats(single, closing);
+    wait_drained(1, 1);
+    expect_read(ERROR, 8);
+    expect_read(IRQ_STATUS, 2);
+    if (csr_irq)
+      fail("csr_irq high with its enable clear");
+    write(IRQ_ENABLE, 2);
+    core_cycles(4);
+    if (!csr_irq)
+      fail("csr_irq low with IRQ_STATUS[1] and its enable set");
+
+    sweep_capacity_clear(single, closing, rise - start);
+
+    // the closing tile loses its box too
+    write(IRQ_STATUS, 3);
+    irq_frames_cleared = frame_ends;
+    irq_known = 1;
+    write(IRQ_ENABLE, 3);
+    send_beats(closing, frame_end_beat(1));
+    wait_records(frame_record_end(1));
+    run_frames(2, 2);
+  endtask
+
+  // The loss moves one core cycle a step against a clear of ERROR[3], and the rise of csr_irq
+  // places it against the write's answer. A loss at the clear's edge and one an edge later give
+  // the same distance, so a clear that wins at its edge shows as two outcomes for one distance.
+  task automatic sweep_capacity_clear(int single, int closing, longint delay);
+    longint distance [CLEAR_STEPS];
+    bit kept [CLEAR_STEPS];
+    longint issued;
+    longint lead;
+    longint answered;
+    longint rise;
+    bit seen_kept = 0;
+    bit seen_cleared = 0;
+    string seen = "";
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit aborted;
+
+    issued = cycle;
+    write(ERROR, 8);
+    lead = cycle - issued;
+
+    for (int step = 0; step < CLEAR_STEPS; step++) begin
+      longint released;
+      write(IRQ_STATUS, 2);
+      released = cycle + step;
+      fork
+        begin
+          core_cycles(step);
+          send_beats(single, closing);
+        end
+        // the clear is answered about when the sixth step's loss reaches csr_irq
+        begin
+          core_cycles(int'(delay - lead) + 6);
+          csr_access(0, ERROR, 8, resp, data, aborted);
+          answered = cycle;
+        end
+        irq_rise(int'(delay) + CLEAR_STEPS + 1000, rise);
+      join
+      if (rise < 0 || aborted || resp != OKAY)
+        fail($sformatf("clear sweep step %0d: csr_irq rise %0d, answer %0d", step, rise, resp));
+      wait_tile_done(released);
+      read(ERROR, data);
+      if (data & ~32'h8)
+        fail($sformatf("ERROR reads %h in the clear sweep", data));
+      kept[step] = data[3];
+      distance[step] = rise - answered;
+      seen_kept |= kept[step];
+      seen_cleared |= !kept[step];
+      seen = {seen, $sformatf(" %0d:%0d", distance[step], kept[step])};
+    end
+    $display("ERROR[3] clear sweep, distance:flag%s", seen);
+
+    for (int i = 0; i < CLEAR_STEPS; i++)
+      for (int j = 0; j < CLEAR_STEPS; j++) begin
+        if (distance[i] == distance[j] && kept[i] != kept[j])
+          fail($sformatf("ERROR[3] clear sweep: distance %0d both kept and cleared", distance[i]));
+        if (distance[i] < distance[j] && kept[i] && !kept[j])
+          fail($sformatf("ERROR[3] clear sweep: kept at distance %0d, cleared at %0d", distance[i], distance[j]));
+      end
+    if (!seen_kept || !seen_cleared)
+      fail("ERROR[3] clear sweep did not span the loss");
+  endtask
+
+  // (l) resets against the capacity flag: a core reset in mid-frame and over a loss, a control
+  // reset alone, and an access to ERROR first after each
+  task automatic run_capacity_resets();
+    int single = descriptor_beat(1, 2);
+    int closing = descriptor_beat(1, 3);
+    int offset;
+    int preempted = -1_000_000;
+    int reached = 1_000_000;
+    longint start;
+    longint rise;
+    logic [31:0] data;
+    bit witness;
+
+    ready_mode = READY_ALWAYS;
+    record_index = frame_first_record(1);
+    write_frame_registers(1);
+    write(IRQ_ENABLE, 2);
+
+    // time from the single tile to the rise of csr_irq
+    send_beats(frame_start(1), single);
+    wait_drained(2, frame_records(0) - 1);
+    start = cycle;
+    fork
+      send_beats(single, closing);
+      irq_rise(100_000, rise);
+    join
+    if (rise < 0)
+      fail("csr_irq did not rise for a box lost to the full list");
+    wait_tile_done(start);
+    expect_read(ERROR, 8);
+
+    // core reset in mid-frame with the flag set, stage one busy on the single tile
+    pix_index = single;
+    pix_limit = closing;
+    core_cycles(3000);
+    reset_core(0);
+
+    // Core reset swept over a loss. The reset also stops the search that would end in the loss,
+    // so the first offset at which the loss still reaches IRQ_STATUS puts the reset's first edge
+    // on the set.
+    offset = int'(rise - start) - 4;
+    for (int pass = 0; pass < 6 && reached != preempted + 1; pass++) begin
+      send_beats(frame_start(1), single);
+      wait_drained(2, frame_records(0) - 1);
+      write(IRQ_STATUS, 3);
+      start = cycle;
+      send_beats(single, closing);
+      core_cycles(int'(start + offset - 1 - cycle));
+      reset_core(0);
+      read(IRQ_STATUS, data);
+      witness = data[1];
+      if (witness)
+        $display("core reset %0d cycles after the single tile: the loss reached IRQ_STATUS", offset);
+      else
+        $display("core reset %0d cycles after the single tile: the loss was stopped", offset);
+      if (witness) begin
+        if (offset <= preempted) begin
+          fail("core reset sweep: a later reset stopped the loss");
+          break;
+        end
+        reached = offset;
+        offset--;
+      end else begin
+        if (offset >= reached) begin
+          fail("core reset sweep: an earlier reset let the loss through");
+          break;
+        end
+        preempted = offset;
+        offset++;
+      end
+    end
+    if (reached != preempted + 1)
+      fail("core reset sweep did not find the edge of the loss");
+    write(IRQ_STATUS, 3);
+
+    // control reset alone: the flag and the core's registers stay
+    send_beats(frame_start(1), closing);
+    wait_drained(3, frame_records(0));
+    expect_read(ERROR, 8);
+    wait_quiet_port();
+    csr_lock = 1;
+    pulse_reset(0, 1, 4);
+    probe(ERROR, 8, 1);
+    wait_probe();
+    csr_lock = 0;
+    expect_read(IRQ_STATUS, 0);
+    check_thresholds();
+    irq_frames_cleared = frame_ends;
+    irq_known = 1;
+    write(IRQ_ENABLE, 3);
+
+    send_beats(closing, frame_end_beat(1));
+    wait_records(frame_record_end(1));
+    run_frames(2, 2);
+  endtask
+
+  // core reset, then ERROR in the first access; the list is filled again afterwards
+  task automatic reset_core(logic [31:0] value);
+    wait_quiet_port();
+    csr_lock = 1;
+    pulse_reset(1, 0, 4);
+    pix_index = frame_start(1);
+    pix_limit = pix_index;
+    probe(ERROR, value, 0);
+    wait_probe();
+    csr_lock = 0;
+    write_frame_registers(1);
+  endtask
+
+  // capacity runs
+  function automatic int descriptor_beat(int f, int n);
+    int seen = 0;
+    for (int b = frame_start(f); b < frame_end_beat(f); b++)
+      if (beat_mem[b][65]) begin
+        if (seen == n) return b;
+        seen++;
+      end
+    return frame_end_beat(f);
+  endfunction
+
+  task automatic send_beats(int first, int last);
+    pix_index = first;
+    pix_limit = last;
+    wait_beats(last);
+  endtask
+
+  // STATUS.idle stays low while the list holds a box, so the wait comes from the array's bound
+  // on scoring and refining, with room for the last search
+  function automatic longint drain_cycles(int tiles, int boxes);
+    return longint'(tiles * 196 * 64 + boxes * 1024) * 32 / lanes + 2000;
+  endfunction
+
+  task automatic wait_drained(int tiles, int boxes);
+    core_cycles(int'(drain_cycles(tiles, boxes)));
+  endtask
+
+  // the array scores the rest of the tile after its one box is lost
+  task automatic wait_tile_done(longint released);
+    if (released + drain_cycles(1, 1) > cycle)
+      core_cycles(int'(released + drain_cycles(1, 1) - cycle));
+  endtask
+
+  task automatic irq_rise(int limit, output longint at);
+    at = -1;
+    for (int c = 0; c < limit && at < 0; c++) begin
+      wait_fall();
+      if (csr_irq)
+        at = cycle;
+    end
+  endtask
+
   // watchdogs
   task automatic watchdog();
     longint budget = longint'(info[10]);
@@ -1551,6 +1844,8 @@
     shadow[IRQ_ENABLE] = 0;
 
     void'($value$plusargs("test=%s", test));
+    case_name = test;
+    void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
     if ($value$plusargs("period_ns=%f", period_ns))
       period_ps = $rtoi(period_ns * 1000.0 + 0.5);
@@ -1558,13 +1853,14 @@
     random_ctrl ^= 32'(seed) * 32'h85EB_CA6B;
     random_main ^= 32'(seed) * 32'hC2B2_AE35;
 
-    folder = {"tests/cases/", test, "/"};
+    folder = {`FDP_CASES, case_name, "/"};
     $readmemh({folder, "info.hex"}, info);
     $readmemh({folder, "weights.hex"}, weight_mem);
     $readmemh({folder, "beats.hex"}, beat_mem);
     $readmemh({folder, "records.hex"}, record_mem);
     $readmemh({folder, "frames.hex"}, frame_mem);
     $readmemh({folder, "patches.hex"}, patch_mem);
+    $readmemh({folder, "errors.hex"}, error_mem);
     if (info[0] == 0 || info[0] > MAX_BEATS || info[1] > MAX_RECORDS || info[2] > MAX_FRAMES || info[3] > MAX_PATCHES) begin
       $display("BENCH FAIL: case %s is missing or too large", test);
       $finish;
@@ -1602,6 +1898,8 @@
       "both_resets": run_both_resets();
       "registers": run_registers();
       "phases": run_phases();
+      "capacity": run_capacity();
+      "capacity_resets": run_capacity_resets();
       default: fail({"unknown test ", test});
     endcase
 
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -18,6 +18,8 @@
   "+test=both_resets +seed=1"
   "+test=registers"
   "+test=phases"
+  "+test=capacity"
+  "+test=capacity_resets +case=capacity"
 )
 period_ns=0.943
 build=${FDP_TB_BUILD:-build/tb}
