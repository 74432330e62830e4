`timescale 1ns/1ps

module backend_tb;

  localparam real CORE_PERIOD    = 11.7647;
  localparam integer MAX_JOBS    = 32;
  localparam integer FIRE_WIDTH  = 5;
  localparam integer FIRE_SPACING = 7;

  // CLOCK AND RESET
  reg core_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg enc_pulse = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // STIMULUS MEMORIES
  reg [47:0] nozzle_image [0:255];
  reg [63:0] mask_image [0:511];
  reg [95:0] job_image [0:MAX_JOBS - 1];
  reg [3:0]  dot_image [0:MAX_JOBS * 4096 - 1];
  reg [31:0] job_count_image [0:0];
  integer    job_count;

  // DUT
  reg  [3:0]  dot_valid;
  reg  [7:0]  dot_code;
  reg  [31:0] dot_row;
  reg  [15:0] dot_column;
  reg  [3:0]  dot_slot;
  reg         job_start;
  reg         job_start_slot;
  reg  [95:0] job_word;
  reg         tile_start;
  reg         nozzle_write_valid;
  reg  [7:0]  nozzle_write_address;
  reg  [47:0] nozzle_write_data;
  reg         mask_write_valid;
  reg  [8:0]  mask_write_address;
  reg  [63:0] mask_write_data;
  wire        ring_tile_free;
  wire        job_done;
  wire        setup_done;
  wire        underrun_event;
  wire [2:0]  dropped_increment;
  wire        serializer_open;
  wire [7:0]  serializer_pass;
  wire        serializer_idle;
  wire        backend_busy;
  wire [4:0]  bist_done;
  wire [4:0]  bist_fail;
  wire        head_clk;
  wire [19:0] head_data;
  wire [3:0]  head_fire;

  print_backend dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (1'b0),
    .enc_pulse            (enc_pulse),
    .dot_valid            (dot_valid),
    .dot_code             (dot_code),
    .dot_row              (dot_row),
    .dot_column           (dot_column),
    .dot_slot             (dot_slot),
    .job_start            (job_start),
    .job_start_slot       (job_start_slot),
    .start_ink            (job_word[2:0]),
    .start_tile           (job_word[12:3]),
    .start_first_of_tile  (job_word[13]),
    .start_last_of_tile   (job_word[14]),
    .start_first_of_pass  (job_word[15]),
    .start_last_of_pass   (job_word[16]),
    .start_pass_number    (job_word[32:17]),
    .start_pass_base      (job_word[48:33]),
    .start_pass_log2n     (job_word[50:49]),
    .start_pass_inks      (job_word[56:51]),
    .start_pass_width     (job_word[67:57]),
    .start_pass_first     (job_word[68]),
    .ring_tile_free       (ring_tile_free),
    .ring_release         (),
    .tile_start           (tile_start),
    .nozzle_write_valid   (nozzle_write_valid),
    .nozzle_write_address (nozzle_write_address),
    .nozzle_write_data    (nozzle_write_data),
    .mask_write_valid     (mask_write_valid),
    .mask_write_address   (mask_write_address),
    .mask_write_data      (mask_write_data),
    .job_done             (job_done),
    .setup_done           (setup_done),
    .fire_width           (8'(FIRE_WIDTH)),
    .fire_spacing         (8'(FIRE_SPACING)),
    .underrun_event       (underrun_event),
    .dropped_increment    (dropped_increment),
    .serializer_open      (serializer_open),
    .serializer_pass      (serializer_pass),
    .serializer_idle      (serializer_idle),
    .backend_busy         (backend_busy),
    .bist_run             (5'd0),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .head_clk             (head_clk),
    .head_data            (head_data),
    .head_fire            (head_fire)
  );

  integer log_file;
  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $fwrite(log_file, "ERROR %0.1f ns: %s\n", $realtime, message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // JOB FEED
  // Lane l takes rows l, l + 4, ... and starts each row three cycles after the lane above; the next job starts
  // on lane 0 once lane 0 has finished, and a tile's first job waits for a free ring half. A stall freezes all
  // lanes for a cycle, as a pixel stream that runs dry would.
  integer   stall_percent = 0;
  integer   stagger = 3;
  integer   cycle = 0;
  integer   started = 0;
  integer   start_cycle [0:MAX_JOBS - 1];
  reg       feeding = 1'b0;

  always @(posedge core_clk) begin
    integer lane;
    integer job;
    integer offset;
    integer row;
    reg [95:0] next_word;
    job_start <= 1'b0;
    tile_start <= 1'b0;
    dot_valid <= 4'd0;
    if (feeding && (stall_percent == 0 || $urandom_range(99) >= stall_percent)) begin
      cycle <= cycle + 1;
      next_word = job_image[started];
      if (started < job_count && (started == 0 || cycle >= start_cycle[started - 1] + 1024) &&
          (!next_word[13] || ring_tile_free)) begin
        start_cycle[started] = cycle;
        job_start <= 1'b1;
        job_start_slot <= started[0];
        job_word <= next_word;
        tile_start <= next_word[13];
        started = started + 1;
      end
      for (lane = 0; lane < 4; lane = lane + 1) begin
        job = started - 1;
        while (job >= 0 && cycle < start_cycle[job] + stagger * lane)
          job = job - 1;
        if (job >= 0) begin
          offset = cycle - start_cycle[job] - stagger * lane;
          if (offset < 1024) begin
            row = 4 * (offset / 16) + lane;
            dot_valid[lane] <= 1'b1;
            dot_code[2 * lane +: 2] <= dot_image[job * 4096 + 16 * row + offset % 16][1:0];
            dot_row[8 * lane +: 8] <= row[7:0];
            dot_column[4 * lane +: 4] <= offset[3:0];
            dot_slot[lane] <= job[0];
          end
        end
      end
    end
  end

  // TABLE LOAD
  reg     loading = 1'b0;
  integer load_index = 0;

  always @(posedge core_clk) begin
    nozzle_write_valid <= 1'b0;
    mask_write_valid <= 1'b0;
    if (loading && load_index < 768) begin
      if (load_index < 256) begin
        nozzle_write_valid <= 1'b1;
        nozzle_write_address <= load_index[7:0];
        nozzle_write_data <= nozzle_image[load_index];
      end else begin
        mask_write_valid <= 1'b1;
        mask_write_address <= load_index[8:0] - 9'd256;
        mask_write_data <= mask_image[load_index - 256];
      end
      load_index <= load_index + 1;
    end
  end

  // ENCODER
  reg  encoder_running = 1'b0;
  real encoder_period = 5203.7;

  initial begin
    wait (encoder_running);
    forever begin
      #(encoder_period * 0.4);
      enc_pulse = 1'b1;
      #(encoder_period * 0.6);
      enc_pulse = 1'b0;
    end
  end

  // HEAD FRAME MONITOR
  localparam MONITOR_IDLE = 0;
  localparam MONITOR_TYPE = 1;
  localparam MONITOR_PAYLOAD = 2;

  integer       monitor_state = MONITOR_IDLE;
  reg           frame_setup;
  integer       payload_cycle;
  reg [10751:0] stream;
  real          frame_complete_time = -1.0;
  reg           frame_waiting = 1'b0;

  // The monitors sample at the falling edge of head_clk, half a cycle after the launch.
  always @(negedge head_clk) begin
    integer lane;
    case (monitor_state)
      MONITOR_IDLE: begin
        if (head_data == {20{1'b1}})
          monitor_state = MONITOR_TYPE;
        else if (head_data != 20'd0)
          fail($sformatf("lanes %h between frames", head_data));
      end
      MONITOR_TYPE: begin
        if (head_data != 20'd0 && head_data != {20{1'b1}})
          fail($sformatf("type bit differs between lanes: %h", head_data));
        frame_setup = head_data[0];
        payload_cycle = 0;
        monitor_state = MONITOR_PAYLOAD;
      end
      default: begin
        for (lane = 0; lane < 20; lane = lane + 1)
          if (20 * payload_cycle + lane < 10752)
            stream[20 * payload_cycle + lane] = head_data[lane];
        payload_cycle = payload_cycle + 1;
        if (payload_cycle == (frame_setup ? 538 : 154)) begin
          if (frame_setup)
            $fwrite(log_file, "S ");
          else
            $fwrite(log_file, "C ");
          for (lane = (frame_setup ? 2687 : 767); lane >= 0; lane = lane - 1)
            $fwrite(log_file, "%h", stream[4 * lane +: 4]);
          $fwrite(log_file, "\n");
          if (!frame_setup) begin
            frame_waiting = 1'b1;
            frame_complete_time = $realtime;
          end
          monitor_state = MONITOR_IDLE;
        end
      end
    endcase
  end

  // STROBE MONITOR
  integer head_cycle = 0;
  integer rise_cycle [0:3];
  integer high_cycles [0:3];
  reg [3:0] previous_fire = 4'd0;
  integer fires = 0;

  always @(negedge head_clk) begin
    integer strobe;
    head_cycle = head_cycle + 1;
    for (strobe = 0; strobe < 4; strobe = strobe + 1) begin
      if (head_fire[strobe] && !previous_fire[strobe]) begin
        rise_cycle[strobe] = head_cycle;
        high_cycles[strobe] = 0;
        if (strobe > 0 && head_cycle - rise_cycle[0] != strobe * FIRE_SPACING)
          fail($sformatf("head_fire[%0d] rose %0d head cycles after head_fire[0]", strobe,
                         head_cycle - rise_cycle[0]));
      end
      if (head_fire[strobe])
        high_cycles[strobe] = high_cycles[strobe] + 1;
      if (!head_fire[strobe] && previous_fire[strobe] && high_cycles[strobe] != FIRE_WIDTH)
        fail($sformatf("head_fire[%0d] stayed high %0d head cycles", strobe, high_cycles[strobe]));
    end
    previous_fire = head_fire;
  end

  // ENCODER EDGE OUTCOMES
  // Each edge in an open pass must raise head_fire[0] at the pin within six core cycles when a complete column
  // frame was waiting, and pulse underrun_event otherwise. A frame that completed within four core cycles
  // before the edge may go either way.
  real    edge_time = -1.0;
  reg     edge_open = 1'b0;
  reg     edge_must_fire = 1'b0;
  reg     edge_answered = 1'b1;
  integer underruns = 0;

  always @(posedge enc_pulse) begin
    if (!edge_answered && edge_open)
      fail("encoder edge got neither a fire nor an underrun");
    edge_time = $realtime;
    edge_open = serializer_open;
    edge_must_fire = frame_waiting && ($realtime - frame_complete_time > 4.0 * CORE_PERIOD);
    edge_answered = 1'b0;
  end

  always @(posedge head_fire[0]) begin
    fires = fires + 1;
    $fwrite(log_file, "F\n");
    if (!frame_waiting)
      fail("head_fire[0] rose with no complete column frame on the lanes");
    if (edge_answered)
      fail("head_fire[0] rose without an encoder edge to take it");
    else if ($realtime - edge_time > 6.0 * CORE_PERIOD)
      fail($sformatf("head_fire[0] rose %0.1f ns after the encoder edge", $realtime - edge_time));
    frame_waiting = 1'b0;
    edge_answered = 1'b1;
  end

  always @(negedge core_clk) begin
    if (underrun_event) begin
      underruns = underruns + 1;
      $fwrite(log_file, "U\n");
      if (edge_answered)
        fail("underrun without an encoder edge");
      else if (edge_must_fire)
        fail("underrun while a complete frame waited");
      else if ($realtime - edge_time > 6.0 * CORE_PERIOD)
        fail("underrun reported late");
      edge_answered = 1'b1;
    end
  end

  // COUNTS
  integer jobs_done = 0;
  integer setups_done = 0;
  integer dropped = 0;

  always @(negedge core_clk) begin
    if (job_done)
      jobs_done = jobs_done + 1;
    if (setup_done)
      setups_done = setups_done + 1;
    dropped = dropped + {29'd0, dropped_increment};
  end

  // IDLE GATES
  task automatic check_gates_off(input string moment);
    if (dut.u_mask_unit.mask_enable || dut.u_nozzle_table.table_enable || dut.u_dot_ring.ring_enable ||
        dut.u_head_serializer.serializer_enable || dut.u_head_serializer.head_enable)
      fail({"unit clock gates not all off ", moment});
  endtask

  // SEQUENCE
  string directory;

  initial begin
    integer passes;
    integer expected_fires;
    real    limit;
    if (!$value$plusargs("data=%s", directory))
      directory = ".";
    $readmemh({directory, "/nozzle.hex"}, nozzle_image);
    $readmemh({directory, "/mask.hex"}, mask_image);
    $readmemh({directory, "/jobs.hex"}, job_image);
    $readmemh({directory, "/dots.hex"}, dot_image);
    $readmemh({directory, "/count.hex"}, job_count_image);
    job_count = job_count_image[0];
    log_file = $fopen({directory, "/head.log"}, "w");
    if (!$value$plusargs("passes=%d", passes))
      passes = 5;
    if (!$value$plusargs("encoder_ns=%f", encoder_period))
      encoder_period = 5203.7;
    if (!$value$plusargs("stagger=%d", stagger))
      stagger = 3;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("fires=%d", expected_fires))
      expected_fires = 96;

    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b0;
    #(CORE_PERIOD * 8.0);
    if (head_clk !== 1'b0 || head_data !== 20'd0 || head_fire !== 4'd0)
      fail("head pins not low in reset");
    core_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);

    // The encoder runs from the start, so its edges before the first pass must be ignored.
    encoder_running = 1'b1;
    loading = 1'b1;
    wait (load_index == 768);
    repeat (20) @(posedge core_clk);
    if (backend_busy)
      fail("back end busy before any job");
    check_gates_off("after the table load");
    feeding = 1'b1;

    limit = $realtime + 2.0e6;
    wait (fires == expected_fires || $realtime > limit);
    repeat (3000) @(posedge core_clk);
    if (!serializer_idle || backend_busy || !ring_tile_free)
      fail("back end not idle at the end");
    if (serializer_pass != 8'd9)
      fail($sformatf("serializer_pass %0d after the last pass", serializer_pass));
    if (head_data != 20'd0 || head_fire != 4'd0)
      fail("head pins not low at the end");
    check_gates_off("at the end");

    if (edge_open && !edge_answered)
      fail("last encoder edge got neither a fire nor an underrun");
    $fwrite(log_file, "DROPPED %0d\n", dropped);
    $fwrite(log_file, "JOBS_DONE %0d\n", jobs_done);
    $fwrite(log_file, "SETUP_DONE %0d\n", setups_done);
    $fwrite(log_file, "UNDERRUNS %0d\n", underruns);
    $fclose(log_file);
    $display("bench: %0d fires, %0d underruns, %0d errors", fires, underruns, errors);
    $finish;
  end

endmodule
