// Pixel word buffers: two rows per lane, filled in job word order and read a pixel a cycle by each lane.
module pixel_stage #(
  parameter LANES = 4
) (
  input                    stage_clk,
  input                    core_rst_n,
  input                    stage_enable,
  input                    pixel_valid,
  input             [31:0] pixel_data,
  output                   pixel_ready,
  input      [LANES-1:0]   pixel_take,
  input      [4*LANES-1:0] pixel_column,
  output     [8*LANES-1:0] pixel,
  output             [1:0] group_ready,
  output                   holding
);

  localparam SLOTS = 8 * LANES;       // lane, parity, quarter
  localparam LANE_BITS = (LANES > 2) ? 2 : 1;
  localparam INDEX_BITS = LANE_BITS + 3;
  localparam [2:0] LAST_LANE = LANES - 1;

  reg [31:0]      word [0:SLOTS-1];
  reg [SLOTS-1:0] full;
  reg       [1:0] write_quarter;
  reg [LANE_BITS-1:0] write_lane;
  reg             write_parity;
  reg [LANES-1:0] read_parity;

  // WRITE SIDE
  wire [INDEX_BITS-1:0] write_index = {write_lane, write_parity, write_quarter};
  wire accept = pixel_valid & pixel_ready;
  wire last_quarter = write_quarter == 2'd3;
  wire last_lane = write_lane == LAST_LANE[LANE_BITS-1:0];

  assign pixel_ready = stage_enable & ~full[write_index];
  assign holding = |full;

  always @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_quarter <= 2'd0;
      write_lane <= {LANE_BITS{1'b0}};
      write_parity <= 1'b0;
    end else if (accept) begin
      write_quarter <= write_quarter + 2'd1;
      if (last_quarter) begin
        write_lane <= last_lane ? {LANE_BITS{1'b0}} : write_lane + 1'b1;
        if (last_lane)
          write_parity <= ~write_parity;
      end
    end
  end

  always @(posedge stage_clk) begin
    if (accept)
      word[write_index] <= pixel_data;
  end

  // READ SIDE
  reg [SLOTS-1:0] full_next;
  reg [LANES-1:0] read_parity_next;
  reg [8*LANES-1:0] pixel_bytes;
  integer l;
  integer i;

  always @(*) begin
    full_next = full;
    read_parity_next = read_parity;
    pixel_bytes = {8*LANES{1'b0}};
    for (l = 0; l < LANES; l = l + 1) begin : lane_read
      reg [3:0] column;
      reg [INDEX_BITS-1:0] index;
      column = pixel_column[4*l +: 4];
      index = {l[LANE_BITS-1:0], read_parity[l], column[3:2]};
      pixel_bytes[8*l +: 8] = word[index][8*column[1:0] +: 8];
      if (pixel_take[l] && column[1:0] == 2'd3)
        full_next[index] = 1'b0;
      if (pixel_take[l] && column == 4'd15)
        read_parity_next[l] = ~read_parity[l];
    end
    if (accept)
      full_next[write_index] = 1'b1;
  end

  assign pixel = pixel_bytes;

  always @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full <= {SLOTS{1'b0}};
      read_parity <= {LANES{1'b0}};
    end else begin
      full <= full_next;
      read_parity <= read_parity_next;
    end
  end

  // GROUP COMPLETE
  reg [1:0] ready_bits;

  always @(*) begin
    ready_bits = 2'b11;
    for (i = 0; i < SLOTS; i = i + 1)
      ready_bits[(i >> 2) & 1] = ready_bits[(i >> 2) & 1] & full[i];
  end

  assign group_ready = ready_bits;

endmodule
