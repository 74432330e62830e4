// Core of the print-head data path: link, decoder, halftone, back end, BIST and registers.
module phdp_core (
  input         core_clk,
  input         link_clk,
  input         rst_n,               // raw pad value
  input         test_mode,
  input         scan_en,
  input  [8:0]  scan_in,
  output [8:0]  scan_out,
  input         link_valid,
  input  [31:0] link_data,
  output        link_credit,
  input         enc_pulse,
  output        head_clk,
  output [19:0] head_data,
  output [3:0]  head_fire,
  input         mbist_request,       // tck domain level: MBIST is the current instruction
  input         snapshot_request,    // tck domain toggle
  output        snapshot_answer,     // core domain toggle, changes after the snapshot is loaded
  output        snapshot_fresh,      // core domain level, low from rst_n until the first snapshot
  output [62:0] status_snapshot,     // STATUS bits 63:1
  output [14:0] mbist_snapshot       // MBIST_STATUS bits 15:1
);

  // RESETS
  wire        core_rst_n;
  wire        link_rst_n;

  // LINK AND FIFO
  wire        core_ready;
  wire [5:0]  taken_pointer_link;
  wire        fifo_write_valid;
  wire [35:0] fifo_write_word;
  wire        read_valid;
  wire [35:0] read_word;
  wire        read_ready;
  wire        read_active;

  // DECODER TO HALFTONE
  wire        pixel_valid;
  wire [31:0] pixel_data;
  wire        pixel_ready;
  wire        pixel_job_first;
  wire [2:0]  job_ink;
  wire [9:0]  job_tile;
  wire        job_first_of_tile;
  wire        job_last_of_tile;
  wire        job_first_of_pass;
  wire        job_last_of_pass;
  wire [15:0] pass_number;
  wire [15:0] pass_base;
  wire [1:0]  pass_log2n;
  wire [5:0]  pass_inks;
  wire [10:0] pass_width;
  wire        pass_first;

  // HALFTONE TO BACK END
  wire [3:0]  dot_valid;
  wire [7:0]  dot_code;
  wire [31:0] dot_row;
  wire [15:0] dot_column;
  wire [3:0]  dot_slot;
  wire        job_start;
  wire        job_start_slot;
  wire [2:0]  start_ink;
  wire [9:0]  start_tile;
  wire        start_first_of_tile;
  wire        start_last_of_tile;
  wire        start_first_of_pass;
  wire        start_last_of_pass;
  wire [15:0] start_pass_number;
  wire [15:0] start_pass_base;
  wire [1:0]  start_pass_log2n;
  wire [5:0]  start_pass_inks;
  wire [10:0] start_pass_width;
  wire        start_pass_first;
  wire        ring_tile_free;
  wire        ring_release;
  wire        tile_start;
  wire        jobs_busy;
  wire        pixel_blocked;
  wire        read_held;

  // TABLES AND REGISTERS
  wire        nozzle_write_valid;
  wire [7:0]  nozzle_write_address;
  wire [47:0] nozzle_write_data;
  wire        mask_write_valid;
  wire [8:0]  mask_write_address;
  wire [63:0] mask_write_data;
  wire        job_done;
  wire        setup_done;
  wire        register_write_valid;
  wire [7:0]  register_write_address;
  wire [7:0]  register_write_data;
  wire [7:0]  fire_width;
  wire [7:0]  fire_spacing;

  // STATUS
  wire        pass_in_progress;
  wire        decoder_idle;
  wire        packet_error_event;
  wire        rejected_event;
  wire        underrun_event;
  wire [2:0]  dropped_increment;
  wire        serializer_open;
  wire [7:0]  serializer_pass;
  wire        serializer_idle;
  wire        backend_busy;

  // MEMORY BIST
  wire        core_idle;
  wire        bist_hold;
  wire [11:0] bist_run;
  wire [11:0] bist_done;
  wire [11:0] bist_fail;
  wire        bist_finished;
  wire        mbist_done;
  wire        mbist_running;
  wire [11:0] mbist_fail;

  // SCAN ENDS
  // The scan stitching connects these buffer outputs after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [8:0]  scan_head;
  /* verilator lint_on UNUSEDSIGNAL */

  // RESETS
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk        (link_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_rst_n)
  );

  // LINK
  link_rx u_link_rx (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .scan_en            (scan_en),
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
    .scan_en            (scan_en),
    .write_valid        (fifo_write_valid),
    .write_word         (fifo_write_word),
    .taken_pointer_link (taken_pointer_link),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .read_ready         (read_ready),
    .read_active        (read_active),
    .read_held          (read_held)
  );

  // DECODER
  packet_decoder u_packet_decoder (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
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
    .pixel_blocked          (pixel_blocked),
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

  // HALFTONE
  halftone_engine #(
    .LANES (4)
  ) u_halftone (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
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
    .pixel_blocked       (pixel_blocked),
    .bist_run            (bist_run[6:0]),
    .bist_done           (bist_done[6:0]),
    .bist_fail           (bist_fail[6:0])
  );

  // BACK END
  print_backend u_backend (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .enc_pulse            (enc_pulse),
    .dot_valid            (dot_valid),
    .dot_code             (dot_code),
    .dot_row              (dot_row),
    .dot_column           (dot_column),
    .dot_slot             (dot_slot),
    .job_start            (job_start),
    .job_start_slot       (job_start_slot),
    .start_ink            (start_ink),
    .start_tile           (start_tile),
    .start_first_of_tile  (start_first_of_tile),
    .start_last_of_tile   (start_last_of_tile),
    .start_first_of_pass  (start_first_of_pass),
    .start_last_of_pass   (start_last_of_pass),
    .start_pass_number    (start_pass_number),
    .start_pass_base      (start_pass_base),
    .start_pass_log2n     (start_pass_log2n),
    .start_pass_inks      (start_pass_inks),
    .start_pass_width     (start_pass_width),
    .start_pass_first     (start_pass_first),
    .ring_tile_free       (ring_tile_free),
    .ring_release         (ring_release),
    .tile_start           (tile_start),
    .nozzle_write_valid   (nozzle_write_valid),
    .nozzle_write_address (nozzle_write_address),
    .nozzle_write_data    (nozzle_write_data),
    .mask_write_valid     (mask_write_valid),
    .mask_write_address   (mask_write_address),
    .mask_write_data      (mask_write_data),
    .job_done             (job_done),
    .setup_done           (setup_done),
    .fire_width           (fire_width),
    .fire_spacing         (fire_spacing),
    .underrun_event       (underrun_event),
    .dropped_increment    (dropped_increment),
    .serializer_open      (serializer_open),
    .serializer_pass      (serializer_pass),
    .serializer_idle      (serializer_idle),
    .backend_busy         (backend_busy),
    .bist_run             (bist_run[11:7]),
    .bist_done            (bist_done[11:7]),
    .bist_fail            (bist_fail[11:7]),
    .head_clk             (head_clk),
    .head_data            (head_data),
    .head_fire            (head_fire)
  );

  // MEMORY BIST
  // backend_busy covers the serializer and also dots still in the mask unit or the ring.
  assign core_idle = decoder_idle && !jobs_busy && !backend_busy && serializer_idle;

  mbist_ctrl u_mbist (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .mbist_request (mbist_request),
    .core_idle     (core_idle),
    .bist_hold     (bist_hold),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_finished (bist_finished),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

  // REGISTERS AND STATUS
  config_regs u_config_regs (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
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
    .serializer_open        (serializer_open),
    .serializer_pass        (serializer_pass),
    .bist_status_done       (mbist_done),
    .bist_status_running    (mbist_running),
    .bist_status_fail       (mbist_fail),
    .snapshot_request       (snapshot_request),
    .snapshot_answer        (snapshot_answer),
    .snapshot_fresh         (snapshot_fresh),
    .status_snapshot        (status_snapshot),
    .mbist_snapshot         (mbist_snapshot)
  );

  // SCAN ENDS
  keep_buffer u_scan_in_0 (.in(scan_in[0]), .out(scan_head[0]));
  keep_buffer u_scan_in_1 (.in(scan_in[1]), .out(scan_head[1]));
  keep_buffer u_scan_in_2 (.in(scan_in[2]), .out(scan_head[2]));
  keep_buffer u_scan_in_3 (.in(scan_in[3]), .out(scan_head[3]));
  keep_buffer u_scan_in_4 (.in(scan_in[4]), .out(scan_head[4]));
  keep_buffer u_scan_in_5 (.in(scan_in[5]), .out(scan_head[5]));
  keep_buffer u_scan_in_6 (.in(scan_in[6]), .out(scan_head[6]));
  keep_buffer u_scan_in_7 (.in(scan_in[7]), .out(scan_head[7]));
  keep_buffer u_scan_in_8 (.in(scan_in[8]), .out(scan_head[8]));

  keep_buffer u_scan_out_0 (.in(1'b0), .out(scan_out[0]));
  keep_buffer u_scan_out_1 (.in(1'b0), .out(scan_out[1]));
  keep_buffer u_scan_out_2 (.in(1'b0), .out(scan_out[2]));
  keep_buffer u_scan_out_3 (.in(1'b0), .out(scan_out[3]));
  keep_buffer u_scan_out_4 (.in(1'b0), .out(scan_out[4]));
  keep_buffer u_scan_out_5 (.in(1'b0), .out(scan_out[5]));
  keep_buffer u_scan_out_6 (.in(1'b0), .out(scan_out[6]));
  keep_buffer u_scan_out_7 (.in(1'b0), .out(scan_out[7]));
  keep_buffer u_scan_out_8 (.in(1'b0), .out(scan_out[8]));

endmodule
