// Functional access and March C- collar runs on all three SRAM wrappers.
module sram_tb;

  reg     clk;
  reg     rst_n;
  reg     expect_stuck;

  sram_harness #(.ADDR_WIDTH (11), .DATA_WIDTH (64)) u_2048x64 (.clk (clk), .rst_n (rst_n));
  sram_harness #(.ADDR_WIDTH (9),  .DATA_WIDTH (64)) u_512x64  (.clk (clk), .rst_n (rst_n));
  sram_harness #(.ADDR_WIDTH (8),  .DATA_WIDTH (48)) u_256x48  (.clk (clk), .rst_n (rst_n));

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    expect_stuck = $test$plusargs("stuck_512x64");
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // The stuck model breaks functional reads too, so it runs the collar alone
    fork
      begin
        if (!expect_stuck) u_2048x64.run_functional(4000);
        u_2048x64.run_bist(1'b0);
      end
      begin
        if (!expect_stuck) u_512x64.run_functional(4000);
        u_512x64.run_bist(expect_stuck);
      end
      begin
        if (!expect_stuck) u_256x48.run_functional(4000);
        u_256x48.run_bist(1'b0);
      end
    join

    $display("sram: %0d passed, %0d failed",
             u_2048x64.checks + u_512x64.checks + u_256x48.checks
               - u_2048x64.errors - u_512x64.errors - u_256x48.errors,
             u_2048x64.errors + u_512x64.errors + u_256x48.errors);
    $finish;
  end

endmodule
