`timescale 1ns/1ps

module scan_tb;

  localparam real HALF_PERIOD = 25.0;
  localparam integer CHAINS = 9;

  // PINS
  // Both scan clocks run at 20 MHz in phase; the tester changes the inputs an eighth of a period
  // after the falling edge and takes the outputs an eighth of a period before the rising edge.
  reg         core_clk = 1'b0;
  reg         link_clk = 1'b0;
  reg  [31:0] link_data = 32'd0;
  wire        tdo;
  wire        link_credit;
  wire        head_clk;
  wire [19:0] head_data;
  wire [3:0]  head_fire;

  phdp_chip dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .enc_pulse   (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .tck         (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .trst_n      (1'b0),
    .link_clk    (link_clk),
    .link_valid  (1'b0),
    .link_data   (link_data),
    .link_credit (link_credit),
    .head_clk    (head_clk),
    .head_data   (head_data),
    .head_fire   (head_fire)
  );

  // PATTERN
  // 0011 repeated, with a 16-bit marker of its own in each chain at bits 16 to 31, so that the
  // delay through a chain can be told exactly.
  function pattern_bit(input integer chain, input integer position);
    reg [15:0] marker;
    begin
      marker = 16'hb38f ^ (chain * 16'h1d35);
      if (position >= 16 && position < 32) pattern_bit = marker[position - 16];
      else pattern_bit = (position % 4) >= 2;
    end
  endfunction

  // RUN
  integer cycles;
  integer cycle;
  integer chain;
  reg [8*4096-1:0] sent [0:CHAINS-1];
  reg [8*4096-1:0] seen [0:CHAINS-1];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (cycles < 1 || cycles > 4096) begin
      $display("scan: +cycles=%0d is out of range", cycles);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sent[chain] = "";
      seen[chain] = "";
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(HALF_PERIOD / 4.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        link_data[chain] = pattern_bit(chain, cycle);
        sent[chain] = {sent[chain], link_data[chain] ? "1" : "0"};
      end
      #(HALF_PERIOD / 2.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain] = {seen[chain], head_data[chain] === 1'b1 ? "1" : head_data[chain] === 1'b0 ? "0" : "x"};
      #(HALF_PERIOD / 4.0);
      core_clk = 1'b1;
      link_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      link_clk = 1'b0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d in %0s", chain, sent[chain]);
      $display("chain %0d out %0s", chain, seen[chain]);
    end
    $display("scan: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
