// March C- collar that drives one SRAM macro through its own BIST port.
module mbist_collar #(
  parameter ADDR_WIDTH = 9,
  parameter DATA_WIDTH = 64,
  parameter DEPTH      = 512
) (
  input                       clk,
  input                       rst_n,
  input                       bist_run,
  input      [DATA_WIDTH-1:0] read_data,           // macro output as registered by the wrapper
  output                      functional_enable,   // macro free for functional access
  output                      bist_enable,
  output                      bist_memory_enable,
  output                      bist_write_enable,
  output                      bist_read_enable,
  output     [ADDR_WIDTH-1:0] bist_addr,
  output     [DATA_WIDTH-1:0] bist_write_data,
  output     [DATA_WIDTH-1:0] bist_mask,
  output                      bist_done,
  output                      bist_fail
);

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_SETTLE = 3'd1;   // BIST port selected, no access yet
  localparam [2:0] STATE_MARCH  = 3'd2;
  localparam [2:0] STATE_LEAVE  = 3'd3;   // no access before the BIST port is released
  localparam [2:0] STATE_EXIT   = 3'd4;   // no access after the BIST port is released
  localparam [2:0] STATE_DONE   = 3'd5;

  localparam integer          LAST_INDEX = DEPTH - 1;
  localparam [ADDR_WIDTH-1:0] ADDR_FIRST = {ADDR_WIDTH{1'b0}};
  localparam [ADDR_WIDTH-1:0] ADDR_LAST  = LAST_INDEX[ADDR_WIDTH-1:0];

  reg  [2:0]            state;
  reg                   port_select;
  reg  [2:0]            element;
  reg                   second_operation;
  reg  [ADDR_WIDTH-1:0] addr;
  reg                   compare_first;
  reg                   compare_second;
  reg                   expect_first;
  reg                   expect_second;
  reg                   fail;

  wire                  marching;
  wire                  two_operations;
  wire                  descending;
  wire                  next_descending;
  wire                  addr_at_end;
  wire                  element_end;
  wire                  march_end;
  wire                  march_read;
  reg                   data_value;
  wire                  mismatch;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign marching = (state == STATE_MARCH);
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign addr_at_end = descending ? (addr == ADDR_FIRST) : (addr == ADDR_LAST);
  assign element_end = addr_at_end && (second_operation || !two_operations);
  assign march_end = element_end && (element == 3'd5);
  assign march_read = marching && (element != 3'd0) && !second_operation;

  always @(*) begin
    case (element)
      3'd1:    data_value = second_operation;
      3'd2:    data_value = !second_operation;
      3'd3:    data_value = second_operation;
      3'd4:    data_value = !second_operation;
      default: data_value = 1'b0;
    endcase
  end

  // SEQUENCER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      port_select <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      addr <= ADDR_FIRST;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (bist_run) begin
            state <= STATE_SETTLE;
            port_select <= 1'b1;
            element <= 3'd0;
            second_operation <= 1'b0;
            addr <= ADDR_FIRST;
          end
        end

        STATE_SETTLE: begin
          state <= STATE_MARCH;
        end

        STATE_MARCH: begin
          if (march_end) begin
            state <= STATE_LEAVE;
          end

          if (element_end) begin
            element <= element + 3'd1;
            second_operation <= 1'b0;
            addr <= next_descending ? ADDR_LAST : ADDR_FIRST;
          end else if (two_operations && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            addr <= descending ? addr - 1'b1 : addr + 1'b1;
          end
        end

        STATE_LEAVE: begin
          state <= STATE_EXIT;
          port_select <= 1'b0;
        end

        STATE_EXIT: begin
          state <= STATE_DONE;
        end

        STATE_DONE: begin
          if (!bist_run) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
          port_select <= 1'b0;
        end
      endcase
    end
  end

  // READ COMPARE
  // The wrapper registers the macro output, so read data is compared two cycles after its read.
  assign mismatch = |(read_data ^ {DATA_WIDTH{expect_second}});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_first <= 1'b0;
      compare_second <= 1'b0;
      expect_first <= 1'b0;
      expect_second <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare_first <= march_read;
      compare_second <= compare_first;
      expect_first <= data_value;
      expect_second <= expect_first;

      if (state == STATE_IDLE && bist_run) begin
        fail <= 1'b0;
      end else if (compare_second && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  // MACRO BIST PORT
  assign bist_enable = port_select;
  assign bist_memory_enable = marching;
  assign bist_write_enable = marching && !march_read;
  assign bist_read_enable = march_read;
  assign bist_addr = addr;
  assign bist_write_data = {DATA_WIDTH{data_value}};
  assign bist_mask = {DATA_WIDTH{1'b1}};

  // STATUS
  assign functional_enable = !bist_run && ((state == STATE_IDLE) || (state == STATE_DONE));
  assign bist_done = (state == STATE_DONE);
  assign bist_fail = fail;

endmodule
