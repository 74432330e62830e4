`timescale 1ns/1ps

module core_smoke_tb;

  localparam real LINK_HALF = 5.0;
  localparam real CORE_HALF = 5.882;
  localparam int  COLUMN_CYCLES = 154;
  localparam int  SETUP_CYCLES = 538;
  localparam int  COLUMNS = 16;

  // CLOCKS AND PINS
  logic        link_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        link_valid = 1'b0;
  logic [31:0] link_data = 32'd0;
  logic        enc_pulse = 1'b0;
  logic        snapshot_request = 1'b0;
  wire         link_credit;
  wire         head_clk;
  wire  [19:0] head_data;
  wire  [3:0]  head_fire;
  wire  [8:0]  scan_out;
  wire         snapshot_answer;
  wire         snapshot_fresh;
  wire  [62:0] status_snapshot;
  wire  [14:0] mbist_snapshot;

  initial begin
    #2.1;
    forever #LINK_HALF link_clk = ~link_clk;
  end

  initial forever #CORE_HALF core_clk = ~core_clk;

  phdp_core u_core (
    .core_clk         (core_clk),
    .link_clk         (link_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_credit      (link_credit),
    .enc_pulse        (enc_pulse),
    .head_clk         (head_clk),
    .head_data        (head_data),
    .head_fire        (head_fire),
    .mbist_request    (1'b0),
    .snapshot_request (snapshot_request),
    .snapshot_answer  (snapshot_answer),
    .snapshot_fresh   (snapshot_fresh),
    .status_snapshot  (status_snapshot),
    .mbist_snapshot   (mbist_snapshot)
  );

  int    errors = 0;
  string fault = "none";

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  error at %t: %s", $realtime, what);
    end
  endtask

  // SENDER
  logic [31:0] send_queue[$];
  int          credits = 0;

  always @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits = 0;
      link_valid <= 1'b0;
    end else begin
      if (link_credit) credits++;
      if (send_queue.size() > 0 && credits > 0) begin
        link_valid <= 1'b1;
        link_data <= send_queue.pop_front();
        credits--;
      end else begin
        link_valid <= 1'b0;
      end
    end
  end

  // HEAD MONITOR
  // Frames are found by the start bit alone; each payload's ones are counted.
  int setup_frames = 0;
  int column_frames = 0;
  int frame_errors = 0;
  int fires = 0;
  int cycle_in_frame = -1;
  int frame_length = 0;
  int ones = 0;
  bit setup_frame = 1'b0;
  int setup_ones_expected = 0;
  logic previous_fire = 1'b0;

  always @(posedge head_clk) begin
    previous_fire <= head_fire[0];
    if (head_fire[0] && !previous_fire) fires++;

    if (cycle_in_frame < 0) begin
      if (head_data != 20'd0) begin
        check(head_data == 20'hfffff, $sformatf("start bit not on every lane: %h", head_data));
        cycle_in_frame = 0;
      end
    end else if (cycle_in_frame == 0) begin
      check(head_data == 20'hfffff || head_data == 20'd0, $sformatf("type bit differs across lanes: %h", head_data));
      setup_frame = head_data[0];
      frame_length = setup_frame ? SETUP_CYCLES : COLUMN_CYCLES;
      ones = 0;
      cycle_in_frame = 1;
    end else begin
      ones += $countones(head_data);
      if (cycle_in_frame == frame_length) begin
        if (setup_frame) begin
          setup_frames++;
          if (ones != setup_ones_expected) begin
            frame_errors++;
            $display("  setup frame with %0d ones, expected %0d", ones, setup_ones_expected);
          end
        end else begin
          column_frames++;
          if (ones != 512) begin
            frame_errors++;
            $display("  column frame %0d with %0d ones, expected 512", column_frames, ones);
          end
        end
        cycle_in_frame = -1;
      end else begin
        cycle_in_frame++;
      end
    end
  end

  // PACKETS
  task automatic send_header(input logic [3:0] kind, input logic [19:0] length);
    send_queue.push_back({kind, 8'd0, length});
  endtask

  task automatic wait_drained();
    while (send_queue.size() != 0) @(posedge link_clk);
    repeat (200) @(posedge core_clk);
  endtask

  initial begin
    logic [47:0] entry;
    logic [63:0] status;
    int          pixel_length;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));

    // Reset
    // Flops start random, so the reset edge goes straight through the synchronisers' test bypass.
    #0.1;
    rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    repeat (10) @(posedge core_clk);
    rst_n = 1'b1;

    // Tables: no failed nozzle, every mask plane set
    send_header(4'd2, 20'd513);
    send_queue.push_back(32'd0);
    for (int e = 0; e < 256; e++) begin
      entry = (e < 32) ? 48'd0 : {8'(e), 8'(~e), 16'hc3a5, 8'(e * 7), 8'(e)};
      if (e >= 32) setup_ones_expected += $countones(entry);
      send_queue.push_back(entry[31:0]);
      send_queue.push_back({16'd0, entry[47:32]});
    end
    send_header(4'd3, 20'd1025);
    send_queue.push_back(32'd0);
    for (int w = 0; w < 1024; w++) send_queue.push_back(32'hffffffff);

    // One pass of one tile and one ink, every pixel full
    send_header(4'd4, 20'd2);
    send_queue.push_back({16'd0, 16'd3});
    send_queue.push_back({1'b1, 5'd0, 2'd0, 2'd0, 6'b000001, 5'd0, 11'd1});
    pixel_length = (fault == "pixels") ? 1023 : 1024;
    send_header(4'd5, 20'(pixel_length));
    for (int w = 0; w < pixel_length; w++) send_queue.push_back(32'hffffffff);
    wait_drained();

    // Encoder edges once the setup frame is out
    fork
      begin
        wait (setup_frames == 1);
      end
      begin
        #40000.0;
      end
    join_any
    disable fork;
    check(setup_frames == 1, "no setup frame");
    #6000.0;
    for (int c = 0; c < COLUMNS; c++) begin
      enc_pulse = 1'b1;
      #2500.0;
      enc_pulse = 1'b0;
      #2500.0;
    end
    #5000.0;

    check(frame_errors == 0, "frame contents");
    check(column_frames == COLUMNS, $sformatf("%0d column frames, expected %0d", column_frames, COLUMNS));
    check(fires == COLUMNS, $sformatf("%0d columns fired, expected %0d", fires, COLUMNS));

    // Status
    snapshot_request = 1'b1;
    wait (snapshot_answer == 1'b1);
    status = {status_snapshot, 1'b0};
    check(status[7:1] == 7'd0, $sformatf("status bits %b", status[7:1]));
    check(status[31:16] == 16'd0, $sformatf("underrun count %0d", status[31:16]));
    check(status[15:8] == 8'd3, $sformatf("serializer pass byte %0d", status[15:8]));

    $display("  %0d setup frame, %0d column frames, %0d fired", setup_frames, column_frames, fires);
    if (errors == 0) begin
      $display("PASS core_smoke");
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("FAIL core_smoke (%0d errors)", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "core smoke run failed");
    end
  end

  initial begin
    #400000.0;
    $display("  %0d words left to send, %0d credits, %0d setup frames, %0d column frames, %0d fired",
             send_queue.size(), credits, setup_frames, column_frames, fires);
    $display("FAIL core_smoke watchdog");
    $display("0 passed, 1 failed");
    $fatal(1, "core smoke run stopped by its watchdog");
  end

endmodule
