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

  wire        functional_enable;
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
  reg         read_pending;
  reg  [63:0] read_data_hold;
  reg         previous_bist_enable;
  reg         previous_access;

  assign memory_enable = select && functional_enable;
  assign macro_write_enable = select && write;
  assign macro_read_enable = select && !write;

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

  // BIST COLLAR
  mbist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64),
    .DEPTH      (512)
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
      read_pending <= (memory_enable && macro_read_enable) || (bist_memory_enable && bist_read_enable);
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
      previous_access <= memory_enable || bist_memory_enable;
      assert (!memory_enable || macro_write_enable || macro_read_enable);
      assert (!(memory_enable && bist_enable));
      assert (bist_enable == previous_bist_enable || !(memory_enable || bist_memory_enable || previous_access));
    end
  end

endmodule
