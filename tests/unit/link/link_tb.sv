`timescale 1ns/1ps

module link_tb;

  localparam real LINK_HALF = 5.0;
  localparam real CORE_HALF = 5.882;
  localparam int  WATCHDOG_NS = 4_000_000;

  // CLOCKS AND RESET
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;
  logic core_run = 1'b1;
  logic rst_n = 1'b1;

  initial begin
    #1.3;
    forever #LINK_HALF link_clk = ~link_clk;
  end

  initial begin
    forever begin
      #CORE_HALF;
      if (core_run) core_clk = ~core_clk;
    end
  end

  wire link_rst_n;
  wire core_rst_n;

  reset_sync u_link_reset (.clk(link_clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(link_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(core_rst_n));

  // UNITS UNDER TEST
  logic        link_valid = 1'b0;
  logic [31:0] link_data = 32'd0;
  wire         link_credit;
  wire         core_ready;
  wire [5:0]   taken_pointer_link;
  wire         fifo_write_valid;
  wire [35:0]  fifo_write_word;
  wire         read_valid;
  wire [35:0]  read_word;
  wire         read_ready;
  wire         read_active;
  wire         read_held;

  logic        bist_hold = 1'b0;
  logic        job_done = 1'b0;
  logic        setup_done = 1'b0;
  logic        pixel_ready = 1'b1;
  wire         pass_in_progress;
  wire         decoder_idle;
  wire         pixel_valid;
  wire [31:0]  pixel_data;
  wire         pixel_job_first;
  wire [2:0]   job_ink;
  wire [9:0]   job_tile;
  wire         job_first_of_tile;
  wire         job_last_of_tile;
  wire         job_first_of_pass;
  wire         job_last_of_pass;
  wire [15:0]  pass_number;
  wire [15:0]  pass_base;
  wire [1:0]   pass_log2n;
  wire [5:0]   pass_inks;
  wire [10:0]  pass_width;
  wire         pass_first;
  wire         nozzle_write_valid;
  wire [7:0]   nozzle_write_address;
  wire [47:0]  nozzle_write_data;
  wire         mask_write_valid;
  wire [8:0]   mask_write_address;
  wire [63:0]  mask_write_data;
  wire         register_write_valid;
  wire [7:0]   register_write_address;
  wire [7:0]   register_write_data;
  wire         packet_error_event;
  wire         rejected_event;

  logic        underrun_event = 1'b0;
  logic [2:0]  dropped_increment = 3'd0;
  logic        bist_finished = 1'b0;
  logic        snapshot_request = 1'b0;
  wire         snapshot_answer;
  wire         snapshot_fresh;
  wire [62:0]  status_snapshot;
  wire [14:0]  mbist_snapshot;
  wire [7:0]   fire_width;
  wire [7:0]   fire_spacing;

  link_rx u_link_rx (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .scan_en            (1'b0),
    .link_valid         (link_valid),
    .link_data          (link_data),
    .link_credit        (link_credit),
    .core_ready         (core_ready),
    .taken_pointer_gray (taken_pointer_link),
    .fifo_write_valid   (fifo_write_valid),
    .fifo_write_word    (fifo_write_word)
  );

  link_fifo u_link_fifo (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .write_valid        (fifo_write_valid),
    .write_word         (fifo_write_word),
    .taken_pointer_link (taken_pointer_link),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .read_ready         (read_ready),
    .read_active        (read_active),
    .read_held          (read_held)
  );

  packet_decoder u_decoder (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (1'b0),
    .core_ready             (core_ready),
    .read_valid             (read_valid),
    .read_word              (read_word),
    .read_active            (read_active),
    .read_ready             (read_ready),
    .read_held              (read_held),
    .bist_hold              (bist_hold),
    .job_done               (job_done),
    .setup_done             (setup_done),
    .pass_in_progress       (pass_in_progress),
    .decoder_idle           (decoder_idle),
    .pixel_valid            (pixel_valid),
    .pixel_data             (pixel_data),
    .pixel_ready            (pixel_ready),
    .pixel_blocked          (1'b0),
    .pixel_job_first        (pixel_job_first),
    .job_ink                (job_ink),
    .job_tile               (job_tile),
    .job_first_of_tile      (job_first_of_tile),
    .job_last_of_tile       (job_last_of_tile),
    .job_first_of_pass      (job_first_of_pass),
    .job_last_of_pass       (job_last_of_pass),
    .pass_number            (pass_number),
    .pass_base              (pass_base),
    .pass_log2n             (pass_log2n),
    .pass_inks              (pass_inks),
    .pass_width             (pass_width),
    .pass_first             (pass_first),
    .nozzle_write_valid     (nozzle_write_valid),
    .nozzle_write_address   (nozzle_write_address),
    .nozzle_write_data      (nozzle_write_data),
    .mask_write_valid       (mask_write_valid),
    .mask_write_address     (mask_write_address),
    .mask_write_data        (mask_write_data),
    .register_write_valid   (register_write_valid),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .packet_error_event     (packet_error_event),
    .rejected_event         (rejected_event)
  );

  config_regs u_config_regs (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (1'b0),
    .register_write_valid   (register_write_valid),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .fire_width             (fire_width),
    .fire_spacing           (fire_spacing),
    .packet_error_event     (packet_error_event),
    .rejected_event         (rejected_event),
    .underrun_event         (underrun_event),
    .dropped_increment      (dropped_increment),
    .nozzle_write_valid     (nozzle_write_valid),
    .mask_write_valid       (mask_write_valid),
    .bist_finished          (bist_finished),
    .pass_in_progress       (pass_in_progress),
    .serializer_open        (1'b1),
    .serializer_pass        (8'h5a),
    .bist_status_done       (1'b1),
    .bist_status_running    (1'b0),
    .bist_status_fail       (12'ha53),
    .snapshot_request       (snapshot_request),
    .snapshot_answer        (snapshot_answer),
    .snapshot_fresh         (snapshot_fresh),
    .status_snapshot        (status_snapshot),
    .mbist_snapshot         (mbist_snapshot)
  );

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  int    phase_errors = 0;
  string fault = "none";

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      phase_errors++;
      if (phase_errors <= 8) $display("  error at %t: %s", $realtime, what);
    end
  endtask

  task automatic phase_end(input string name);
    if (phase_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, phase_errors);
    end
    phase_errors = 0;
  endtask

  // SENDER
  // Spends one credit per word, headers included, and counts the credits it holds.
  logic [31:0] send_queue[$];
  int          credits = 0;
  bit          sender_gaps = 1'b0;
  bit          ignore_credits = 1'b0;
  int unsigned sender_random = 32'h1234_5678;

  always @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits = 0;
      link_valid <= 1'b0;
    end else begin
      if (link_credit) credits++;
      if (credits > 32) begin
        check(0, $sformatf("sender holds %0d credits", credits));
        credits = 32;
      end
      sender_random = sender_random * 1103515245 + 12345;
      if (send_queue.size() > 0 && (credits > 0 || ignore_credits) &&
          !(sender_gaps && sender_random[20:19] == 2'd0)) begin
        link_valid <= 1'b1;
        link_data <= send_queue.pop_front();
        if (credits > 0) credits--;
      end else begin
        link_valid <= 1'b0;
        link_data <= sender_random;
      end
    end
  end

  // EXPECTED OUTPUTS
  typedef struct packed {
    logic [2:0]  ink;
    logic [9:0]  tile;
    logic        first_of_tile;
    logic        last_of_tile;
    logic        first_of_pass;
    logic        last_of_pass;
    logic [15:0] number;
    logic [15:0] base;
    logic [1:0]  log2n;
    logic [5:0]  inks;
    logic [10:0] width;
    logic        first;
  } job_t;

  typedef struct packed {
    logic [31:0] data;
    logic        first;
  } pixel_t;

  typedef struct packed {
    logic [8:0]  address;
    logic [63:0] data;
  } table_t;

  job_t        expected_jobs[$];
  pixel_t      expected_pixels[$];
  table_t      expected_nozzle[$];
  table_t      expected_mask[$];
  int unsigned data_random = 32'h0bad_cafe;
  int          registers_sent = 0;

  function automatic logic [31:0] next_random();
    data_random = data_random * 1664525 + 1013904223;
    return data_random;
  endfunction

  task automatic send_header(input logic [3:0] kind, input logic [19:0] length);
    send_queue.push_back({kind, 8'h5c, length});
  endtask

  task automatic send_register(input logic [7:0] address, input logic [23:0] data);
    registers_sent++;
    send_header(4'd1, 20'd1);
    send_queue.push_back({address, data});
  endtask

  task automatic send_nozzle(input int start, input int entries, input bit expect_written);
    logic [47:0] entry;
    send_header(4'd2, 20'(1 + 2 * entries));
    send_queue.push_back({24'(next_random()), 8'(start)});
    for (int e = 0; e < entries; e++) begin
      entry = 48'({next_random(), next_random()});
      send_queue.push_back(entry[31:0]);
      send_queue.push_back({16'hdead, entry[47:32]});
      if (expect_written && start + e < 256) expected_nozzle.push_back({9'(start + e), 16'd0, entry});
    end
  endtask

  task automatic send_mask(input int start, input int entries, input bit expect_written);
    logic [63:0] entry;
    send_header(4'd3, 20'(1 + 2 * entries));
    send_queue.push_back({23'(next_random()), 9'(start)});
    for (int e = 0; e < entries; e++) begin
      entry = {next_random(), next_random()};
      send_queue.push_back(entry[31:0]);
      send_queue.push_back(entry[63:32]);
      if (expect_written && start + e < 512) expected_mask.push_back({9'(start + e), entry});
    end
  endtask

  task automatic send_pass_start(input logic [15:0] number, input logic [15:0] base, input logic [10:0] width,
                                 input logic [5:0] inks, input logic [1:0] log2n, input bit first,
                                 input bit expect_accept);
    job_t job;
    int   lowest;
    int   highest;
    send_header(4'd4, 20'd2);
    send_queue.push_back({base, number});
    send_queue.push_back({first, 5'd0, log2n, 2'd0, inks, 5'd0, width});
    if (expect_accept) begin
      lowest = 6;
      highest = -1;
      for (int i = 5; i >= 0; i--) if (inks[i]) lowest = i;
      for (int i = 0; i < 6; i++) if (inks[i]) highest = i;
      for (int t = 0; t < width; t++) begin
        for (int i = 0; i < 6; i++) begin
          if (inks[i]) begin
            job = '{ink: 3'(i), tile: 10'(t), first_of_tile: (i == lowest), last_of_tile: (i == highest),
                    first_of_pass: (t == 0 && i == lowest), last_of_pass: (t == int'(width) - 1 && i == highest),
                    number: number, base: base, log2n: log2n, inks: inks, width: width, first: first};
            expected_jobs.push_back(job);
          end
        end
      end
    end
  endtask

  task automatic send_pixels(input int jobs, input bit expect_taken, input int length_error);
    logic [31:0] word;
    send_header(4'd5, 20'(1024 * jobs + length_error));
    for (int w = 0; w < 1024 * jobs + length_error; w++) begin
      word = next_random();
      send_queue.push_back(word);
      if (expect_taken) expected_pixels.push_back({word, (w % 1024) == 0});
    end
  endtask

  // HALFTONE AND BACK END STAND-IN
  bit          monitoring = 1'b0;
  bit          random_ready = 1'b0;
  bit          stall_ready = 1'b0;
  bit          hold_job_done = 1'b0;
  bit          hold_setup_done = 1'b0;
  int          jobs_started = 0;
  int          jobs_finished = 0;
  int          done_pending = 0;
  int          setup_pending = 0;
  int          setups_due = 0;
  int          done_delay = 0;
  int          setup_delay = 0;
  int          words_in_job = 0;
  int          pixel_count = 0;
  int          register_writes = 0;
  int unsigned ready_random = 32'h2468_ace1;

  always @(posedge core_clk) begin
    ready_random = ready_random * 22695477 + 1;
    pixel_ready <= !stall_ready && (!random_ready || ready_random[17:16] != 2'd0);

    job_done <= 1'b0;
    if (done_delay > 0) done_delay--;
    if (done_pending > 0 && !hold_job_done && done_delay == 0) begin
      job_done <= 1'b1;
      done_pending--;
      jobs_finished++;
      done_delay = 5;
    end

    setup_done <= 1'b0;
    if (setup_delay > 0) setup_delay--;
    if (setup_pending > 0 && !hold_setup_done && setup_delay == 0) begin
      setup_done <= 1'b1;
      setup_pending--;
      setup_delay = 7;
    end
  end

  always @(posedge core_clk) begin
    if (monitoring && pixel_valid && pixel_ready) begin
      pixel_count++;
      if (expected_pixels.size() == 0) begin
        check(0, $sformatf("unexpected pixel word %h", pixel_data));
      end else begin
        pixel_t expected;
        expected = expected_pixels.pop_front();
        check(pixel_data == expected.data, $sformatf("pixel word %h, expected %h", pixel_data, expected.data));
        check(pixel_job_first == expected.first, "pixel_job_first misplaced");
      end
      if (pixel_job_first) begin
        job_t seen;
        seen = '{ink: job_ink, tile: job_tile, first_of_tile: job_first_of_tile, last_of_tile: job_last_of_tile,
                 first_of_pass: job_first_of_pass, last_of_pass: job_last_of_pass, number: pass_number,
                 base: pass_base, log2n: pass_log2n, inks: pass_inks, width: pass_width, first: pass_first};
        jobs_started++;
        words_in_job = 0;
        if (job_first_of_pass) setup_pending++;
        if (expected_jobs.size() == 0) begin
          check(0, "unexpected job start");
        end else begin
          job_t expected;
          expected = expected_jobs.pop_front();
          check(seen == expected, $sformatf("job context %h, expected %h", seen, expected));
        end
      end
      words_in_job++;
      if (words_in_job == 1024) done_pending++;
    end
  end

  // Table writes must wait for every job to leave and every started pass to have read its setup frame.
  always @(posedge core_clk) begin
    if (monitoring) begin
      if (nozzle_write_valid || mask_write_valid) begin
        check(jobs_started == jobs_finished && done_pending == 0, "table written with a job in flight");
        check(setup_pending == 0, "table written before the setup frame was read");
        check(!pass_in_progress, "table written during a pass");
      end
      if (nozzle_write_valid) begin
        if (expected_nozzle.size() == 0) begin
          check(0, $sformatf("unexpected nozzle write at %0d", nozzle_write_address));
        end else begin
          table_t expected;
          expected = expected_nozzle.pop_front();
          check({1'b0, nozzle_write_address} == expected.address && nozzle_write_data == expected.data[47:0],
                $sformatf("nozzle write %0d %h, expected %0d %h", nozzle_write_address, nozzle_write_data,
                          expected.address, expected.data[47:0]));
        end
      end
      if (mask_write_valid) begin
        if (expected_mask.size() == 0) begin
          check(0, $sformatf("unexpected mask write at %0d", mask_write_address));
        end else begin
          table_t expected;
          expected = expected_mask.pop_front();
          check(mask_write_address == expected.address && mask_write_data == expected.data,
                $sformatf("mask write %0d %h, expected %0d %h", mask_write_address, mask_write_data,
                          expected.address, expected.data));
        end
      end
      if (register_write_valid) register_writes++;
    end
  end

  // FIFO POP MONITOR
  bit      measure = 1'b0;
  longint  core_cycle = 0;
  int      pops = 0;
  longint  first_counted_cycle = 0;
  longint  last_counted_cycle = 0;
  int      counted_pops = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (measure && read_valid && read_ready && read_word[34:32] == 3'd5) begin
      pops++;
      if (pops == 64) first_counted_cycle = core_cycle;
      if (pops >= 64) begin
        counted_pops++;
        last_counted_cycle = core_cycle;
      end
    end
  end

  // GATED CLOCK EDGES
  int gated_edges = 0;

  always @(posedge u_link_rx.decode_clk) gated_edges++;
  always @(posedge u_link_rx.credit_clk) gated_edges++;
  always @(posedge u_link_fifo.write_clk) gated_edges++;
  always @(posedge u_link_fifo.read_clk) gated_edges++;
  always @(posedge u_decoder.decoder_clk) gated_edges++;
  always @(posedge u_config_regs.register_clk) gated_edges++;
  always @(posedge u_config_regs.snapshot_clk) gated_edges++;

  // STATUS ACCESS
  logic [63:0] status;
  logic [15:0] mbist_status;

  task automatic read_status();
    int waited;
    #17.0;
    snapshot_request = ~snapshot_request;
    waited = 0;
    while (snapshot_answer != snapshot_request && waited < 100) begin
      #10.0;
      waited++;
    end
    check(snapshot_answer == snapshot_request, "snapshot not answered");
    status = {status_snapshot, 1'b0};
    mbist_status = {mbist_snapshot, 1'b0};
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits until every word has left the sender and every credit has come back.
  task automatic drain();
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || credits != 32) && waited < 200000) begin
      @(posedge link_clk);
      waited++;
    end
    check(send_queue.size() == 0 && credits == 32,
          $sformatf("link not drained: %0d words queued, %0d credits held", send_queue.size(), credits));
    core_cycles(40);
  endtask

  task automatic clear_status();
    send_register(8'h02, 24'd0);
    drain();
  endtask

  task automatic expect_error_bits(input bit error, input bit rejected, input string what);
    read_status();
    check(status[2] == error, $sformatf("%s: packet error bit %0d", what, status[2]));
    check(status[3] == rejected, $sformatf("%s: rejected bit %0d", what, status[3]));
  endtask

  task automatic expect_all_delivered(input string what);
    check(expected_pixels.size() == 0, $sformatf("%s: %0d pixel words missing", what, expected_pixels.size()));
    check(expected_jobs.size() == 0, $sformatf("%s: %0d jobs missing", what, expected_jobs.size()));
    check(expected_nozzle.size() == 0, $sformatf("%s: %0d nozzle writes missing", what, expected_nozzle.size()));
    check(expected_mask.size() == 0, $sformatf("%s: %0d mask writes missing", what, expected_mask.size()));
  endtask

  initial begin
    #WATCHDOG_NS;
    $display("FAIL watchdog at %t", $realtime);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "link bench stopped by its watchdog");
  end

  // PHASES
  initial begin
    int run;
    int longest;
    int writes_before;
    int sent_before;
    void'($value$plusargs("fault=%s", fault));

    // Credits after reset
    // Flops start random, so the reset synchronisers run first and every asynchronous reset sees an edge.
    $timeformat(-9, 1, " ns", 0);
    core_cycles(4);
    rst_n = 1'b0;
    core_cycles(1);
    monitoring = 1'b1;
    core_run = 1'b0;
    repeat (12) begin
      @(posedge link_clk);
      check(!link_credit, "credit during reset");
    end
    #3.1 rst_n = 1'b1;
    repeat (60) begin
      @(posedge link_clk);
      check(!link_credit, "credit while the core side is in reset");
    end
    core_run = 1'b1;
    run = 0;
    longest = 0;
    repeat (120) begin
      @(posedge link_clk);
      if (link_credit) begin
        run++;
        if (run > longest) longest = run;
      end else begin
        run = 0;
      end
    end
    check(longest == 32, $sformatf("first credit run %0d cycles", longest));
    check(credits == 32, $sformatf("sender holds %0d credits after reset", credits));
    phase_end("credits_after_reset");

    // Registers and status
    core_cycles(4);
    check(fire_width == 8'd4 && fire_spacing == 8'd8, "register reset values");
    read_status();
    check(status[7:1] == 7'b1000000, $sformatf("status after reset %b", status[7:1]));
    check(status[15:8] == 8'h5a && status[63:16] == 48'd0, "status fields after reset");
    check(mbist_status == 16'b0101_0010_1001_1010, $sformatf("mbist status %b", mbist_status));
    send_register(8'h00, 24'h000011);
    send_register(8'h01, 24'h000122);
    drain();
    check(fire_width == 8'h11 && fire_spacing == 8'h22, "register writes");
    expect_error_bits(1'b0, 1'b0, "mapped writes");
    send_header(4'd1, 20'd3);
    send_queue.push_back({8'h07, 24'd3});
    send_queue.push_back({8'h00, 24'd6});
    send_queue.push_back({8'h01, 24'd9});
    drain();
    check(fire_width == 8'h06 && fire_spacing == 8'h09, "writes behind an unmapped address");
    expect_error_bits(1'b1, 1'b0, "unmapped address");
    clear_status();
    expect_error_bits(1'b0, 1'b0, "STATUS_CLEAR");
    phase_end("registers");

    // Status counts and table lost bits
    @(posedge core_clk);
    #1.0;
    underrun_event = 1'b1;
    dropped_increment = 3'd4;
    @(posedge core_clk);
    #1.0;
    dropped_increment = 3'd3;
    @(posedge core_clk);
    #1.0;
    underrun_event = 1'b0;
    dropped_increment = 3'd0;
    bist_finished = 1'b1;
    @(posedge core_clk);
    #1.0;
    bist_finished = 1'b0;
    core_cycles(4);
    read_status();
    check(status[1] && status[4] && status[5], $sformatf("sticky and lost bits %b", status[7:1]));
    check(status[31:16] == 16'd2, $sformatf("underrun count %0d", status[31:16]));
    check(status[63:32] == 32'd7, $sformatf("dropped count %0d", status[63:32]));
    send_nozzle(3, 1, 1'b1);
    drain();
    read_status();
    check(!status[4] && status[5], "nozzle write clears only the nozzle lost bit");
    send_mask(7, 1, 1'b1);
    clear_status();
    read_status();
    check(status[5:1] == 5'd0 && status[63:16] == 48'd0, "STATUS_CLEAR and mask write");
    expect_all_delivered("status counts");
    phase_end("status_counts");

    // Malformed packets
    writes_before = register_writes;
    sent_before = registers_sent;
    send_header(4'd7, 20'd3);
    repeat (3) send_queue.push_back(next_random());
    drain();
    expect_error_bits(1'b1, 1'b0, "unknown type");
    clear_status();
    send_header(4'd2, 20'd4);
    repeat (4) send_queue.push_back(next_random());
    drain();
    expect_error_bits(1'b1, 1'b0, "nozzle write of even length");
    clear_status();
    send_header(4'd3, 20'd1);
    send_queue.push_back(next_random());
    drain();
    expect_error_bits(1'b1, 1'b0, "mask write of length 1");
    clear_status();
    send_header(4'd4, 20'd3);
    repeat (3) send_queue.push_back(next_random());
    drain();
    expect_error_bits(1'b1, 1'b0, "pass start of length 3");
    clear_status();
    send_pixels(1, 1'b0, -24);
    drain();
    expect_error_bits(1'b1, 1'b0, "pixels of length 1000");
    clear_status();
    send_header(4'd1, 20'd0);
    send_header(4'd9, 20'd0);
    send_header(4'd5, 20'd0);
    drain();
    expect_error_bits(1'b0, 1'b0, "no-op headers");
    send_pixels(1, 1'b0, 0);
    drain();
    expect_error_bits(1'b1, 1'b0, "pixels without a pass");
    clear_status();
    send_pass_start(16'd1, 16'd0, 11'd0, 6'd1, 2'd0, 1'b1, 1'b0);
    drain();
    expect_error_bits(1'b1, 1'b0, "pass start with W of 0");
    clear_status();
    send_pass_start(16'd1, 16'd0, 11'd1025, 6'd1, 2'd0, 1'b1, 1'b0);
    drain();
    expect_error_bits(1'b1, 1'b0, "pass start with W of 1025");
    clear_status();
    send_pass_start(16'd1, 16'd0, 11'd1, 6'd0, 2'd0, 1'b1, 1'b0);
    drain();
    expect_error_bits(1'b1, 1'b0, "pass start without inks");
    check(!status[6], "a refused pass start left a pass in progress");
    clear_status();
    check(register_writes - writes_before == registers_sent - sent_before,
          "malformed packets reached the register port");
    expect_all_delivered("malformed packets");
    phase_end("malformed_packets");

    // Pass accounting, job contexts and back-pressure
    random_ready = 1'b1;
    sender_gaps = 1'b1;
    send_pass_start(16'h1234, 16'h0040, 11'd2, 6'b101001, 2'd2, 1'b1, 1'b1);
    send_pixels(3, 1'b1, (fault == "length") ? -1 : 0);
    send_pass_start(16'h9999, 16'h0080, 11'd1, 6'd1, 2'd0, 1'b0, 1'b0);
    send_nozzle(0, 2, 1'b0);
    send_mask(0, 1, 1'b0);
    send_register(8'h00, 24'h000033);
    drain();
    read_status();
    check(status[6], "pass in progress between its packets");
    check(status[3] && !status[2], "rejected bit for a pass start and table writes inside a pass");
    check(fire_width == 8'h33, "register write inside a pass");
    send_pixels(3, 1'b1, 0);
    wait (expected_pixels.size() == 2);
    @(negedge core_clk);
    stall_ready = 1'b1;
    core_cycles(60);
    check(pixel_valid && expected_pixels.size() == 1, "last pixel word not held");
    stall_ready = 1'b0;
    drain();
    read_status();
    check(!status[6], "pass still in progress after its last word");
    send_pixels(1, 1'b0, 0);
    drain();
    expect_error_bits(1'b1, 1'b1, "pixels after the pass");
    clear_status();
    expect_all_delivered("pass");
    random_ready = 1'b0;
    sender_gaps = 1'b0;
    phase_end("pass_and_jobs");

    // Table writes held behind a pass
    hold_job_done = 1'b1;
    hold_setup_done = 1'b1;
    send_pass_start(16'd7, 16'd32, 11'd1, 6'b000100, 2'd3, 1'b0, 1'b1);
    send_pixels(1, 1'b1, 0);
    send_nozzle(250, 8, 1'b1);
    send_mask(510, 3, 1'b1);
    send_nozzle(255, 2, 1'b1);
    send_mask(511, 1, 1'b1);
    send_register(8'h01, 24'h000044);
    core_cycles(3000);
    check(expected_pixels.size() == 0, "pass pixels did not get through");
    check(expected_nozzle.size() == 7 && expected_mask.size() == 3, "table written while held");
    check(fire_spacing == 8'h09, "register write behind a held table write was taken");
    hold_job_done = 1'b0;
    core_cycles(200);
    check(expected_nozzle.size() == 7, "table written before the setup frame was read");
    hold_setup_done = 1'b0;
    drain();
    check(fire_spacing == 8'h44, "register write behind the table writes");
    expect_error_bits(1'b1, 1'b0, "entries past the table end");
    clear_status();
    expect_all_delivered("table holding");
    phase_end("table_write_holding");

    // BIST hold
    bist_hold = 1'b1;
    send_register(8'h00, 24'h000055);
    core_cycles(300);
    check(fire_width == 8'h33, "register write taken during BIST hold");
    check(credits == 31, $sformatf("%0d credits held while a word waits under BIST hold", credits));
    bist_hold = 1'b0;
    drain();
    check(fire_width == 8'h55, "register write after BIST hold");
    send_pass_start(16'd8, 16'd64, 11'd1, 6'b000011, 2'd3, 1'b0, 1'b1);
    send_pixels(1, 1'b1, 0);
    send_register(8'h00, 24'h000066);
    send_pixels(1, 1'b1, 0);
    send_register(8'h00, 24'h000077);
    wait (pass_in_progress);
    bist_hold = 1'b1;
    core_cycles(3000);
    check(expected_pixels.size() == 0, "pass did not finish under BIST hold");
    check(fire_width == 8'h66, "BIST hold stopped a pass or took a word after it");
    bist_hold = 1'b0;
    drain();
    check(fire_width == 8'h77, "word behind the pass after BIST hold");
    send_mask(0, 200, 1'b1);
    send_register(8'h00, 24'h000088);
    wait (mask_write_valid);
    bist_hold = 1'b1;
    core_cycles(1500);
    check(expected_mask.size() == 0, "table write begun before BIST hold not finished");
    check(fire_width == 8'h77, "packet behind a finished table write taken during BIST hold");
    bist_hold = 1'b0;
    drain();
    check(fire_width == 8'h88, "register write after BIST hold");
    expect_all_delivered("BIST hold");
    phase_end("bist_hold");

    // Full rate
    ignore_credits = (fault == "credit");
    measure = 1'b1;
    send_pass_start(16'd9, 16'd96, 11'd4, 6'b000011, 2'd3, 1'b0, 1'b1);
    send_pixels(8, 1'b1, 0);
    drain();
    measure = 1'b0;
    ignore_credits = 1'b0;
    $display("  full rate: %0d pixel words popped in %0d core cycles after the first 63", counted_pops,
             last_counted_cycle - first_counted_cycle + 1);
    check(counted_pops == 8192 - 63, $sformatf("%0d pixel words popped", counted_pops + 63));
    check(last_counted_cycle - first_counted_cycle + 1 == longint'(counted_pops), "pixel pops with bubbles");
    expect_all_delivered("full rate");
    phase_end("full_rate");

    // Idle gating
    core_cycles(20);
    gated_edges = 0;
    core_cycles(500);
    check(gated_edges == 0, $sformatf("%0d gated clock edges while idle", gated_edges));
    phase_end("idle_gating");

    // Snapshot request cut off by reset
    #13.0;
    snapshot_request = ~snapshot_request;
    #7.0;
    rst_n = 1'b0;
    #200.0;
    check(!snapshot_fresh, "fresh level high in reset");
    rst_n = 1'b1;
    #400.0;
    check(snapshot_answer == snapshot_request, "request cut off by reset not answered");
    check(snapshot_fresh, "fresh level low after the first snapshot");
    check(fire_width == 8'd4, "reset did not restore FIRE_WIDTH");
    drain();
    read_status();
    check(status[63:1] == {48'd0, 8'h5a, 7'b1000000}, "status after the second reset");
    send_pass_start(16'd10, 16'd0, 11'd1, 6'b100000, 2'd0, 1'b1, 1'b1);
    send_pixels(1, 1'b1, 0);
    drain();
    expect_all_delivered("after reset");
    phase_end("reset_and_snapshot");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link bench failed");
    $finish;
  end

endmodule
