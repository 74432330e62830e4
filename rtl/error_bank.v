// One ink's error row: the bank end of the crossbar channel and its 2048x64 memory.
module error_bank #(
  parameter [2:0] INK = 3'd0
) (
  input         bank_clk,
  input         core_rst_n,
  input         channel_valid,
  input         channel_write,
  input   [2:0] channel_bank,
  input  [10:0] channel_address,
  input  [63:0] channel_data,
  output [63:0] read_data,
  input         bist_run,
  output        bist_done,
  output        bist_fail
);

  reg        select;
  reg        write;
  reg [10:0] address;
  reg [63:0] write_data;

  // BANK END REGISTER
  wire hit = channel_valid & (channel_bank == INK);

  always @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      select <= 1'b0;
    else
      select <= hit;
  end

  always @(posedge bank_clk) begin
    if (hit) begin
      write <= channel_write;
      address <= channel_address;
    end
    if (hit & channel_write)
      write_data <= channel_data;
  end

  // MEMORY
  sram_2048x64 u_sram (
    .clk        (bank_clk),
    .rst_n      (core_rst_n),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

endmodule
