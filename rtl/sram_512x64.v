// 512 x 64 single-port SRAM with bit mask and a March C- collar.
module sram_512x64 (
  input         clk,
  input         rst_n,
  input         select,
  input         write,
  input  [8:0]  address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  output [63:0] read_data,
  input         bist_run,
  output        bist_done,
  output        bist_fail
);

  wire        memory_enable;
  wire        macro_write_enable;
  wire        macro_read_enable;
  wire        bist_enable;
  wire        bist_memory_enable;
  wire        bist_write_enable;
  wire        bist_read_enable;
  wire [8:0]  bist_addr;
  wire [63:0] bist_write_data;
  wire [63:0] bist_mask;
  wire [63:0] macro_read_data;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (macro_write_enable),
    .A_REN       (macro_read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_mask)
  );

  // PORT CONTROL AND COLLAR
  sram_port #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64),
    .DEPTH      (512)
  ) u_port (
    .clk                 (clk),
    .rst_n               (rst_n),
    .select              (select),
    .write               (write),
    .read_data           (read_data),
    .bist_run            (bist_run),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .macro_memory_enable (memory_enable),
    .macro_write_enable  (macro_write_enable),
    .macro_read_enable   (macro_read_enable),
    .macro_read_data     (macro_read_data),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_write_enable),
    .bist_read_enable    (bist_read_enable),
    .bist_addr           (bist_addr),
    .bist_write_data     (bist_write_data),
    .bist_mask           (bist_mask)
  );

endmodule
