// Head clock, setup and column frames on the 20 head lanes, and the pass sequence.
module head_serializer (
  input             core_clk,
  input             core_rst_n,
  input             scan_en,

  // ring halves
  input      [1:0]  half_complete,
  input      [11:0] half_inks,
  input      [15:0] half_pass,
  input      [1:0]  half_last,
  output reg        ring_read_request,
  output reg        ring_read_half,
  output reg [2:0]  ring_read_ink,
  output reg [3:0]  ring_read_column,
  output reg [2:0]  ring_read_word,
  input             ring_read_grant,
  input      [63:0] ring_read_data,
  output reg        ring_release,
  output reg        ring_release_half,

  // nozzle table
  output reg        setup_read_request,
  output reg [7:0]  setup_read_address,
  input             setup_read_grant,
  input      [47:0] setup_read_data,
  output reg        setup_done,

  // fire timer
  output            head_step,
  output            head_clock,
  output            gated_clk,
  output reg        pass_open,
  output            frame_ready,
  input             fire_taken,
  input             strobes_busy,

  // status
  output reg [7:0]  serializer_pass,
  output            serializer_idle,

  // head pins
  output            head_clk,
  output reg [19:0] head_data
);

  localparam READ_IDLE   = 2'd0;
  localparam READ_SETUP  = 2'd1;
  localparam READ_COLUMN = 2'd2;
  localparam READ_DONE   = 2'd3;

  localparam SEND_IDLE    = 2'd0;
  localparam SEND_TYPE    = 2'd1;
  localparam SEND_PAYLOAD = 2'd2;
  localparam SEND_WAIT    = 2'd3;

  localparam [9:0] LAST_COLUMN_PAYLOAD = 10'd153;
  localparam [9:0] LAST_SETUP_PAYLOAD  = 10'd537;

  // HEAD CLOCK DIVIDER
  reg  head_divider;
  wire head_clk_buffered;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      head_divider <= 1'b0;
    else
      head_divider <= ~head_divider;
  end

  (* keep *)
  sg13g2_buf_8 u_head_clk_buf (
    .A (head_divider),
    .X (head_clk_buffered)
  );

  assign head_clk  = head_clk_buffered;
  assign head_step = head_divider;

  // UNIT CLOCK GATES
  wire serializer_busy;
  reg  serializer_enable;
  reg  head_enable;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      serializer_enable <= 1'b0;
    else
      serializer_enable <= serializer_busy;
  end

  // The head gate enable changes only on head_clk falling edges, while the gate's latch is open.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      head_enable <= 1'b0;
    else if (head_step)
      head_enable <= serializer_enable;
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (serializer_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  clock_gate u_head_gate (
    .clk         (head_clk_buffered),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  // WORD QUEUE
  // Words are held in stream order: a ring word with its bit pairs swapped, a table entry reversed.
  reg  [63:0] queue_word [0:3];
  reg  [2:0]  queue_count;
  reg         grant_1;
  reg         grant_2;
  reg         zero_push;
  wire        queue_pop;
  wire [63:0] push_word;
  wire        push = grant_2 | zero_push;

  wire [63:0] ring_stream_word;
  wire [47:0] setup_stream_word;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_ring_order
      assign ring_stream_word[bit_index] = ring_read_data[bit_index ^ 1];
    end
    for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin : g_setup_order
      assign setup_stream_word[bit_index] = setup_read_data[47 - bit_index];
    end
  endgenerate

  reg table_1;
  reg table_2;
  assign push_word = zero_push ? 64'd0 : (table_2 ? {16'd0, setup_stream_word} : ring_stream_word);

  wire [2:0] push_position = queue_count - {2'b00, queue_pop};

  integer entry;
  always @(posedge gated_clk) begin
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (push && push_position == entry[2:0])
        queue_word[entry] <= push_word;
      else if (queue_pop && entry < 3)
        queue_word[entry] <= queue_word[entry + 1];
    end
  end

  always @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'b00, push} - {2'b00, queue_pop};
  end

  // READER
  reg  [1:0] read_state;
  reg        read_half;
  reg  [3:0] read_column;
  reg  [2:0] read_ink;
  reg  [2:0] read_word;
  reg  [7:0] setup_entry;
  reg        release_pending;

  wire [5:0] inks_here       = read_half ? half_inks[11:6] : half_inks[5:0];
  wire       last_here       = read_half ? half_last[1] : half_last[0];
  wire       pass_opening    = (read_state == READ_IDLE) & ~pass_open & half_complete[read_half];
  wire       request_out     = ring_read_request | setup_read_request;
  wire       table_granted   = setup_read_request & setup_read_grant;
  wire       granted         = (ring_read_request & ring_read_grant) | table_granted;
  wire [2:0] occupied        = queue_count + {2'b00, grant_1} + {2'b00, grant_2} + {2'b00, zero_push} +
                               {2'b00, granted};
  wire       room            = occupied < 3'd4;
  wire       issue_free      = ~request_out | granted;
  wire       setup_issue     = (read_state == READ_SETUP) & issue_free & room;
  wire       ink_enabled     = inks_here[read_ink];
  wire       column_ready    = (read_state == READ_COLUMN) & half_complete[read_half];
  wire       ring_issue      = column_ready & ink_enabled & issue_free & room;
  wire       zero_issue      = column_ready & ~ink_enabled & ~request_out & ~grant_1 & ~grant_2 & room;
  wire       item_issued     = ring_issue | zero_issue;
  wire       column_end      = item_issued & (read_ink == 3'd5) & (read_word == 3'd7);
  wire       half_end        = column_end & (read_column == 4'd15);
  wire       read_last_frame = (read_state == READ_COLUMN) & (read_column == 4'd15) & last_here;
  wire       pass_close;

  always @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_state <= READ_IDLE;
      read_half <= 1'b0;
      read_column <= 4'd0;
      read_ink <= 3'd0;
      read_word <= 3'd0;
      setup_entry <= 8'd0;
      ring_read_request <= 1'b0;
      setup_read_request <= 1'b0;
      grant_1 <= 1'b0;
      grant_2 <= 1'b0;
      zero_push <= 1'b0;
      release_pending <= 1'b0;
      ring_release <= 1'b0;
      setup_done <= 1'b0;
      pass_open <= 1'b0;
      serializer_pass <= 8'd0;
    end else begin
      grant_1 <= granted;
      grant_2 <= grant_1;
      zero_push <= zero_issue;
      setup_done <= table_granted & (setup_read_address == 8'd255);

      // release a half once its last read has reached the memory
      ring_release <= release_pending & (~ring_read_request | ring_read_grant);
      if (half_end)
        release_pending <= 1'b1;
      else if (!ring_read_request || ring_read_grant)
        release_pending <= 1'b0;

      if (granted) begin
        ring_read_request <= 1'b0;
        setup_read_request <= 1'b0;
      end

      // pass open and close
      if (pass_close)
        pass_open <= 1'b0;
      else if (pass_opening) begin
        pass_open <= 1'b1;
        serializer_pass <= read_half ? half_pass[15:8] : half_pass[7:0];
      end

      case (read_state)
        READ_IDLE: begin
          if (pass_opening) begin
            read_state <= READ_SETUP;
            setup_entry <= 8'd32;
          end
        end

        READ_SETUP: begin
          if (setup_issue) begin
            setup_read_request <= 1'b1;
            setup_read_address <= setup_entry;
            setup_entry <= setup_entry + 8'd1;
            if (setup_entry == 8'd255) begin
              read_state <= READ_COLUMN;
              read_column <= 4'd0;
              read_ink <= 3'd0;
              read_word <= 3'd0;
            end
          end
        end

        READ_COLUMN: begin
          if (ring_issue) begin
            ring_read_request <= 1'b1;
            ring_read_half <= read_half;
            ring_read_ink <= read_ink;
            ring_read_column <= read_column;
            ring_read_word <= read_word;
          end
          if (item_issued) begin
            read_word <= read_word + 3'd1;
            if (read_word == 3'd7)
              read_ink <= (read_ink == 3'd5) ? 3'd0 : read_ink + 3'd1;
            if (column_end)
              read_column <= read_column + 4'd1;
          end
          if (half_end) begin
            ring_release_half <= read_half;
            read_half <= ~read_half;
            if (last_here)
              read_state <= READ_DONE;
          end
        end

        default: begin
          if (!pass_open)
            read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always @(posedge gated_clk) begin
    table_1 <= table_granted;
    table_2 <= table_1;
  end

  // SENDER
  reg  [1:0]  send_state;
  reg         setup_pending;
  reg         frame_setup;
  reg         frame_last;
  reg  [9:0]  payload_count;
  reg  [3:0]  nibble_offset;
  reg  [19:0] data_stage;

  wire        payload_last = payload_count == (frame_setup ? LAST_SETUP_PAYLOAD : LAST_COLUMN_PAYLOAD);
  wire [4:0]  word_nibbles = frame_setup ? 5'd12 : 5'd16;
  wire [4:0]  offset_next  = {1'b0, nibble_offset} + 5'd5;
  wire        word_done    = offset_next >= word_nibbles;
  wire        frame_start  = (send_state == SEND_IDLE) & pass_open & (queue_count >= 3'd2);

  assign queue_pop   = head_step & (send_state == SEND_PAYLOAD) & (word_done | payload_last);
  assign frame_ready = send_state == SEND_WAIT;
  assign pass_close  = head_step & fire_taken & frame_last;

  // window of two words in stream order, 4-bit groups
  wire [127:0] window_column = {queue_word[1], queue_word[0]};
  wire [127:0] window_setup  = {32'd0, queue_word[1][47:0], queue_word[0][47:0]};
  wire [127:0] window        = frame_setup ? window_setup : window_column;
  wire [19:0]  payload_bits;

  genvar group;
  generate
    for (group = 0; group < 5; group = group + 1) begin : g_extract
      wire [4:0] window_group = {1'b0, nibble_offset} + group;
      assign payload_bits[4 * group +: 4] = window[4 * window_group +: 4];
    end
  endgenerate

  // The last payload cycle carries the final 12 bits of both stream lengths; lanes 12 to 19 are past the end.
  wire [19:0] payload_lanes = payload_last ? {8'd0, payload_bits[11:0]} : payload_bits;

  always @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_state <= SEND_IDLE;
      setup_pending <= 1'b0;
      frame_setup <= 1'b0;
      frame_last <= 1'b0;
      payload_count <= 10'd0;
      nibble_offset <= 4'd0;
      data_stage <= 20'd0;
    end else begin
      if (pass_opening)
        setup_pending <= 1'b1;

      if (head_step) begin
        case (send_state)
          SEND_IDLE: begin
            data_stage <= {20{frame_start}};
            if (frame_start) begin
              send_state <= SEND_TYPE;
              frame_setup <= setup_pending;
              frame_last <= ~setup_pending & read_last_frame;
              setup_pending <= 1'b0;
            end
          end

          SEND_TYPE: begin
            data_stage <= {20{frame_setup}};
            send_state <= SEND_PAYLOAD;
            payload_count <= 10'd0;
            nibble_offset <= 4'd0;
          end

          SEND_PAYLOAD: begin
            data_stage <= payload_lanes;
            payload_count <= payload_count + 10'd1;
            if (payload_last)
              nibble_offset <= 4'd0;
            else if (word_done)
              nibble_offset <= offset_next[3:0] - word_nibbles[3:0];
            else
              nibble_offset <= offset_next[3:0];
            if (payload_last)
              send_state <= frame_setup ? SEND_IDLE : SEND_WAIT;
          end

          default: begin
            data_stage <= 20'd0;
            if (fire_taken)
              send_state <= SEND_IDLE;
          end
        endcase
      end
    end
  end

  // HEAD DATA REGISTERS
  always @(posedge head_clock or negedge core_rst_n) begin
    if (!core_rst_n)
      head_data <= 20'd0;
    else
      head_data <= data_stage;
  end

  // STATUS AND GATING
  assign serializer_idle = ~pass_open & ~(|half_complete);

  assign serializer_busy = pass_open | (|half_complete) | (read_state != READ_IDLE) | request_out |
                           grant_1 | grant_2 | zero_push | (queue_count != 3'd0) | (send_state != SEND_IDLE) |
                           (|data_stage) | (|head_data) | strobes_busy | release_pending | ring_release | setup_done;

  // QUEUE NEVER RUNS DRY
  always @(posedge gated_clk) begin
    if (head_step && send_state == SEND_PAYLOAD)
      assert (queue_count >= ((offset_next > word_nibbles && !payload_last) ? 3'd2 : 3'd1));
  end

endmodule
