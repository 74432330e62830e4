// Test model of the 512 x 64 macro in which clearing one cell sets a cell at a higher address.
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

  // The victim lies above the aggressor, so only the final ascending read of March C- meets the
  // victim after the descending w0 has set it.
  localparam [8:0] AGGRESSOR_ADDR = 9'd118;
  localparam [8:0] VICTIM_ADDR    = 9'd407;
  localparam       COUPLED_BIT    = 21;

  wire [63:0] model_read_data;
  wire [8:0]  addr;
  wire [63:0] write_data;
  wire [63:0] write_mask;
  wire        clk;
  wire        read;
  wire        write;
  reg         aggressor_value;
  reg         victim_set;
  reg         victim_read;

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
  assign write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign write_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
  assign write = A_BIST_EN ? (A_BIST_MEN && A_BIST_WEN) : (A_MEN && A_WEN);

  // COUPLING
  initial victim_set = 1'b0;

  always @(posedge clk) begin
    if (write && addr == AGGRESSOR_ADDR && write_mask[COUPLED_BIT]) begin
      aggressor_value <= write_data[COUPLED_BIT];
      if (aggressor_value === 1'b1 && !write_data[COUPLED_BIT])
        victim_set <= 1'b1;
    end
    if (write && addr == VICTIM_ADDR && write_mask[COUPLED_BIT])
      victim_set <= 1'b0;
    if (read)
      victim_read <= addr == VICTIM_ADDR && victim_set;
  end

  assign A_DOUT = victim_read ? (model_read_data | (64'd1 << COUPLED_BIT)) : model_read_data;

endmodule
