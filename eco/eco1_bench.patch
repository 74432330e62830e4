diff --git a/tb/Makefile b/tb/Makefile
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -15,7 +15,7 @@ RANDOM_START ?= 1
 START_ARGS := $(if $(filter 1,$(RANDOM_START)),+verilator+rand+reset+2)
 
 TESTS := full_load two_ink idle failed_nozzles pass_boundary one_tile_n1 two_pages link_errors resets reset_crossings \
-  reset_crossings_falling reset_crossings_both jtag mbist
+  reset_crossings_falling reset_crossings_both jtag mbist status_reset
 
 BENCH := tb/phdp_tb.sv tb/link_sender.sv tb/head_monitor.sv tb/encoder_driver.sv tb/jtag_driver.sv
 RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
diff --git a/tb/phdp_tb.sv b/tb/phdp_tb.sv
--- a/tb/phdp_tb.sv
+++ b/tb/phdp_tb.sv
@@ -1408,6 +1408,242 @@ module phdp_tb;
     finish_after_reset(1);
   endtask
 
+  // STATUS ACROSS RST_N
+  // Every capture of STATUS or MBIST_STATUS from the fall of rst_n through the first tck rising edge
+  // after the core's first snapshot load is stale and shows the snapshot from before the reset. From
+  // the fourth tck rising edge after the load, a capture with no request outstanding is fresh and
+  // shows the state after the reset. The load comes on the seventh core_clk rising edge after rst_n
+  // rises. Both toggle levels are tried, since the core's answer resets to only one of them. Each
+  // release is placed 0.1 core periods before a core_clk edge and each scan so that its tck rising
+  // edges fall 0.4 or 0.9 core periods after one, which keeps the two clocks' edges apart.
+  localparam int      LOAD_EDGES = 7;
+  localparam int      FRESH_TCK_EDGES = 4;
+  localparam realtime RELEASE_PHASE = 0.9;
+  localparam realtime TCK_PHASE = 0.4;
+  localparam realtime FALL_LEAD = 20.0;
+  localparam int      RELEASE_LAST = 15;
+
+  int      status_requests = 0;     // since trst_n at power-up, so bit 0 is the toggle level
+  int      tck_rises = 0;
+  int      rises_at_load = 0;
+  realtime load_time = -1.0;
+
+  always @(posedge tck) tck_rises++;
+
+  always @(negedge rst_n) load_time = -1.0;
+
+  always @(posedge rst_n) begin
+    repeat (LOAD_EDGES) @(posedge core_clk);
+    if (rst_n) begin
+      load_time = $realtime;
+      rises_at_load = tck_rises;
+    end
+  end
+
+  function automatic string snapshot_name(input logic [3:0] code);
+    return code == STATUS ? "STATUS" : "MBIST_STATUS";
+  endfunction
+
+  function automatic string toggle_name(input bit level);
+    return level ? "high" : "low";
+  endfunction
+
+  // The toggle is brought to the level asked for with every request answered, and the snapshot that
+  // the TAP holds last before the reset is read back. STATUS gets its packet error bit set first.
+  task automatic status_before_reset(input logic [3:0] code, input bit level, output logic [63:0] prior);
+    if (code == STATUS) begin
+      sender.push(32'h7000_0001);
+      sender.push(32'h0000_0000);
+    end
+    if (status_requests % 2 != int'(level)) begin
+      jtag.ir_scan(code);
+      status_requests++;
+      jtag.idle(ANSWER_TCK_CYCLES);
+    end
+    read_register(code, code == STATUS ? 64 : 16, prior);
+    status_requests += 2;
+    jtag.idle(ANSWER_TCK_CYCLES);
+    if (code == STATUS && !prior[2])
+      fail($sformatf("STATUS %016h before the reset, expected the packet error bit", prior));
+  endtask
+
+  // Up to the first tck rising edge after the load a capture must be stale. A later capture may still
+  // be stale, with the old snapshot, and a fresh one must show the new snapshot.
+  task automatic check_reset_capture(input logic [3:0] code, input string when, input logic [63:0] captured,
+                                     input logic [63:0] prior, input int rises_after_load);
+    if (rises_after_load <= 1 && !captured[0])
+      fail($sformatf("%s %016h captured %s, expected stale with %016h from before the reset", snapshot_name(code),
+                     captured, when, prior | 64'd1));
+    else if (captured[0] && captured[63:1] != prior[63:1])
+      fail($sformatf("stale %s %016h captured %s, expected the bits of %016h from before the reset",
+                     snapshot_name(code), captured, when, prior));
+    else if (!captured[0] && captured[63:1] != '0)
+      fail($sformatf("fresh %s %016h captured %s, expected 0, taken after the reset", snapshot_name(code), captured,
+                     when));
+  endtask
+
+  function automatic string load_name(input int rises_after_load);
+    if (rises_after_load <= 0) return "before the snapshot load";
+    return $sformatf("on tck rising edge %0d after the snapshot load", rises_after_load);
+  endfunction
+
+  // rst_n falls just before the capture edge of a scan under way and stays low past its update. tck
+  // then runs again from just after the load, ahead of the answer, and the next scan captures on the
+  // fourth rising edge after the load. With the toggle low the first snapshot answers the update's
+  // request, so that capture must be fresh. With the toggle high the answer reads low in reset, so
+  // the TAP holds the request back until the first snapshot has answered and that capture may still
+  // be stale. A read once the answer is in must be fresh either way.
+  task automatic status_in_reset(input logic [3:0] code, input bit level);
+    logic [127:0] data_out;
+    logic [63:0]  prior;
+    logic [63:0]  in_reset;
+    logic [63:0]  after_load;
+    int           length;
+    int           capture_rise;
+    int           rises;
+    string        when;
+
+    length = code == STATUS ? 64 : 16;
+    status_before_reset(code, level, prior);
+
+    // Capture with rst_n low
+    fork
+      jtag.dr_scan(length, '0, data_out);
+      begin
+        #(2.5 * TCK_PERIOD - FALL_LEAD);
+        rst_n_source = 1'b0;
+      end
+    join
+    status_requests++;
+    in_reset = data_out[63:0];
+    check_reset_capture(code, $sformatf("with rst_n low, toggle %s", toggle_name(level)), in_reset, prior, 0);
+
+    // Release, then the capture on the fourth edge after the load
+    @(posedge core_clk_source);
+    #(RELEASE_PHASE * 2.0 * half_period);
+    rst_n_source = 1'b1;
+    #((LOAD_EDGES - RELEASE_PHASE + TCK_PHASE) * 2.0 * half_period - TCK_PERIOD / 2.0);
+    capture_rise = tck_rises + 4;
+    jtag.idle(1);
+    jtag.dr_scan(length, '0, data_out);
+    status_requests++;
+    after_load = data_out[63:0];
+    rises = capture_rise - rises_at_load;
+    if (load_time < 0.0)
+      fail($sformatf("no snapshot load seen after rst_n, toggle %s", toggle_name(level)));
+    else if (rises != FRESH_TCK_EDGES)
+      fail($sformatf("%s read after rst_n on tck rising edge %0d after the load, planned for edge %0d",
+                     snapshot_name(code), rises, FRESH_TCK_EDGES));
+    when = $sformatf("on tck rising edge %0d after the first snapshot after rst_n, toggle %s", rises,
+                     toggle_name(level));
+    if (level)
+      check_reset_capture(code, when, after_load, prior, rises);
+    else if (after_load != '0)
+      fail($sformatf("%s %016h captured %s, expected 0 fresh, taken after the reset", snapshot_name(code), after_load,
+                     when));
+
+    // Read with the answer in
+    jtag.idle(ANSWER_TCK_CYCLES);
+    jtag.dr_scan(length, '0, data_out);
+    status_requests++;
+    if (data_out[63:0] != '0)
+      fail($sformatf("%s %016h read %0d tck cycles after a request that followed rst_n, toggle %s, expected 0 fresh, taken after the reset",
+                     snapshot_name(code), data_out[63:0], ANSWER_TCK_CYCLES, toggle_name(level)));
+    $display("%s across rst_n, toggle %s: %016h before, %016h with rst_n low, %016h after the load, %016h later",
+             snapshot_name(code), toggle_name(level), prior, in_reset, after_load, data_out[63:0]);
+    jtag.idle(ANSWER_TCK_CYCLES);
+    check_initial_credits();
+  endtask
+
+  // rst_n falls with tck at rest, and a scan started in the reset captures offset + 0.5 core periods
+  // after the release. The load falls 6.1 core periods after the release, so offsets 0 to 5 capture
+  // before it and offsets 6 to 14 on the first tck rising edge after it. At offset 14 the edge before
+  // the capture comes between the core's release of the TAP synchroniser and the load.
+  task automatic status_after_release(input bit level, input int offset, output logic [7:0] captured);
+    logic [127:0] data_out;
+    logic [63:0]  prior;
+    realtime      release_time;
+    realtime      capture_time;
+    int           capture_rise;
+    int           rises;
+
+    status_before_reset(STATUS, level, prior);
+
+    // Reset, then the scan across the release
+    rst_n_source = 1'b0;
+    #(minimum_reset());
+    @(posedge core_clk_source);
+    release_time = $realtime + (22.0 + RELEASE_PHASE) * 2.0 * half_period;
+    capture_time = release_time + (offset + 0.5) * 2.0 * half_period;
+    #(capture_time - 2.5 * TCK_PERIOD - $realtime);
+    capture_rise = tck_rises + 3;
+    fork
+      jtag.dr_scan(64, '0, data_out);
+      begin
+        #(release_time - $realtime);
+        rst_n_source = 1'b1;
+      end
+    join
+    status_requests++;
+    captured = data_out[7:0];
+    rises = capture_rise - rises_at_load;
+    if (load_time < 0.0)
+      fail($sformatf("no snapshot load seen after rst_n at offset %0d", offset));
+    if (jtag.last_capture_time - TCK_PERIOD / 2.0 < capture_time - 0.01 ||
+        jtag.last_capture_time - TCK_PERIOD / 2.0 > capture_time + 0.01)
+      fail($sformatf("STATUS capture at %0.1f ns, planned for %0.1f ns", jtag.last_capture_time - TCK_PERIOD / 2.0,
+                     capture_time));
+    check_reset_capture(STATUS, $sformatf("%0.1f core periods after rst_n rose, %s, toggle %s", offset + 0.5,
+                                          load_name(rises), toggle_name(level)), data_out[63:0], prior, rises);
+
+    // State after the reset
+    jtag.idle(ANSWER_TCK_CYCLES);
+    jtag.dr_scan(64, '0, data_out);
+    status_requests++;
+    if (data_out[0])
+      fail($sformatf("STATUS still stale %0d tck cycles after a request made after rst_n", ANSWER_TCK_CYCLES));
+    else if (data_out[63:0] != '0)
+      fail($sformatf("STATUS %016h after rst_n at offset %0d, toggle %s, expected 0, taken after the reset",
+                     data_out[63:0], offset, toggle_name(level)));
+    jtag.idle(ANSWER_TCK_CYCLES);
+    check_initial_credits();
+  endtask
+
+  task automatic test_status_reset();
+    logic [15:0] bist;
+    logic [7:0]  value;
+    int          step;
+    string       record;
+
+    // Memory BIST first, so that MBIST_STATUS shows done before the first reset
+    jtag.ir_scan(MBIST);
+    #(BIST_CYCLES * 2.0 * half_period + 20000.0);
+    read_mbist_status(bist);
+    status_requests += 2;
+    jtag.idle(ANSWER_TCK_CYCLES);
+    if (bist[2:1] != 2'b01) fail($sformatf("MBIST_STATUS %04h after memory BIST, expected done", bist));
+
+    // Captures with rst_n low
+    status_in_reset(MBIST_STATUS, 0);
+    status_in_reset(MBIST_STATUS, 1);
+    status_in_reset(STATUS, 0);
+    status_in_reset(STATUS, 1);
+
+    // Captures just after rst_n rises
+    for (int level = 0; level < 2; level++) begin
+      // With the toggle high the answer's reset level makes these captures stale in release 1.1
+      // already, so every third offset is enough.
+      step = level == 0 ? 1 : 3;
+      record = "";
+      for (int offset = 0; offset <= RELEASE_LAST; offset += step) begin
+        status_after_release(level[0], offset, value);
+        record = {record, $sformatf(" %02h", value)};
+      end
+      $display("STATUS after rst_n, toggle %s, captured at 0.5 to %0.1f core periods in steps of %0d:%s",
+               toggle_name(level[0]), RELEASE_LAST + 0.5, step, record);
+    end
+  endtask
+
   // JTAG TESTS
   task automatic test_boundary();
     logic [63:0]  pattern;
@@ -1929,9 +2165,19 @@ module phdp_tb;
         test_reset_crossings(0);
         test_reset_crossings(1);
       end
-      "jtag": begin
+      "status_reset": begin
         watchdog_ns = 2.0e6;
+        test_status_reset();
+      end
+      "jtag": begin
+        watchdog_ns = 4.0e6;
         test_jtag();
+        // STATUS across rst_n, from a TAP reset that leaves the toggle low and answered. Sign-off takes
+        // twelve runs at most, so this one shares the TAP's run.
+        jtag.reset_by_trst(TRST_LOW_TIME);
+        jtag.idle(ANSWER_TCK_CYCLES);
+        status_requests = 0;
+        test_status_reset();
       end
       "mbist": begin
         watchdog_ns = 3.0e6;
