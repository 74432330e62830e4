// Output side of the core: mask unit, nozzle table, dot ring, head serializer and fire timer.
module print_backend (
  input         core_clk,
  input         core_rst_n,
  input         scan_en,
  input         enc_pulse,

  // dots
  input  [3:0]  dot_valid,
  input  [7:0]  dot_code,
  input  [31:0] dot_row,
  input  [15:0] dot_column,
  input  [3:0]  dot_slot,

  // job context
  // The context arrives whole; the back end keeps only the fields it uses.
  /* verilator lint_off UNUSEDSIGNAL */
  input         job_start,
  input         job_start_slot,
  input  [2:0]  start_ink,
  input  [9:0]  start_tile,
  input         start_first_of_tile,
  input         start_last_of_tile,
  input         start_first_of_pass,
  input         start_last_of_pass,
  input  [15:0] start_pass_number,
  input  [15:0] start_pass_base,
  input  [1:0]  start_pass_log2n,
  input  [5:0]  start_pass_inks,
  input  [10:0] start_pass_width,
  input         start_pass_first,
  /* verilator lint_on UNUSEDSIGNAL */

  // ring handshake
  output        ring_tile_free,
  output        ring_release,
  input         tile_start,

  // decoder
  input         nozzle_write_valid,
  input  [7:0]  nozzle_write_address,
  input  [47:0] nozzle_write_data,
  input         mask_write_valid,
  input  [8:0]  mask_write_address,
  input  [63:0] mask_write_data,
  output        job_done,
  output        setup_done,

  // configuration and status
  input  [7:0]  fire_width,
  input  [7:0]  fire_spacing,
  output        underrun_event,
  output [2:0]  dropped_increment,
  output        serializer_open,
  output [7:0]  serializer_pass,
  output        serializer_idle,
  output        backend_busy,

  // memory BIST: mask, ring 0, ring 1, ring 2, nozzle table
  input  [4:0]  bist_run,
  output [4:0]  bist_done,
  output [4:0]  bist_fail,

  // head pins
  output        head_clk,
  output [19:0] head_data,
  output [3:0]  head_fire
);

  // MASK UNIT AND NOZZLE TABLE
  wire        lookup_read;
  wire [4:0]  lookup_address;
  wire [47:0] table_data;
  wire        mask_enable;
  wire        mask_busy;
  wire [3:0]  masked_valid;
  wire [7:0]  masked_code;
  wire [31:0] masked_row;
  wire [15:0] masked_column;
  wire [3:0]  masked_slot;
  wire        setup_read_request;
  wire [7:0]  setup_read_address;
  wire        setup_read_grant;

  mask_unit u_mask_unit (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .dot_valid          (dot_valid),
    .dot_code           (dot_code),
    .dot_row            (dot_row),
    .dot_column         (dot_column),
    .dot_slot           (dot_slot),
    .job_start          (job_start),
    .job_start_slot     (job_start_slot),
    .start_ink          (start_ink),
    .start_tile         (start_tile[1:0]),
    .start_pass_base    (start_pass_base[5:0]),
    .start_pass_number  (start_pass_number[2:0]),
    .start_pass_log2n   (start_pass_log2n),
    .mask_write_valid   (mask_write_valid),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .lookup_read        (lookup_read),
    .lookup_address     (lookup_address),
    .lookup_data        (table_data),
    .mask_enable        (mask_enable),
    .out_valid          (masked_valid),
    .out_code           (masked_code),
    .out_row            (masked_row),
    .out_column         (masked_column),
    .out_slot           (masked_slot),
    .job_done           (job_done),
    .dropped_increment  (dropped_increment),
    .mask_busy          (mask_busy),
    .bist_run           (bist_run[0]),
    .bist_done          (bist_done[0]),
    .bist_fail          (bist_fail[0])
  );

  nozzle_table u_nozzle_table (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .nozzle_write_valid   (nozzle_write_valid),
    .nozzle_write_address (nozzle_write_address),
    .nozzle_write_data    (nozzle_write_data),
    .mask_active          (mask_enable),
    .lookup_read          (lookup_read),
    .lookup_address       (lookup_address),
    .setup_read_request   (setup_read_request),
    .setup_read_address   (setup_read_address),
    .setup_read_grant     (setup_read_grant),
    .read_data            (table_data),
    .bist_run             (bist_run[4]),
    .bist_done            (bist_done[4]),
    .bist_fail            (bist_fail[4])
  );

  // DOT RING
  wire        ring_read_request;
  wire        ring_read_half;
  wire [2:0]  ring_read_ink;
  wire [3:0]  ring_read_column;
  wire [2:0]  ring_read_word;
  wire        ring_read_grant;
  wire [63:0] ring_read_data;
  wire        ring_release_half;
  wire [1:0]  half_complete;
  wire [11:0] half_inks;
  wire [15:0] half_pass;
  wire [1:0]  half_last;
  wire        ring_busy;

  dot_ring u_dot_ring (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .job_start           (job_start),
    .job_start_slot      (job_start_slot),
    .start_ink           (start_ink),
    .start_first_of_tile (start_first_of_tile),
    .start_last_of_tile  (start_last_of_tile),
    .start_last_of_pass  (start_last_of_pass),
    .start_pass_number   (start_pass_number[7:0]),
    .start_pass_inks     (start_pass_inks),
    .tile_start          (tile_start),
    .ring_tile_free      (ring_tile_free),
    .dot_valid           (masked_valid),
    .dot_code            (masked_code),
    .dot_row             (masked_row),
    .dot_column          (masked_column),
    .dot_slot            (masked_slot),
    .ring_read_request   (ring_read_request),
    .ring_read_half      (ring_read_half),
    .ring_read_ink       (ring_read_ink),
    .ring_read_column    (ring_read_column),
    .ring_read_word      (ring_read_word),
    .ring_read_grant     (ring_read_grant),
    .ring_read_data      (ring_read_data),
    .ring_release        (ring_release),
    .ring_release_half   (ring_release_half),
    .half_complete       (half_complete),
    .half_inks           (half_inks),
    .half_pass           (half_pass),
    .half_last           (half_last),
    .ring_busy           (ring_busy),
    .bist_run            (bist_run[3:1]),
    .bist_done           (bist_done[3:1]),
    .bist_fail           (bist_fail[3:1])
  );

  // SERIALIZER AND FIRE TIMER
  wire head_step;
  wire head_clock;
  wire serializer_clk;
  wire frame_ready;
  wire fire_taken;
  wire strobes_busy;

  head_serializer u_head_serializer (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .half_complete      (half_complete),
    .half_inks          (half_inks),
    .half_pass          (half_pass),
    .half_last          (half_last),
    .ring_read_request  (ring_read_request),
    .ring_read_half     (ring_read_half),
    .ring_read_ink      (ring_read_ink),
    .ring_read_column   (ring_read_column),
    .ring_read_word     (ring_read_word),
    .ring_read_grant    (ring_read_grant),
    .ring_read_data     (ring_read_data),
    .ring_release       (ring_release),
    .ring_release_half  (ring_release_half),
    .setup_read_request (setup_read_request),
    .setup_read_address (setup_read_address),
    .setup_read_grant   (setup_read_grant),
    .setup_read_data    (table_data),
    .setup_done         (setup_done),
    .head_step          (head_step),
    .head_clock         (head_clock),
    .gated_clk          (serializer_clk),
    .pass_open          (serializer_open),
    .frame_ready        (frame_ready),
    .fire_taken         (fire_taken),
    .strobes_busy       (strobes_busy),
    .serializer_pass    (serializer_pass),
    .serializer_idle    (serializer_idle),
    .head_clk           (head_clk),
    .head_data          (head_data)
  );

  fire_timer u_fire_timer (
    .core_clk       (core_clk),
    .clk            (serializer_clk),
    .head_clock     (head_clock),
    .core_rst_n     (core_rst_n),
    .enc_pulse      (enc_pulse),
    .head_step      (head_step),
    .pass_open      (serializer_open),
    .frame_ready    (frame_ready),
    .fire_width     (fire_width),
    .fire_spacing   (fire_spacing),
    .fire_taken     (fire_taken),
    .underrun_event (underrun_event),
    .strobes_busy   (strobes_busy),
    .head_fire      (head_fire)
  );

  assign backend_busy = mask_busy | ring_busy | ~serializer_idle;

endmodule
