`timescale 1ns/1ps

module halftone_tb;

  localparam LANES = 4;
  localparam MAX_JOBS = 64;
  localparam JOB_WORDS = 1024;

  // CLOCK AND RESET
  reg core_clk = 1'b0;
  reg core_rst_n = 1'b1;
  integer cycle = 0;

  always #5.882 core_clk = ~core_clk;

  // Reset falls after time zero so that every asynchronous reset sees its edge, gated or not.
  initial
    #1 core_rst_n = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == 10)
      core_rst_n <= 1'b1;
  end

  // DEVICE
  reg         pixel_valid = 1'b0;
  reg  [31:0] pixel_data = 32'd0;
  wire        pixel_ready;
  reg         pixel_job_first = 1'b0;
  reg   [2:0] job_ink = 3'd0;
  reg   [9:0] job_tile = 10'd0;
  reg         job_first_of_tile = 1'b0;
  reg         job_last_of_tile = 1'b0;
  reg         job_first_of_pass = 1'b0;
  reg         job_last_of_pass = 1'b0;
  reg  [15:0] pass_number = 16'd0;
  reg  [15:0] pass_base = 16'd0;
  reg   [1:0] pass_log2n = 2'd0;
  reg   [5:0] pass_inks = 6'd0;
  reg  [10:0] pass_width = 11'd0;
  reg         pass_first = 1'b0;

  wire   [LANES-1:0] dot_valid;
  wire [2*LANES-1:0] dot_code;
  wire [8*LANES-1:0] dot_row;
  wire [4*LANES-1:0] dot_column;
  wire   [LANES-1:0] dot_slot;
  wire               job_start;
  wire               job_start_slot;
  wire         [2:0] start_ink;
  wire         [9:0] start_tile;
  wire               start_first_of_tile;
  wire               start_last_of_tile;
  wire               start_first_of_pass;
  wire               start_last_of_pass;
  wire        [15:0] start_pass_number;
  wire        [15:0] start_pass_base;
  wire         [1:0] start_pass_log2n;
  wire         [5:0] start_pass_inks;
  wire        [10:0] start_pass_width;
  wire               start_pass_first;
  reg                ring_tile_free = 1'b0;
  reg                ring_release = 1'b0;
  wire               tile_start;
  wire               jobs_busy;
  wire         [6:0] bist_done;
  wire         [6:0] bist_fail;

  halftone_engine #(
    .LANES (LANES)
  ) dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .pixel_valid         (pixel_valid),
    .pixel_data          (pixel_data),
    .pixel_ready         (pixel_ready),
    .pixel_job_first     (pixel_job_first),
    .job_ink             (job_ink),
    .job_tile            (job_tile),
    .job_first_of_tile   (job_first_of_tile),
    .job_last_of_tile    (job_last_of_tile),
    .job_first_of_pass   (job_first_of_pass),
    .job_last_of_pass    (job_last_of_pass),
    .pass_number         (pass_number),
    .pass_base           (pass_base),
    .pass_log2n          (pass_log2n),
    .pass_inks           (pass_inks),
    .pass_width          (pass_width),
    .pass_first          (pass_first),
    .dot_valid           (dot_valid),
    .dot_code            (dot_code),
    .dot_row             (dot_row),
    .dot_column          (dot_column),
    .dot_slot            (dot_slot),
    .job_start           (job_start),
    .job_start_slot      (job_start_slot),
    .start_ink           (start_ink),
    .start_tile          (start_tile),
    .start_first_of_tile (start_first_of_tile),
    .start_last_of_tile  (start_last_of_tile),
    .start_first_of_pass (start_first_of_pass),
    .start_last_of_pass  (start_last_of_pass),
    .start_pass_number   (start_pass_number),
    .start_pass_base     (start_pass_base),
    .start_pass_log2n    (start_pass_log2n),
    .start_pass_inks     (start_pass_inks),
    .start_pass_width    (start_pass_width),
    .start_pass_first    (start_pass_first),
    .ring_tile_free      (ring_tile_free),
    .ring_release        (ring_release),
    .tile_start          (tile_start),
    .jobs_busy           (jobs_busy),
    .pixel_blocked       (),
    .bist_run            (bist_run),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // STIMULUS FILES
  integer job_count;
  integer field [0:MAX_JOBS-1][0:14];
  reg [31:0] words [0:MAX_JOBS*JOB_WORDS-1];
  integer out;

  initial begin : load
    string directory;
    integer file;
    integer count;
    integer ink;
    integer word;
    reg [63:0] value;
    integer j;
    integer f;
    if (!$value$plusargs("data=%s", directory)) begin
      $display("no +data directory");
      $finish;
    end
    file = $fopen({directory, "/jobs.txt"}, "r");
    count = $fscanf(file, "%d", job_count);
    for (j = 0; j < job_count; j = j + 1)
      for (f = 0; f < 15; f = f + 1)
        count = $fscanf(file, "%d", field[j][f]);
    $fclose(file);
    $readmemh({directory, "/pixels.hex"}, words);
    out = $fopen({directory, "/observed.txt"}, "w");

    // Rows -1 that no earlier pass wrote go straight into the bank models.
    file = $fopen({directory, "/preload.txt"}, "r");
    count = $fscanf(file, "%d", j);
    for (f = 0; f < j; f = f + 1) begin
      count = $fscanf(file, "%d %d %h", ink, word, value);
      case (ink)
        0: dut.bank[0].u_error_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
        1: dut.bank[1].u_error_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
        2: dut.bank[2].u_error_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
        3: dut.bank[3].u_error_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
        4: dut.bank[4].u_error_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
        default: dut.bank[5].u_error_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      endcase
    end
    $fclose(file);
  end

  // PIXEL DRIVER
  // Holds each word until it is taken; gaps come before a pass and bubbles between words.
  integer job = 0;
  integer word_index = 0;
  integer gap_served = -1;
  integer gap_left = 0;
  reg     sending_done = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && !sending_done) begin : drive
      integer j;
      integer w;
      j = job;
      w = word_index;
      if (pixel_valid && pixel_ready) begin
        w = w + 1;
        if (w == JOB_WORDS) begin
          w = 0;
          j = j + 1;
        end
      end
      job <= j;
      word_index <= w;
      if (!pixel_valid || pixel_ready) begin
        if (j == job_count) begin
          pixel_valid <= 1'b0;
          sending_done <= 1'b1;
        end else begin
          if (w == 0 && gap_served != j) begin
            gap_served = j;
            gap_left = field[j][12];
          end
          if (gap_left > 0 || $urandom_range(99) < field[j][13]) begin
            if (gap_left > 0)
              gap_left = gap_left - 1;
            pixel_valid <= 1'b0;
          end else begin
            pixel_valid <= 1'b1;
            pixel_data <= words[j * JOB_WORDS + w];
            pixel_job_first <= w == 0;
            job_ink <= field[j][0][2:0];
            job_tile <= field[j][1][9:0];
            job_first_of_tile <= field[j][2][0];
            job_last_of_tile <= field[j][3][0];
            job_first_of_pass <= field[j][4][0];
            job_last_of_pass <= field[j][5][0];
            pass_number <= field[j][6][15:0];
            pass_base <= field[j][7][15:0];
            pass_log2n <= field[j][8][1:0];
            pass_inks <= field[j][9][5:0];
            pass_width <= field[j][10][10:0];
            pass_first <= field[j][11][0];
          end
        end
      end
    end
  end

  // RING
  // Two halves; each claim is released a given number of cycles later.
  integer free_halves = 2;
  integer release_at [0:1];

  initial begin
    release_at[0] = -1;
    release_at[1] = -1;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin : ring
      integer releases;
      integer hold;
      releases = ((release_at[0] == cycle) ? 1 : 0) + ((release_at[1] == cycle) ? 1 : 0);
      hold = (job < job_count) ? field[job][14] + 1 : 1;
      if (release_at[0] == cycle)
        release_at[0] = -1;
      if (release_at[1] == cycle)
        release_at[1] = -1;
      if (tile_start) begin
        if (free_halves == 0)
          $fwrite(out, "E cycle %0d: tile_start with no free ring half\n", cycle);
        $fwrite(out, "T %0d\n", cycle);
        if (release_at[0] < 0)
          release_at[0] = cycle + hold;
        else
          release_at[1] = cycle + hold;
      end
      free_halves = free_halves + releases - (tile_start ? 1 : 0);
      ring_tile_free <= free_halves > 0;
      ring_release <= (release_at[0] == cycle + 1) || (release_at[1] == cycle + 1);
    end
  end

  // MONITORS
  integer l;
  integer stalls = 0;
  integer stalled_job = 0;

  // Cycles in which a word waits for pixel_ready, reported once per job.
  always @(posedge core_clk) begin
    if (core_rst_n && !sending_done) begin
      if (job != stalled_job) begin
        $fwrite(out, "W %0d %0d\n", stalled_job, stalls);
        stalled_job <= job;
        stalls <= (pixel_valid && !pixel_ready) ? 1 : 0;
      end else if (pixel_valid && !pixel_ready) begin
        stalls <= stalls + 1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (job_start)
        $fwrite(out, "S %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, job_start_slot,
                start_ink, start_tile, start_first_of_tile, start_last_of_tile, start_first_of_pass,
                start_last_of_pass, start_pass_number, start_pass_base, start_pass_log2n, start_pass_inks,
                start_pass_width, start_pass_first);
      for (l = 0; l < LANES; l = l + 1)
        if (dot_valid[l])
          $fwrite(out, "D %0d %0d %0d %0d %0d %0d\n", cycle, l, dot_slot[l], dot_row[8*l +: 8],
                  dot_column[4*l +: 4], dot_code[2*l +: 2]);
    end
  end

  // RUN
  integer idle;
  reg gates_on;
  reg [6:0] bist_run = 7'd0;

  initial begin
    idle = 0;
    while (idle < 200 && cycle < 400000) begin
      @(posedge core_clk);
      idle = (sending_done && !jobs_busy) ? idle + 1 : 0;
    end
    gates_on = dut.u_job_sequencer.stage_enable | dut.u_seam_store.seam_enable | dut.u_bank_xbar.bank_enable |
               (|dut.lane_enable);
    if (idle < 200)
      $fwrite(out, "E cycle %0d: still busy at the time limit\n", cycle);
    if (gates_on)
      $fwrite(out, "E cycle %0d: a clock gate is still open with no job\n", cycle);

    // Memory BIST on all seven memories runs through the unit clock gates.
    bist_run = 7'h7f;
    while (bist_done != 7'h7f && cycle < 500000)
      @(posedge core_clk);
    if (bist_done != 7'h7f)
      $fwrite(out, "E cycle %0d: memory BIST did not finish, done %b\n", cycle, bist_done);
    if (bist_fail != 7'd0)
      $fwrite(out, "E cycle %0d: memory BIST failed %b\n", cycle, bist_fail);
    bist_run = 7'd0;
    repeat (10) @(posedge core_clk);
    gates_on = dut.u_job_sequencer.stage_enable | dut.u_seam_store.seam_enable | dut.u_bank_xbar.bank_enable;
    if (gates_on)
      $fwrite(out, "E cycle %0d: a clock gate is still open after memory BIST\n", cycle);
    $fwrite(out, "END %0d\n", cycle);
    $fclose(out);
    $display("bench finished at cycle %0d", cycle);
    $finish;
  end

endmodule
