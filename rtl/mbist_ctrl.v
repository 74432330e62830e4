// Memory BIST controller: takes the TAP request, waits for an idle core and runs every collar.
module mbist_ctrl (
  input         core_clk,
  input         core_rst_n,
  input         scan_en,
  input         mbist_request,   // tck domain level
  input         core_idle,
  output        bist_hold,
  output [11:0] bist_run,
  input  [11:0] bist_done,
  input  [11:0] bist_fail,
  output        bist_finished,   // one cycle at the end of a run
  output        mbist_done,
  output        mbist_running,
  output [11:0] mbist_fail
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_WAIT = 2'd1;   // core draining, new packets held
  localparam [1:0] STATE_RUN  = 2'd2;

  localparam [2:0] SETTLE_CYCLES = 3'd6;   // four cycles and the synchroniser's two

  wire        request_level;
  reg         request_previous;
  reg  [2:0]  settle_count;
  wire        armed;
  wire        request_edge;
  reg         request_pending;
  wire        take;
  reg         clock_enable;
  wire        gated_clk;
  reg  [1:0]  state;
  reg         run;
  reg         done;
  reg         finished;
  reg  [11:0] fail;

  // REQUEST EDGE
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (mbist_request),
    .data_out (request_level)
  );

  // For six cycles after reset the detector only follows the level, so an MBIST instruction left
  // loaded across a reset does not start a run.
  assign armed = (settle_count == SETTLE_CYCLES);
  assign request_edge = armed && request_level && !request_previous;
  assign take = (state == STATE_IDLE) && request_pending;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= 3'd0;
      request_previous <= 1'b0;
      request_pending <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      if (!armed) begin
        settle_count <= settle_count + 3'd1;
      end
      request_previous <= request_level;
      request_pending <= request_edge || (request_pending && !take);
      clock_enable <= request_edge || request_pending || (state != STATE_IDLE);
    end
  end

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RUN SEQUENCE
  always @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      run <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      fail <= 12'd0;
    end else begin
      finished <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (core_idle) begin
            state <= STATE_RUN;
            run <= 1'b1;
            done <= 1'b0;
            fail <= 12'd0;
          end
        end

        STATE_RUN: begin
          if (&bist_done) begin
            state <= STATE_IDLE;
            run <= 1'b0;
            done <= 1'b1;
            finished <= 1'b1;
            fail <= bist_fail;
          end
        end

        default: begin
          state <= STATE_IDLE;
          run <= 1'b0;
        end
      endcase
    end
  end

  // OUTPUTS
  assign bist_hold = (state != STATE_IDLE);
  assign bist_run = {12{run}};
  assign bist_finished = finished;
  assign mbist_done = done;
  assign mbist_running = run;
  assign mbist_fail = fail;

endmodule
