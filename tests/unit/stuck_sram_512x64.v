// Test model of the 512 x 64 macro with one cell stuck at 1.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  localparam [8:0] STUCK_ADDR = 9'd301;
  localparam       STUCK_BIT  = 37;

  wire [63:0] model_read_data;
  wire [8:0]  addr;
  wire        clk;
  wire        read;
  reg  [8:0]  read_addr;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_model (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR),
    .A_DLY (A_DLY), .A_DIN (A_DIN), .A_DOUT (model_read_data), .A_BM (A_BM),
    .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN), .A_BIST_BM (A_BIST_BM)
  );

  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);

  always @(posedge clk) begin
    if (read) begin
      read_addr <= addr;
    end
  end

  assign A_DOUT = (read_addr == STUCK_ADDR) ? (model_read_data | (64'd1 << STUCK_BIT)) : model_read_data;

endmodule
