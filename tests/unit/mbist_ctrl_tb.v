// Request edge, reset absorption, idle wait, run, abort and clock gating of the BIST controller.
module mbist_ctrl_tb;

  localparam RUN_CYCLES = 40;

  reg         core_clk;
  reg         core_rst_n;
  reg         mbist_request;
  reg         core_idle;
  reg  [11:0] fail_pattern;
  wire        bist_hold;
  wire [11:0] bist_run;
  reg  [11:0] bist_done;
  wire        bist_finished;
  wire        mbist_done;
  wire        mbist_running;
  wire [11:0] mbist_fail;
  integer     run_count;
  integer     finished_cycles;
  integer     collar_cycles;
  integer     gated_edges;
  integer     checks;
  integer     errors;
  integer     i;

  mbist_ctrl u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .mbist_request (mbist_request),
    .core_idle     (core_idle),
    .bist_hold     (bist_hold),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (fail_pattern),
    .bist_finished (bist_finished),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  // COLLAR MODEL
  // Each collar reports done a fixed time after its run starts and clears it when the run ends.
  always @(posedge core_clk) begin
    if (!(&bist_run)) begin
      collar_cycles <= 0;
      bist_done <= 12'd0;
    end else begin
      collar_cycles <= collar_cycles + 1;
      if (collar_cycles == RUN_CYCLES) begin
        bist_done <= 12'hfff;
      end
    end
  end

  always @(posedge core_clk) begin
    if (bist_finished) begin
      finished_cycles <= finished_cycles + 1;
    end
  end

  always @(posedge bist_run[0]) begin
    run_count = run_count + 1;
  end

  always @(posedge u_dut.gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  task check;
    input condition;
    input [8*64-1:0] what;
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  task wait_cycles;
    input integer count;
    begin
      repeat (count) @(negedge core_clk);
    end
  endtask

  task reset_pulse;
    begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_cycles(3);
      core_rst_n = 1'b1;
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    run_count = 0;
    finished_cycles = 0;
    gated_edges = 0;
    collar_cycles = 0;
    bist_done = 12'd0;
    mbist_request = 1'b0;
    core_idle = 1'b1;
    fail_pattern = 12'h000;
    core_rst_n = 1'b0;
    wait_cycles(2);
    core_rst_n = 1'b1;
    wait_cycles(20);

    // IDLE GATE
    gated_edges = 0;
    wait_cycles(50);
    check(gated_edges == 0, "gated clock stopped at idle");

    // RUN ON AN IDLE CORE
    fail_pattern = 12'h5a3;
    mbist_request = 1'b1;
    wait_cycles(8);
    check(bist_hold && (&bist_run) && mbist_running, "run started");
    wait_cycles(RUN_CYCLES + 6);
    check(!bist_hold && bist_run == 12'd0 && !mbist_running, "run ended");
    check(mbist_done && mbist_fail == 12'h5a3, "result captured");
    check(run_count == 1, "one run");
    check(finished_cycles == 1, "one cycle of finished at the end");
    wait_cycles(20);
    check(run_count == 1, "level held high starts no second run");

    // WAIT FOR IDLE
    mbist_request = 1'b0;
    wait_cycles(5);
    core_idle = 1'b0;
    fail_pattern = 12'h000;
    mbist_request = 1'b1;
    wait_cycles(20);
    check(bist_hold && bist_run == 12'd0, "held while the core is busy");
    check(mbist_done && mbist_fail == 12'h5a3, "old result kept while waiting");
    core_idle = 1'b1;
    wait_cycles(3);
    check(&bist_run, "run after idle");
    check(!mbist_done, "done cleared at start");
    wait_cycles(RUN_CYCLES + 6);
    check(mbist_done && mbist_fail == 12'h000 && run_count == 2, "second result");

    // REQUEST RENEWED DURING A RUN
    mbist_request = 1'b0;
    wait_cycles(5);
    mbist_request = 1'b1;
    wait_cycles(10);
    mbist_request = 1'b0;
    wait_cycles(5);
    mbist_request = 1'b1;
    wait_cycles(2 * RUN_CYCLES + 20);
    check(run_count == 4, "request during a run queued");
    check(!bist_hold && mbist_done, "queued run finished");

    // LEVEL HELD ACROSS RESET
    reset_pulse;
    check(!mbist_done && bist_run == 12'd0, "reset clears the controller");
    wait_cycles(30);
    check(run_count == 4 && !bist_hold, "loaded instruction across reset dropped");

    // REQUEST WITHIN FOUR CYCLES OF RESET
    mbist_request = 1'b0;
    reset_pulse;
    wait_cycles(3);
    mbist_request = 1'b1;
    wait_cycles(30);
    check(run_count == 4 && !bist_hold, "request in the fourth cycle after reset dropped");

    // REQUEST AFTER THE WINDOW
    mbist_request = 1'b0;
    reset_pulse;
    wait_cycles(5);
    mbist_request = 1'b1;
    wait_cycles(10);
    check(run_count == 5 && bist_hold, "request in the sixth cycle after reset taken");

    // RESET ABORTS A RUN
    wait_cycles(10);
    check(&bist_run, "run in progress before reset");
    reset_pulse;
    check(bist_run == 12'd0 && !bist_hold && !mbist_done && !mbist_running, "reset aborts the run");
    wait_cycles(30);
    check(run_count == 5, "no restart after abort");
    check(finished_cycles == 4, "finished once for each completed run");

    $display("mbist_ctrl: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
