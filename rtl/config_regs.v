// Configuration registers, status bits and counts, and the STATUS and MBIST_STATUS snapshot.
module config_regs (
  input         core_clk,
  input         core_rst_n,
  input         scan_en,

  input         register_write_valid,
  input  [7:0]  register_write_address,
  input  [7:0]  register_write_data,
  output [7:0]  fire_width,
  output [7:0]  fire_spacing,

  input         packet_error_event,
  input         rejected_event,
  input         underrun_event,
  input  [2:0]  dropped_increment,
  input         nozzle_write_valid,
  input         mask_write_valid,
  input         bist_finished,
  input         pass_in_progress,
  input         serializer_open,
  input  [7:0]  serializer_pass,
  input         bist_status_done,
  input         bist_status_running,
  input  [11:0] bist_status_fail,

  input         snapshot_request,    // tck domain toggle
  output        snapshot_answer,
  output        snapshot_fresh,      // low from rst_n until the first snapshot after it
  output [62:0] status_snapshot,     // STATUS bits 63:1
  output [14:0] mbist_snapshot       // MBIST_STATUS bits 15:1
);

  localparam [7:0] ADDR_FIRE_WIDTH   = 8'h00;
  localparam [7:0] ADDR_FIRE_SPACING = 8'h01;
  localparam [7:0] ADDR_STATUS_CLEAR = 8'h02;

  // EVENT STAGE
  reg         update_enable;
  reg         write_width;
  reg         write_spacing;
  reg         write_clear;
  reg  [7:0]  write_data;
  reg         error_seen;
  reg         rejected_seen;
  reg         underrun_seen;
  reg  [2:0]  dropped_seen;
  reg         nozzle_written;
  reg         mask_written;
  reg         bist_finished_seen;

  // REGISTER FILE
  reg  [7:0]  width;
  reg  [7:0]  spacing;
  reg         underrun_sticky;
  reg         error_sticky;
  reg         rejected_sticky;
  reg         nozzle_lost;
  reg         mask_lost;
  reg  [15:0] underrun_count;
  reg  [31:0] dropped_count;

  // SNAPSHOT
  reg         snapshot_capture;
  reg         snapshot_loaded;
  reg         answer;
  reg         requested;           // request level of the snapshot in flight
  reg         answer_due;
  reg  [1:0]  request_crossed;
  reg  [62:0] status_held;
  reg  [13:0] mbist_held;

  wire        register_clk;
  wire        snapshot_clk;
  wire        write_unmapped;
  wire        any_event;
  wire [15:0] underrun_base;
  wire [31:0] dropped_base;
  wire [32:0] dropped_sum;
  wire        request;
  wire        capture_next;
  wire [62:0] status_now;

  // EVENT STAGE
  // Events are registered here first so that the register file's gate enable is a cycle ahead of them.
  assign write_unmapped = register_write_valid && (register_write_address > ADDR_STATUS_CLEAR);
  assign any_event = register_write_valid || packet_error_event || rejected_event || underrun_event ||
                     (dropped_increment != 3'd0) || nozzle_write_valid || mask_write_valid || bist_finished;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_enable <= 1'b0;
      write_width <= 1'b0;
      write_spacing <= 1'b0;
      write_clear <= 1'b0;
      error_seen <= 1'b0;
      rejected_seen <= 1'b0;
      underrun_seen <= 1'b0;
      dropped_seen <= 3'd0;
      nozzle_written <= 1'b0;
      mask_written <= 1'b0;
      bist_finished_seen <= 1'b0;
    end else begin
      update_enable <= any_event;
      write_width <= register_write_valid && (register_write_address == ADDR_FIRE_WIDTH);
      write_spacing <= register_write_valid && (register_write_address == ADDR_FIRE_SPACING);
      write_clear <= register_write_valid && (register_write_address == ADDR_STATUS_CLEAR);
      error_seen <= packet_error_event || write_unmapped;
      rejected_seen <= rejected_event;
      underrun_seen <= underrun_event;
      dropped_seen <= dropped_increment;
      nozzle_written <= nozzle_write_valid;
      mask_written <= mask_write_valid;
      bist_finished_seen <= bist_finished;
    end
  end

  always @(posedge core_clk) begin
    if (register_write_valid) begin
      write_data <= register_write_data;
    end
  end

  // REGISTER FILE
  clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  assign underrun_base = write_clear ? 16'd0 : underrun_count;
  assign dropped_base = write_clear ? 32'd0 : dropped_count;
  assign dropped_sum = {1'b0, dropped_base} + {30'd0, dropped_seen};

  // A clear and an event in the same cycle keep the event.
  always @(posedge register_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      width <= 8'd4;
      spacing <= 8'd8;
      underrun_sticky <= 1'b0;
      error_sticky <= 1'b0;
      rejected_sticky <= 1'b0;
      nozzle_lost <= 1'b0;
      mask_lost <= 1'b0;
      underrun_count <= 16'd0;
      dropped_count <= 32'd0;
    end else if (update_enable) begin
      if (write_width) begin
        width <= write_data;
      end
      if (write_spacing) begin
        spacing <= write_data;
      end

      underrun_sticky <= (underrun_sticky && !write_clear) || underrun_seen;
      error_sticky <= (error_sticky && !write_clear) || error_seen;
      rejected_sticky <= (rejected_sticky && !write_clear) || rejected_seen;
      nozzle_lost <= bist_finished_seen || (nozzle_lost && !nozzle_written);
      mask_lost <= bist_finished_seen || (mask_lost && !mask_written);

      if (underrun_seen && (underrun_base != 16'hffff)) begin
        underrun_count <= underrun_base + 16'd1;
      end else begin
        underrun_count <= underrun_base;
      end

      dropped_count <= dropped_sum[32] ? 32'hffffffff : dropped_sum[31:0];
    end
  end

  assign fire_width = width;
  assign fire_spacing = spacing;

  // SNAPSHOT HANDSHAKE
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (snapshot_request),
    .data_out (request)
  );

  // The answer takes the request level a cycle after the load so that the held snapshot is stable
  // before the TAP sees it. After rst_n one snapshot is due whatever the levels, because a request
  // that the reset cut off can equal the answer's reset level. It waits until the request has
  // crossed the synchroniser, so the level it answers was seen before the load.
  assign capture_next = request_crossed[1] && ((request != answer) || answer_due) && !snapshot_capture &&
                        !snapshot_loaded;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_crossed <= 2'b00;
      answer_due <= 1'b1;
      snapshot_capture <= 1'b0;
      snapshot_loaded <= 1'b0;
      requested <= 1'b0;
      answer <= 1'b0;
    end else begin
      request_crossed <= {request_crossed[0], 1'b1};
      snapshot_capture <= capture_next;
      snapshot_loaded <= snapshot_capture;

      if (capture_next) begin
        answer_due <= 1'b0;
        requested <= request;
      end
      if (snapshot_loaded) begin
        answer <= requested;
      end
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  assign status_now = {
    dropped_count,
    underrun_count,
    serializer_pass,
    serializer_open,
    pass_in_progress,
    mask_lost,
    nozzle_lost,
    rejected_sticky,
    error_sticky,
    underrun_sticky
  };

  always @(posedge snapshot_clk) begin
    if (snapshot_capture) begin
      status_held <= status_now;
      mbist_held <= {bist_status_fail, bist_status_running, bist_status_done};
    end
  end

  assign snapshot_answer = answer;
  assign status_snapshot = status_held;
  assign mbist_snapshot = {1'b0, mbist_held};

  // The fresh level rises a cycle before the held snapshot changes; the TAP's two tck stages are far
  // longer than that cycle, so a capture that sees it high takes the new snapshot.
  assign snapshot_fresh = !answer_due;

endmodule
