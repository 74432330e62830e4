// Boundary cell for a two-state output pad, with capture and update stages.
module bsr_output_cell (
  input  tck,
  input  capture,
  input  shift,
  input  update,     // Update-DR, taken on the falling edge
  input  extest,
  input  serial_in,
  input  data_in,    // from the core
  output data_out,   // to the pad
  output serial_out
);

  reg capture_stage;
  reg update_stage;

  always @(posedge tck) begin
    if (capture) begin
      capture_stage <= data_in;
    end else if (shift) begin
      capture_stage <= serial_in;
    end
  end

  always @(negedge tck) begin
    if (update) begin
      update_stage <= capture_stage;
    end
  end

  assign data_out = extest ? update_stage : data_in;
  assign serial_out = capture_stage;

endmodule
