// Crossbar between the lanes and the six error banks, with lane 0's row above.
module bank_xbar #(
  parameter LANES = 4
) (
  input                      core_clk,
  input                      core_rst_n,
  input                      scan_en,
  input                      job_capture,       // prepare follows next cycle
  input                      group_decide,      // launch follows next cycle
  input        [LANES-1:0]   lane_enable,
  input                [5:0] bist_run,
  output                     bank_clk,
  output                     bank_busy,

  // lanes
  input        [LANES-1:0]   dot_valid,
  input        [4*LANES-1:0] dot_column,
  input        [8*LANES-1:0] row,
  input        [LANES-1:0]   slot,
  input        [8*LANES-1:0] error,
  input                [7:0] last_seam_left,

  // slot contexts
  input                [5:0] slot_ink,
  input               [19:0] slot_tile,
  input                [3:0] slot_log2n,

  // job preparation
  input                      prepare,
  input                [2:0] prepare_ink,
  input                [9:0] prepare_tile,
  input                      prepare_zero,
  input                      prepare_forward,
  output reg                 bank_prepared,

  // lane 0 row above
  input                      launch,
  input                      group_first,
  input                      group_from_bank,
  input                [7:0] corner,
  output reg           [7:0] top_error,
  output               [7:0] top_left,

  // reserved seam word copy
  output                     copy_valid,
  output               [2:0] copy_ink,
  output               [7:0] copy_data,

  // bank channel
  output reg                 channel_valid,
  output reg                 channel_write,
  output reg           [2:0] channel_bank,
  output reg          [10:0] channel_address,
  output reg          [63:0] channel_data,
  input              [383:0] bank_read_data
);

  localparam PREPARE_IDLE = 3'd0;
  localparam PREPARE_FIRST = 3'd1;
  localparam PREPARE_FIRST_WAIT = 3'd2;
  localparam PREPARE_SECOND = 3'd3;
  localparam PREPARE_SECOND_WAIT = 3'd4;

  reg        bank_enable;
  reg  [2:0] tail;                    // cycles an issued request still needs the clock
  reg  [2:0] prepare_state;
  reg  [1:0] prepare_count;
  reg  [2:0] read_bank;
  reg  [9:0] read_tile;
  reg        read_zero;
  reg [63:0] above_word;              // row -1, eight columns, read from the bank
  reg [63:0] gather;
  reg        write_due;
  reg        write_half;
  reg  [2:0] write_bank;
  reg  [9:0] write_tile;
  reg  [7:0] store [0:15];            // last lane's latest row
  reg        top_active;
  reg  [3:0] top_index;

  wire       top_reading = launch | top_active;
  wire [3:0] top_position = launch ? 4'd0 : top_index;

  // CHANNEL REQUESTS
  // A row A-1 write has a fixed time; the reads for a coming job take the channel around it.
  wire issue_read = ~write_due & ((prepare_state == PREPARE_FIRST) | (prepare_state == PREPARE_SECOND));
  wire issue = write_due | issue_read;

  // CLOCK GATE
  // The enable is set a cycle ahead of every edge that can change a register here. A job capture
  // comes a cycle before prepare and a group decision a cycle before launch. A lane's own enable is
  // high in the cycle before each of its dots, so the row A-1 gather and the last lane's store are
  // covered by the lanes.
  assign bank_busy = (tail != 3'd0) | (prepare_state != PREPARE_IDLE) | write_due;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bank_enable <= 1'b0;
    else
      bank_enable <= job_capture | prepare | group_decide | top_reading | (|lane_enable) | bank_busy | (|bist_run);
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ROW A-1 GATHER
  reg        writing;
  reg  [3:0] writing_column;
  reg  [7:0] writing_error;
  reg  [2:0] writing_bank;
  reg  [9:0] writing_tile;
  integer l;

  always @(*) begin
    writing = 1'b0;
    writing_column = 4'd0;
    writing_error = 8'd0;
    writing_bank = 3'd0;
    writing_tile = 10'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (dot_valid[l] && row[8*l +: 8] == (8'hff >> slot_log2n[2*slot[l] +: 2])) begin
        writing = 1'b1;
        writing_column = dot_column[4*l +: 4];
        writing_error = error[8*l +: 8];
        writing_bank = slot_ink[3*slot[l] +: 3];
        writing_tile = slot_tile[10*slot[l] +: 10];
      end
    end
  end

  always @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      write_due <= 1'b0;
    else
      write_due <= writing & (writing_column[2:0] == 3'd7);
  end

  always @(posedge bank_clk) begin
    if (writing)
      gather <= {writing_error, gather[63:8]};
    if (writing & (writing_column[2:0] == 3'd7)) begin
      write_half <= writing_column[3];
      write_bank <= writing_bank;
      write_tile <= writing_tile;
    end
  end

  // ROW -1 READS
  // Both words are read before the job starts: the first goes to above_word at once, the second
  // stays in the bank's read register, which holds it until the next read of that bank, and moves
  // to above_word when lane 0 has used the first.
  always @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prepare_state <= PREPARE_IDLE;
      bank_prepared <= 1'b0;
      tail <= 3'd0;
    end else begin
      bank_prepared <= 1'b0;
      tail <= issue ? 3'd4 : (tail != 3'd0) ? tail - 3'd1 : 3'd0;
      case (prepare_state)
        PREPARE_IDLE: begin
          if (prepare) begin
            if (prepare_zero | prepare_forward)
              bank_prepared <= 1'b1;
            else
              prepare_state <= PREPARE_FIRST;
          end
        end
        PREPARE_FIRST: begin
          if (issue_read)
            prepare_state <= PREPARE_FIRST_WAIT;
        end
        PREPARE_FIRST_WAIT: begin
          if (prepare_count == 2'd0)
            prepare_state <= PREPARE_SECOND;
        end
        PREPARE_SECOND: begin
          if (issue_read)
            prepare_state <= PREPARE_SECOND_WAIT;
        end
        default: begin
          if (prepare_count == 2'd0) begin
            prepare_state <= PREPARE_IDLE;
            bank_prepared <= 1'b1;
          end
        end
      endcase
    end
  end

  wire [63:0] bank_word = bank_read_data[64*read_bank +: 64];
  wire first_word_arrives = (prepare_state == PREPARE_FIRST_WAIT) & (prepare_count == 2'd0);

  always @(posedge bank_clk) begin
    prepare_count <= issue_read ? 2'd3 : prepare_count - 2'd1;
    if (prepare) begin
      read_bank <= prepare_ink;
      read_tile <= prepare_tile;
      read_zero <= prepare_zero;
    end
    if (prepare & prepare_zero)
      above_word <= 64'd0;
    else if (first_word_arrives)
      above_word <= bank_word;
    else if (top_reading & group_from_bank & (top_position == 4'd7))
      above_word <= read_zero ? 64'd0 : bank_word;
  end

  // CHANNEL
  always @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      channel_valid <= 1'b0;
    else
      channel_valid <= issue;
  end

  always @(posedge bank_clk) begin
    if (issue) begin
      channel_write <= write_due;
      channel_bank <= write_due ? write_bank : read_bank;
      channel_address <= write_due ? {write_tile, write_half} : {read_tile, prepare_state == PREPARE_SECOND};
      channel_data <= gather;
    end
  end

  // LANE 0 ROW ABOVE
  wire       last_valid = dot_valid[LANES-1];
  wire [3:0] last_column = dot_column[4*(LANES-1) +: 4];

  always @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      top_active <= 1'b0;
    else
      top_active <= top_reading & (top_position != 4'd15);
  end

  always @(posedge bank_clk) begin
    if (last_valid)
      store[last_column] <= error[8*(LANES-1) +: 8];
    top_index <= top_position + 4'd1;
    if (top_reading)
      top_error <= group_from_bank ? above_word[8*top_position[2:0] +: 8] : store[top_position];
  end

  assign top_left = group_first ? corner : last_seam_left;

  // A job that takes row -1 from the lanes copies its corner from the store. The last lane writes
  // column 15 of the previous job's row 255 there by the edge before the copy, even at the closest
  // group spacing.
  assign copy_valid = top_reading & group_first & (top_position == 4'd13);
  assign copy_ink = read_bank;
  assign copy_data = group_from_bank ? above_word[63:56] : store[15];

  // ASSERTIONS
  always @(posedge bank_clk or negedge core_rst_n) begin
    if (core_rst_n)
      assert (!(prepare && prepare_state != PREPARE_IDLE));
  end

endmodule
