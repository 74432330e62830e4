// Two-stage synchroniser for a level from another clock domain.
module sync_2ff (
  input  clk,
  input  rst_n,
  input  data_in,
  output data_out
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
