// Access control, read capture and BIST collar shared by the SRAM wrappers.
module sram_port #(
  parameter ADDR_WIDTH = 9,
  parameter DATA_WIDTH = 64,
  parameter DEPTH      = 512
) (
  input                       clk,
  input                       rst_n,
  input                       select,
  input                       write,
  output     [DATA_WIDTH-1:0] read_data,
  input                       bist_run,
  output                      bist_done,
  output                      bist_fail,
  output                      macro_memory_enable,
  output                      macro_write_enable,
  output                      macro_read_enable,
  input      [DATA_WIDTH-1:0] macro_read_data,
  output                      bist_enable,
  output                      bist_memory_enable,
  output                      bist_write_enable,
  output                      bist_read_enable,
  output     [ADDR_WIDTH-1:0] bist_addr,
  output     [DATA_WIDTH-1:0] bist_write_data,
  output     [DATA_WIDTH-1:0] bist_mask
);

  wire                  functional_enable;
  reg                   read_pending;
  reg  [DATA_WIDTH-1:0] read_data_hold;
  reg                   previous_bist_enable;
  reg                   previous_access;

  assign macro_memory_enable = select && functional_enable;
  assign macro_write_enable = select && write;
  assign macro_read_enable = select && !write;

  // BIST COLLAR
  mbist_collar #(
    .ADDR_WIDTH (ADDR_WIDTH),
    .DATA_WIDTH (DATA_WIDTH),
    .DEPTH      (DEPTH)
  ) u_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_run           (bist_run),
    .read_data          (read_data_hold),
    .functional_enable  (functional_enable),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_addr          (bist_addr),
    .bist_write_data    (bist_write_data),
    .bist_mask          (bist_mask),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // READ DATA REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (macro_memory_enable && macro_read_enable) || (bist_memory_enable && bist_read_enable);
    end
  end

  always @(posedge clk) begin
    if (read_pending) begin
      read_data_hold <= macro_read_data;
    end
  end

  assign read_data = read_data_hold;

  // ASSERTIONS
  // A change of A_BIST_EN is seen one cycle late, when the cycles before and after it are both known.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bist_enable <= 1'b0;
      previous_access <= 1'b0;
    end else begin
      previous_bist_enable <= bist_enable;
      previous_access <= macro_memory_enable || bist_memory_enable;
      assert (!macro_memory_enable || macro_write_enable || macro_read_enable);
      assert (!(macro_memory_enable && bist_enable));
      assert (bist_enable == previous_bist_enable || !(macro_memory_enable || bist_memory_enable || previous_access));
    end
  end

endmodule
