// Credit-based link sender for the forwarded-clock link.
`timescale 1ns/1ps
`ifndef PHDP_TB_LINK_SENDER
`define PHDP_TB_LINK_SENDER

module link_sender (
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        link_credit,
  input  logic        enable,
  output logic        link_valid,
  output logic [31:0] link_data
);

  localparam int FIFO_DEPTH = 32;
  localparam logic [31:0] RESET_WORD = 32'h7000_0001;   // a header that would set the packet error bit

  int          failures = 0;
  logic [31:0] words [$];
  int          credits = 0;
  int          credits_received = 0;
  int          words_sent = 0;
  int          first_burst = 0;
  bit          first_burst_done = 0;
  int          cycles_without_credit = 0;
  bit          hold = 0;
  bit          scramble_idle = 0;
  bit          words_in_reset = 0;
  int          edges_since_release = 0;

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL: %s (at %0.1f ns)", what, $realtime);
  endtask

  task automatic push(input logic [31:0] word);
    words.push_back(word);
  endtask

  task automatic flush();
    words.delete();
  endtask

  function automatic int pending();
    return words.size();
  endfunction

  initial begin
    link_valid = 1'b0;
    link_data = '0;
  end

  // CREDITS AND SEND
  // The rising edge sees the credit the chip launched on the edge before, and the word goes
  // out on the same edge, which the link allows since it needs no hold time.
  always @(posedge link_clk) begin
    if (enable) begin
      if (link_credit) begin
        credits++;
        credits_received++;
        cycles_without_credit = 0;
        if (!first_burst_done) first_burst++;
        if (credits > FIFO_DEPTH)
          fail($sformatf("link credit count %0d above the FIFO depth of %0d", credits, FIFO_DEPTH));
      end else begin
        cycles_without_credit++;
        if (first_burst > 0) first_burst_done = 1;
      end

      if (rst_n && !hold && credits > 0 && words.size() > 0) begin
        link_valid <= 1'b1;
        link_data <= words.pop_front();
        credits--;
        words_sent++;
      end else if (words_in_reset && (!rst_n || edges_since_release < 2)) begin
        // Sampled on an edge that the link side spends in reset, so the chip must ignore it.
        link_valid <= 1'b1;
        link_data <= RESET_WORD;
      end else begin
        link_valid <= 1'b0;
        if (scramble_idle) link_data <= $urandom;
      end
    end
    if (rst_n) edges_since_release++;
  end

  // A chip reset voids every credit held and starts a new initial burst.
  always @(negedge rst_n) begin
    credits = 0;
    credits_received = 0;
    first_burst = 0;
    first_burst_done = 0;
    edges_since_release = 0;
  end

endmodule

`endif
