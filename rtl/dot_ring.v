// Two tile halves of drop codes in three 512x64 memories, written by the mask unit and read by the serializer.
module dot_ring (
  input             core_clk,
  input             core_rst_n,
  input             scan_en,

  // job context
  input             job_start,
  input             job_start_slot,
  input      [2:0]  start_ink,
  input             start_first_of_tile,
  input             start_last_of_tile,
  input             start_last_of_pass,
  input      [7:0]  start_pass_number,
  input      [5:0]  start_pass_inks,
  input             tile_start,
  output            ring_tile_free,

  // dots from the mask unit
  input      [3:0]  dot_valid,
  input      [7:0]  dot_code,
  input      [31:0] dot_row,
  input      [15:0] dot_column,
  input      [3:0]  dot_slot,

  // serializer
  input             ring_read_request,
  input             ring_read_half,
  input      [2:0]  ring_read_ink,
  input      [3:0]  ring_read_column,
  input      [2:0]  ring_read_word,
  output            ring_read_grant,
  output     [63:0] ring_read_data,
  input             ring_release,
  input             ring_release_half,
  output     [1:0]  half_complete,
  output reg [11:0] half_inks,
  output reg [15:0] half_pass,
  output reg [1:0]  half_last,
  output            ring_busy,

  // memory BIST
  input      [2:0]  bist_run,
  output     [2:0]  bist_done,
  output     [2:0]  bist_fail
);

  localparam HALF_FREE     = 2'd0;
  localparam HALF_FILLING  = 2'd1;
  localparam HALF_COMPLETE = 2'd2;

  localparam [1:0] READ_FORCE_WAIT = 2'd3;

  // HALF POINTERS
  reg  [1:0] half_state [0:1];
  reg        claim_half;
  reg        job_half_pointer;   // half of the newest tile's jobs
  wire       complete_write;
  wire       complete_half;

  assign ring_tile_free = half_state[claim_half] == HALF_FREE;
  assign half_complete  = {half_state[1] == HALF_COMPLETE, half_state[0] == HALF_COMPLETE};

  integer half;
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      claim_half <= 1'b0;
      job_half_pointer <= 1'b1;
    end else begin
      for (half = 0; half < 2; half = half + 1) begin
        if (tile_start && claim_half == half[0])
          half_state[half] <= HALF_FILLING;
        else if (complete_write && complete_half == half[0])
          half_state[half] <= HALF_COMPLETE;
        else if (ring_release && ring_release_half == half[0])
          half_state[half] <= HALF_FREE;
      end
      if (tile_start)
        claim_half <= ~claim_half;
      if (job_start && start_first_of_tile)
        job_half_pointer <= ~job_half_pointer;
    end
  end

  // JOB AND TILE CONTEXT
  wire       job_half = start_first_of_tile ? ~job_half_pointer : job_half_pointer;
  reg  [2:0] slot_ink [0:1];
  reg        slot_half [0:1];
  reg        slot_last_of_tile [0:1];

  always @(posedge core_clk) begin
    if (job_start) begin
      slot_ink[job_start_slot] <= start_ink;
      slot_half[job_start_slot] <= job_half;
      slot_last_of_tile[job_start_slot] <= start_last_of_tile;
    end
  end

  always @(posedge core_clk) begin
    if (job_start && start_first_of_tile) begin
      half_inks[6 * job_half +: 6] <= start_pass_inks;
      half_pass[8 * job_half +: 8] <= start_pass_number;
      half_last[job_half] <= start_last_of_pass;
    end else if (job_start && start_last_of_pass) begin
      half_last[job_half] <= 1'b1;
    end
  end

  // UNIT CLOCK GATE
  wire ring_clk;
  reg  ring_enable;
  wire ring_activity;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      ring_enable <= 1'b0;
    else
      ring_enable <= ring_activity;
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // GATHER BUFFERS
  // Rows 0 to 6 of each eight-row group wait here; row 7 arrives with the write that completes the column.
  reg  [13:0] gather [0:31];
  integer slot;
  integer column;
  integer row;

  always @(posedge ring_clk) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      for (column = 0; column < 16; column = column + 1) begin
        for (row = 0; row < 7; row = row + 1) begin
          if (dot_valid[row % 4] && dot_slot[row % 4] == slot[0] && dot_column[4 * (row % 4) +: 4] == column[3:0] &&
              dot_row[8 * (row % 4) +: 3] == row[2:0])
            gather[16 * slot + column][2 * row +: 2] <= dot_code[2 * (row % 4) +: 2];
        end
      end
    end
  end

  // WRITE QUEUE
  wire        last_valid  = dot_valid[3] & (dot_row[26:24] == 3'd7);
  wire        last_slot   = dot_slot[3];
  wire [3:0]  last_column = dot_column[15:12];
  wire [7:0]  last_row    = dot_row[31:24];
  wire [2:0]  last_ink    = slot_ink[last_slot];

  // rows of the completed column that arrive in the same cycle bypass the buffer
  reg [13:0] gathered;
  integer    group_row;

  always @(*) begin
    gathered = gather[{last_slot, last_column}];
    for (group_row = 0; group_row < 7; group_row = group_row + 1) begin
      if (dot_valid[group_row % 4] && dot_slot[group_row % 4] == last_slot &&
          dot_column[4 * (group_row % 4) +: 4] == last_column && dot_row[8 * (group_row % 4) +: 3] == group_row[2:0])
        gathered[2 * group_row +: 2] = dot_code[2 * (group_row % 4) +: 2];
    end
  end

  // entry: complete flag, memory, quarter, address, data
  wire [29:0] push_entry = {slot_last_of_tile[last_slot] & (last_row == 8'd255) & (last_column == 4'd15),
                            last_ink[2:1], last_row[4:3],
                            slot_half[last_slot], last_ink[0], last_column, last_row[7:5],
                            dot_code[7:6], gathered};

  reg  [29:0] write_queue [0:7];
  reg  [2:0]  write_head;
  reg  [2:0]  write_tail;
  reg  [3:0]  write_count;
  wire        write_pop;

  wire [29:0] head_entry   = write_queue[write_head];
  wire [1:0]  head_memory  = head_entry[28:27];
  wire [1:0]  head_quarter = head_entry[26:25];
  wire [8:0]  head_address = head_entry[24:16];
  wire [15:0] head_data    = head_entry[15:0];

  assign complete_write = write_pop & head_entry[29];
  assign complete_half  = head_address[8];

  always @(posedge ring_clk) begin
    if (last_valid)
      write_queue[write_tail] <= push_entry;
  end

  always @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_head <= 3'd0;
      write_tail <= 3'd0;
      write_count <= 4'd0;
    end else begin
      if (last_valid)
        write_tail <= write_tail + 3'd1;
      if (write_pop)
        write_head <= write_head + 3'd1;
      write_count <= write_count + {3'd0, last_valid} - {3'd0, write_pop};
    end
  end

  // PORT ARBITRATION
  // Writes go first; a read that has waited three cycles goes ahead of them.
  reg  [1:0] read_wait;
  wire       write_waiting = write_count != 4'd0;
  wire       read_forced   = read_wait == READ_FORCE_WAIT;
  wire [1:0] read_memory   = ring_read_ink[2:1];
  wire       read_conflict = write_waiting & (head_memory == read_memory);

  assign ring_read_grant = ring_enable & ring_read_request & (~read_conflict | read_forced);
  assign write_pop       = ring_enable & write_waiting & ~(ring_read_grant & (head_memory == read_memory));

  always @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_wait <= 2'd0;
    else if (!ring_read_request || ring_read_grant)
      read_wait <= 2'd0;
    else if (!read_forced)
      read_wait <= read_wait + 2'd1;
  end

  // MEMORIES
  wire [8:0]  read_address = {ring_read_half, ring_read_ink[0], ring_read_column, ring_read_word};
  wire [63:0] write_word   = {4{head_data}};
  wire [63:0] write_mask   = {{16{head_quarter == 2'd3}}, {16{head_quarter == 2'd2}},
                              {16{head_quarter == 2'd1}}, {16{head_quarter == 2'd0}}};
  wire [63:0] memory_data [0:2];

  genvar memory;
  generate
    for (memory = 0; memory < 3; memory = memory + 1) begin : g_memory
      wire write_here = write_pop & (head_memory == memory);
      wire read_here  = ring_read_grant & (read_memory == memory);

      sram_512x64 u_memory (
        .clk        (ring_clk),
        .rst_n      (core_rst_n),
        .select     (write_here | read_here),
        .write      (write_here),
        .address    (write_here ? head_address : read_address),
        .write_data (write_word),
        .write_mask (write_mask),
        .read_data  (memory_data[memory]),
        .bist_run   (bist_run[memory]),
        .bist_done  (bist_done[memory]),
        .bist_fail  (bist_fail[memory])
      );
    end
  endgenerate

  // READ DATA
  reg [1:0] read_memory_1;
  reg [1:0] read_memory_2;

  always @(posedge ring_clk) begin
    if (ring_read_grant)
      read_memory_1 <= read_memory;
    read_memory_2 <= read_memory_1;
  end

  assign ring_read_data = (read_memory_2 == 2'd2) ? memory_data[2] :
                          (read_memory_2 == 2'd1) ? memory_data[1] : memory_data[0];

  // ACTIVITY
  assign ring_activity = (half_state[0] == HALF_FILLING) | (half_state[1] == HALF_FILLING) | tile_start |
                         (|dot_valid) | write_waiting | ring_read_request | (|bist_run);
  assign ring_busy     = ring_activity | (half_state[0] != HALF_FREE) | (half_state[1] != HALF_FREE);

  // QUEUE BOUND
  always @(posedge ring_clk) begin
    assert (!(last_valid && write_count == 4'd8 && !write_pop));
  end

endmodule
