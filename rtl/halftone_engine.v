// Halftone front end: pixel buffers, sequencer, error diffusion lanes, error banks and seam memory.
module halftone_engine #(
  parameter LANES = 4                 // 2 or 4
) (
  input                  core_clk,
  input                  core_rst_n,
  input                  scan_en,

  // decoder
  input                  pixel_valid,
  input           [31:0] pixel_data,
  output                 pixel_ready,
  input                  pixel_job_first,
  input            [2:0] job_ink,
  input            [9:0] job_tile,
  input                  job_first_of_tile,
  input                  job_last_of_tile,
  input                  job_first_of_pass,
  input                  job_last_of_pass,
  input           [15:0] pass_number,
  input           [15:0] pass_base,
  input            [1:0] pass_log2n,
  input            [5:0] pass_inks,
  input           [10:0] pass_width,
  input                  pass_first,

  // mask unit
  output     [LANES-1:0] dot_valid,
  output   [2*LANES-1:0] dot_code,
  output   [8*LANES-1:0] dot_row,
  output   [4*LANES-1:0] dot_column,
  output     [LANES-1:0] dot_slot,
  output                 job_start,
  output                 job_start_slot,
  output           [2:0] start_ink,
  output           [9:0] start_tile,
  output                 start_first_of_tile,
  output                 start_last_of_tile,
  output                 start_first_of_pass,
  output                 start_last_of_pass,
  output          [15:0] start_pass_number,
  output          [15:0] start_pass_base,
  output           [1:0] start_pass_log2n,
  output           [5:0] start_pass_inks,
  output          [10:0] start_pass_width,
  output                 start_pass_first,

  // ring
  input                  ring_tile_free,
  input                  ring_release,       // a ring half is freed at the next edge
  output                 tile_start,

  output                 jobs_busy,
  output                 pixel_blocked,      // no pixel word is taken this cycle or the next

  // memory BIST, banks 0 to 5 and seam
  input            [6:0] bist_run,
  output           [6:0] bist_done,
  output           [6:0] bist_fail
);

  localparam LANE_BITS = $clog2(LANES);

  wire               stage_clk;
  wire               stage_enable;
  wire         [1:0] group_ready;
  wire               holding;
  wire   [LANES-1:0] pixel_take;
  wire [4*LANES-1:0] pixel_column;
  wire [8*LANES-1:0] pixel;

  wire               launch;
  wire               launch_start;
  wire [7:LANE_BITS] group_row;
  wire               group_slot;
  wire               group_first;
  wire               group_from_bank;
  wire               prepare;
  wire               prepare_zero;
  wire               prepare_seam_zero;
  wire               prepare_forward;
  wire               bank_prepared;
  wire               corner_prepared;
  wire               first_read;
  wire [7:LANE_BITS] first_row;
  wire         [2:0] first_ink;
  wire               first_zero;
  wire         [5:0] slot_ink;
  wire        [19:0] slot_tile;
  wire         [3:0] slot_log2n;
  wire               active;

  // The last lane's follow strobes have no lane below them.
  /* verilator lint_off UNUSEDSIGNAL */
  wire   [LANES-1:0] follow_early;
  wire   [LANES-1:0] follow_start;
  /* verilator lint_on UNUSEDSIGNAL */
  wire   [LANES-1:0] opening;
  wire   [LANES-1:0] lane_enable;
  wire [8*LANES-1:0] error;
  wire [8*LANES-1:0] seam_left;
  wire         [7:0] seam_data;
  wire         [7:0] top_error;
  wire         [7:0] top_left;
  wire         [7:0] corner;
  wire               copy_valid;
  wire         [2:0] copy_ink;
  wire         [7:0] copy_data;
  wire               seam_busy;
  wire               bank_busy;

  wire               bank_clk;
  wire               channel_valid;
  wire               channel_write;
  wire         [2:0] channel_bank;
  wire        [10:0] channel_address;
  wire        [63:0] channel_data;
  wire       [383:0] bank_read_data;

  // PIXEL STAGE AND SEQUENCER
  pixel_stage #(
    .LANES (LANES)
  ) u_pixel_stage (
    .stage_clk    (stage_clk),
    .core_rst_n   (core_rst_n),
    .stage_enable (stage_enable),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_ready  (pixel_ready),
    .pixel_take   (pixel_take),
    .pixel_column (pixel_column),
    .pixel        (pixel),
    .group_ready  (group_ready),
    .holding      (holding)
  );

  job_sequencer #(
    .LANES (LANES)
  ) u_job_sequencer (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .stage_clk           (stage_clk),
    .stage_enable        (stage_enable),
    .pixel_valid         (pixel_valid),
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
    .group_ready         (group_ready),
    .holding             (holding),
    .lane_enable         (lane_enable),
    .memory_busy         (seam_busy | bank_busy),
    .launch              (launch),
    .launch_start        (launch_start),
    .group_row           (group_row),
    .group_slot          (group_slot),
    .group_first         (group_first),
    .group_from_bank     (group_from_bank),
    .prepare             (prepare),
    .prepare_zero        (prepare_zero),
    .prepare_seam_zero   (prepare_seam_zero),
    .prepare_forward     (prepare_forward),
    .bank_prepared       (bank_prepared),
    .corner_prepared     (corner_prepared),
    .first_read          (first_read),
    .first_row           (first_row),
    .first_ink           (first_ink),
    .first_zero          (first_zero),
    .slot_ink            (slot_ink),
    .slot_tile           (slot_tile),
    .slot_log2n          (slot_log2n),
    .ring_tile_free      (ring_tile_free),
    .tile_start          (tile_start),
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
    .active              (active),
    .jobs_busy           (jobs_busy)
  );

  // Every word buffer is full and no lane reads one, so no buffer frees before the next edge.
  assign pixel_blocked = (&group_ready) & ~(|pixel_take);

  // LANES
  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      // A group holds LANES consecutive rows from a multiple of LANES, so a row's low bits are its lane.
      localparam [LANE_BITS-1:0] INDEX = l;

      wire               early_in;
      wire               start_in;
      wire [7:LANE_BITS] row_in;
      wire               slot_in;
      wire         [7:0] up_error;
      wire         [7:0] up_left;

      if (l == 0) begin : top
        assign early_in = launch;
        assign start_in = launch_start;
        assign row_in = group_row;
        assign slot_in = group_slot;
        assign up_error = top_error;
        assign up_left = top_left;
      end else begin : below
        assign early_in = follow_early[l-1];
        assign start_in = follow_start[l-1];
        assign row_in = dot_row[8*(l-1)+LANE_BITS +: 8-LANE_BITS];
        assign slot_in = dot_slot[l-1];
        assign up_error = error[8*(l-1) +: 8];
        assign up_left = seam_left[8*(l-1) +: 8];
      end

      assign dot_row[8*l +: LANE_BITS] = INDEX;

      ed_lane #(
        .LANES (LANES)
      ) u_ed_lane (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .follow_early_in (early_in),
        .follow_start_in (start_in),
        .follow_early    (follow_early[l]),
        .follow_start    (follow_start[l]),
        .row_in          (row_in),
        .slot_in         (slot_in),
        .row             (dot_row[8*l+LANE_BITS +: 8-LANE_BITS]),
        .slot            (dot_slot[l]),
        .opening         (opening[l]),
        .pixel_take      (pixel_take[l]),
        .pixel_column    (pixel_column[4*l +: 4]),
        .pixel           (pixel[8*l +: 8]),
        .up_error        (up_error),
        .up_left         (up_left),
        .seam_data       (seam_data),
        .error           (error[8*l +: 8]),
        .seam_left       (seam_left[8*l +: 8]),
        .dot_valid       (dot_valid[l]),
        .dot_code        (dot_code[2*l +: 2]),
        .dot_column      (dot_column[4*l +: 4]),
        .lane_enable     (lane_enable[l])
      );
    end
  endgenerate

  // RING WAIT
  // A tile's first job waits for a free ring half with the lanes idle. No group can start in the next
  // cycle unless a half is released in this one, so the seam store needs no clock edge for it.
  wire ring_wait = ~|first_row & start_first_of_tile & ~ring_tile_free & ~ring_release & ~first_read &
                   ~(pixel_valid & pixel_ready & pixel_job_first) & ~prepare & ~launch & ~launch_start & ~|lane_enable;

  // SEAM MEMORY
  seam_store #(
    .LANES (LANES)
  ) u_seam_store (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .active          (active),
    .ring_wait       (ring_wait),
    .first_read      (first_read),
    .first_row       (first_row),
    .first_ink       (first_ink),
    .first_zero      (first_zero),
    .opening         (opening),
    .seam_data       (seam_data),
    .dot_valid       (dot_valid),
    .dot_column      (dot_column),
    .row             (dot_row),
    .slot            (dot_slot),
    .error           (error),
    .slot_ink        (slot_ink),
    .prepare         (prepare),
    .prepare_ink     (start_ink),
    .prepare_zero    (prepare_seam_zero),
    .corner          (corner),
    .corner_prepared (corner_prepared),
    .copy_valid      (copy_valid),
    .copy_ink        (copy_ink),
    .copy_data       (copy_data),
    .seam_busy       (seam_busy),
    .bist_run        (bist_run[6]),
    .bist_done       (bist_done[6]),
    .bist_fail       (bist_fail[6])
  );

  // ERROR BANKS
  bank_xbar #(
    .LANES (LANES)
  ) u_bank_xbar (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .job_capture     (pixel_valid & pixel_ready & pixel_job_first),
    .group_decide    (first_read),
    .lane_enable     (lane_enable),
    .bist_run        (bist_run[5:0]),
    .bank_clk        (bank_clk),
    .bank_busy       (bank_busy),
    .dot_valid       (dot_valid),
    .dot_column      (dot_column),
    .row             (dot_row),
    .slot            (dot_slot),
    .error           (error),
    .last_seam_left  (seam_left[8*(LANES-1) +: 8]),
    .slot_ink        (slot_ink),
    .slot_tile       (slot_tile),
    .slot_log2n      (slot_log2n),
    .prepare         (prepare),
    .prepare_ink     (start_ink),
    .prepare_tile    (start_tile),
    .prepare_zero    (prepare_zero),
    .prepare_forward (prepare_forward),
    .bank_prepared   (bank_prepared),
    .launch          (launch),
    .group_first     (group_first),
    .group_from_bank (group_from_bank),
    .corner          (corner),
    .top_error       (top_error),
    .top_left        (top_left),
    .copy_valid      (copy_valid),
    .copy_ink        (copy_ink),
    .copy_data       (copy_data),
    .channel_valid   (channel_valid),
    .channel_write   (channel_write),
    .channel_bank    (channel_bank),
    .channel_address (channel_address),
    .channel_data    (channel_data),
    .bank_read_data  (bank_read_data)
  );

  genvar b;

  generate
    for (b = 0; b < 6; b = b + 1) begin : bank
      error_bank #(
        .INK (b)
      ) u_error_bank (
        .bank_clk        (bank_clk),
        .core_rst_n      (core_rst_n),
        .channel_valid   (channel_valid),
        .channel_write   (channel_write),
        .channel_bank    (channel_bank),
        .channel_address (channel_address),
        .channel_data    (channel_data),
        .read_data       (bank_read_data[64*b +: 64]),
        .bist_run        (bist_run[b]),
        .bist_done       (bist_done[b]),
        .bist_fail       (bist_fail[b])
      );
    end
  endgenerate

endmodule
