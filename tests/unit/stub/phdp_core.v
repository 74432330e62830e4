// Stand-in for the core: outputs set by the bench, snapshots answered as the core does.
module phdp_core (
  input         core_clk,
  input         link_clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [8:0]  scan_in,
  output [8:0]  scan_out,
  input         link_valid,
  input  [31:0] link_data,
  output        link_credit,
  input         enc_pulse,
  output        head_clk,
  output [19:0] head_data,
  output [3:0]  head_fire,
  input         mbist_request,
  input         snapshot_request,
  output        snapshot_answer,
  output        snapshot_fresh,
  output [62:0] status_snapshot,
  output [14:0] mbist_snapshot
);

  reg        link_credit_value;
  reg        head_clk_value;
  reg [19:0] head_data_value;
  reg [3:0]  head_fire_value;
  reg [62:0] status_source;
  reg [14:0] mbist_source;
  reg        answer_enable;
  reg [1:0]  request_sync;
  reg        answer;
  reg        fresh;
  reg [62:0] status_held;
  reg [14:0] mbist_held;

  initial begin
    link_credit_value = 1'b0;
    head_clk_value = 1'b0;
    head_data_value = 20'd0;
    head_fire_value = 4'd0;
    status_source = 63'd0;
    mbist_source = 15'd0;
    answer_enable = 1'b1;
    request_sync = 2'b00;
    answer = 1'b0;
    fresh = 1'b1;
  end

  // SNAPSHOT ANSWER
  always @(posedge core_clk) begin
    request_sync <= {request_sync[0], snapshot_request};
    if (answer_enable && request_sync[1] != answer) begin
      status_held <= status_source;
      mbist_held <= mbist_source;
      answer <= request_sync[1];
    end
  end

  assign snapshot_answer = answer;
  assign snapshot_fresh = fresh;
  assign status_snapshot = status_held;
  assign mbist_snapshot = mbist_held;

  // OUTPUTS
  assign scan_out = ~scan_in;
  assign link_credit = link_credit_value;
  assign head_clk = head_clk_value;
  assign head_data = head_data_value;
  assign head_fire = head_fire_value;

endmodule
