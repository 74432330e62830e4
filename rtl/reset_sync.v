// Reset synchroniser: asserts at once, releases on the third clock edge.
module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_n_sync
);

  reg [2:0] stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Scan bypass
  // In scan the pad reset drives the domain directly, so the tester controls it without the stages.
  assign rst_n_sync = test_mode ? rst_n : stages[2];

endmodule
