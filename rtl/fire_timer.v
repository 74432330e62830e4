// Encoder edge detection and the four head fire strobes.
module fire_timer (
  input            core_clk,
  input            clk,            // serializer gated clock
  input            head_clock,     // gated head_clk for the strobe registers
  input            core_rst_n,
  input            enc_pulse,
  input            head_step,      // this core cycle ends on a head_clk falling edge
  input            pass_open,
  input            frame_ready,    // a complete column frame waits for its edge
  input      [7:0] fire_width,
  input      [7:0] fire_spacing,
  output           fire_taken,
  output reg       underrun_event,
  output           strobes_busy,
  output reg [3:0] head_fire
);

  // ENCODER SYNCHRONISER AND EDGE
  wire encoder_level;
  reg  encoder_previous;
  reg  edge_held;

  sync_2ff u_encoder_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (enc_pulse),
    .data_out (encoder_level)
  );

  wire encoder_edge = encoder_level & ~encoder_previous;
  wire edge_due     = encoder_edge | edge_held;

  // An edge seen in a cycle that does not end a head cycle waits one core cycle for the next one.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      encoder_previous <= 1'b0;
      edge_held <= 1'b0;
    end else begin
      encoder_previous <= encoder_level;
      edge_held <= encoder_edge & ~head_step;
    end
  end

  assign fire_taken = head_step & edge_due & pass_open & frame_ready;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      underrun_event <= 1'b0;
    else
      underrun_event <= head_step & edge_due & pass_open & ~frame_ready;
  end

  // STROBE WINDOWS
  // Each column keeps the width and spacing in force at its fire, so a register write decoded while
  // its strobes are under way moves none of them.
  reg  [7:0] column_width;
  reg  [7:0] column_spacing;

  wire [7:0] width_effective = (fire_width == 8'd0) ? 8'd1 : fire_width;
  wire [7:0] width_used      = fire_taken ? width_effective : column_width;
  wire [7:0] spacing_used    = fire_taken ? fire_spacing : column_spacing;
  wire [9:0] rise_1 = {2'b00, spacing_used};
  wire [9:0] rise_2 = {1'b0, spacing_used, 1'b0};
  wire [9:0] rise_3 = rise_1 + rise_2;
  wire [9:0] fall_0 = {2'b00, width_used};
  wire [9:0] fall_1 = rise_1 + fall_0;
  wire [9:0] fall_2 = rise_2 + fall_0;
  wire [9:0] fall_3 = rise_3 + fall_0;

  // STROBE COUNTER
  // strobe_count is the head cycle, counted from the rise of head_fire[0], that the staged strobes belong to.
  reg  [9:0] strobe_count;
  reg        strobes_active;
  reg  [3:0] strobe_stage;

  wire [9:0] count_next  = fire_taken ? 10'd0 : strobe_count + 10'd1;
  wire       active_next = fire_taken | (strobes_active & (count_next < fall_3));

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_count <= 10'd0;
      strobes_active <= 1'b0;
      strobe_stage <= 4'd0;
      column_width <= 8'd1;
      column_spacing <= 8'd0;
    end else if (head_step) begin
      if (fire_taken) begin
        column_width <= width_effective;
        column_spacing <= fire_spacing;
      end
      if (active_next)
        strobe_count <= count_next;
      strobes_active <= active_next;
      strobe_stage[0] <= active_next & (count_next < fall_0);
      strobe_stage[1] <= active_next & (count_next >= rise_1) & (count_next < fall_1);
      strobe_stage[2] <= active_next & (count_next >= rise_2) & (count_next < fall_2);
      strobe_stage[3] <= active_next & (count_next >= rise_3) & (count_next < fall_3);
    end
  end

  // HEAD STROBE REGISTERS
  always @(posedge head_clock or negedge core_rst_n) begin
    if (!core_rst_n)
      head_fire <= 4'd0;
    else
      head_fire <= strobe_stage;
  end

  assign strobes_busy = strobes_active | (|strobe_stage) | (|head_fire);

  // EDGE TO STROBE BOUND
  // A detected edge with a frame waiting is taken in its own cycle or the next, and the strobe is at the
  // head register two core cycles after that; with the two synchroniser stages the pad sees it within six.
  always @(posedge core_clk) begin
    if ($past(encoder_edge) && $past(pass_open) && $past(frame_ready) && $past(core_rst_n) && core_rst_n)
      assert ($past(fire_taken) || fire_taken);
    if ($past(fire_taken, 2) && $past(core_rst_n, 2) && $past(core_rst_n) && core_rst_n)
      assert (head_fire[0]);
  end

endmodule
