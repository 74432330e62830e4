// Observe-only boundary cell for an input or clock pad.
module bsr_input_cell (
  input  tck,
  input  capture,
  input  shift,
  input  serial_in,
  input  data_in,    // from the pad
  output data_out,   // to the core
  output serial_out
);

  reg capture_stage;

  always @(posedge tck) begin
    if (capture) begin
      capture_stage <= data_in;
    end else if (shift) begin
      capture_stage <= serial_in;
    end
  end

  assign data_out = data_in;
  assign serial_out = capture_stage;

endmodule
