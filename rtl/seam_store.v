// Seam memory port: the previous tile's last column per row and ink, and the reserved seam word.
module seam_store #(
  parameter LANES = 4
) (
  input                    core_clk,
  input                    core_rst_n,
  input                    scan_en,
  input                    active,
  input                    ring_wait,         // no group start, job or lane activity next cycle

  // lane reads
  input                    first_read,
  input  [7:$clog2(LANES)] first_row,
  input              [2:0] first_ink,
  input                    first_zero,
  input      [LANES-1:0]   opening,
  output             [7:0] seam_data,

  // lane writes
  input      [LANES-1:0]   dot_valid,
  input      [4*LANES-1:0] dot_column,
  input      [8*LANES-1:0] row,
  input      [LANES-1:0]   slot,
  input      [8*LANES-1:0] error,
  input              [5:0] slot_ink,

  // reserved seam word
  input                    prepare,
  input              [2:0] prepare_ink,
  input                    prepare_zero,
  output reg         [7:0] corner,
  output reg               corner_prepared,
  input                    copy_valid,
  input              [2:0] copy_ink,
  input              [7:0] copy_data,

  output                   seam_busy,
  input                    bist_run,
  output                   bist_done,
  output                   bist_fail
);

  localparam [8:0] SEAM_WORD = 9'd256;
  localparam LANE_BITS = $clog2(LANES);

  wire seam_clk;

  reg       seam_enable;
  reg [7:LANE_BITS] read_row;         // group being read, without the lane bits
  reg [2:0] read_ink;
  reg       read_zero;
  reg       corner_wanted;
  reg [2:0] corner_ink;
  reg       corner_zero;
  reg       write_pending;
  reg [8:0] write_address;
  reg [2:0] write_ink;
  reg [7:0] write_byte;

  reg       memory_select;
  reg       memory_write;
  reg [8:0] memory_address;
  reg [7:0] memory_byte;
  reg [7:0] memory_byte_enable;
  reg       request_corner;
  reg [2:0] request_ink;
  reg       request_zero;
  reg       wait_corner;
  reg [2:0] wait_ink;
  reg       wait_zero;
  reg       data_corner;
  reg [2:0] data_ink;
  reg       data_zero;

  // CLOCK GATE
  assign seam_busy = write_pending | corner_wanted | memory_select | request_corner | wait_corner | data_corner;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      seam_enable <= 1'b0;
    else
      seam_enable <= (active & ~ring_wait) | seam_busy | bist_run;
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (seam_enable),
    .test_enable (scan_en),
    .gated_clk   (seam_clk)
  );

  // LANE READ REQUESTS
  // Lane l reads its row three cycles before it starts, which is when lane l-1 opens its row.
  reg       lane_read;
  reg [7:0] lane_row;
  integer l;

  always @(*) begin
    lane_read = first_read;
    lane_row = {first_row, {LANE_BITS{1'b0}}};
    for (l = 1; l < LANES; l = l + 1) begin
      if (opening[l-1]) begin
        lane_read = 1'b1;
        lane_row = {read_row, l[LANE_BITS-1:0]};
      end
    end
  end

  // LANE WRITES
  reg       row_end;
  reg [7:0] row_end_row;
  reg [2:0] row_end_ink;
  reg [7:0] row_end_error;

  always @(*) begin
    row_end = 1'b0;
    row_end_row = 8'd0;
    row_end_ink = 3'd0;
    row_end_error = 8'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (dot_valid[l] && dot_column[4*l +: 4] == 4'd15) begin
        row_end = 1'b1;
        row_end_row = row[8*l +: 8];
        row_end_ink = slot_ink[3*slot[l] +: 3];
        row_end_error = error[8*l +: 8];
      end
    end
  end

  // PORT SCHEDULE
  // Lane reads have fixed deadlines and take the port first; a row end write waits at most one
  // cycle behind them, and the seam word read for a coming job takes what is left.
  wire issue_write = ~lane_read & write_pending;
  wire issue_corner = ~lane_read & ~write_pending & corner_wanted;

  always @(posedge seam_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
      corner_wanted <= 1'b0;
      memory_select <= 1'b0;
      request_corner <= 1'b0;
      wait_corner <= 1'b0;
      data_corner <= 1'b0;
      corner_prepared <= 1'b0;
    end else begin
      if (row_end | copy_valid)
        write_pending <= 1'b1;
      else if (issue_write)
        write_pending <= 1'b0;
      if (prepare)
        corner_wanted <= 1'b1;
      else if (issue_corner)
        corner_wanted <= 1'b0;
      memory_select <= lane_read | write_pending | corner_wanted;
      request_corner <= issue_corner;
      wait_corner <= request_corner;
      data_corner <= wait_corner;
      corner_prepared <= data_corner;
    end
  end

  always @(posedge seam_clk) begin
    if (first_read) begin
      read_row <= first_row;
      read_ink <= first_ink;
      read_zero <= first_zero;
    end
    if (prepare) begin
      corner_ink <= prepare_ink;
      corner_zero <= prepare_zero;
    end
    if (row_end) begin
      write_address <= {1'b0, row_end_row};
      write_ink <= row_end_ink;
      write_byte <= row_end_error;
    end else if (copy_valid) begin
      write_address <= SEAM_WORD;
      write_ink <= copy_ink;
      write_byte <= copy_data;
    end
    memory_write <= ~lane_read & write_pending;
    memory_address <= lane_read ? {1'b0, lane_row} : issue_write ? write_address : SEAM_WORD;
    memory_byte <= write_byte;
    memory_byte_enable <= 8'd1 << write_ink;
    request_ink <= issue_corner ? corner_ink : first_read ? first_ink : read_ink;
    request_zero <= issue_corner ? corner_zero : first_read ? first_zero : read_zero;
    wait_ink <= request_ink;
    wait_zero <= request_zero;
    data_ink <= wait_ink;
    data_zero <= wait_zero;
    if (data_corner)
      corner <= seam_data;
  end

  // MEMORY
  wire [63:0] read_data;
  wire [63:0] write_mask;
  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : mask_byte
      assign write_mask[8*b +: 8] = {8{memory_byte_enable[b]}};
    end
  endgenerate

  sram_512x64 u_sram (
    .clk        (seam_clk),
    .rst_n      (core_rst_n),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({8{memory_byte}}),
    .write_mask (write_mask),
    .read_data  (read_data),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  assign seam_data = data_zero ? 8'd0 : read_data[8*data_ink +: 8];

  // ASSERTIONS
  // Row ends come at least three cycles apart and reads at most one in three, so one held write is enough.
  always @(posedge seam_clk or negedge core_rst_n) begin
    if (core_rst_n) begin
      assert (!(row_end && copy_valid));
      assert (!((row_end || copy_valid) && write_pending && !issue_write));
      assert (!(prepare && corner_wanted));
    end
  end

endmodule
