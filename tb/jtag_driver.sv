// IEEE 1149.1 driver with instruction and data scans from Run-Test/Idle.
`timescale 1ns/1ps
`ifndef PHDP_TB_JTAG_DRIVER
`define PHDP_TB_JTAG_DRIVER

module jtag_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  localparam realtime HALF_PERIOD = 50.0;
  localparam realtime CHANGE_DELAY = 1.0;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  int      failures = 0;
  bit      abort_scan = 0;
  realtime last_update_time = 0.0;
  realtime last_capture_time = 0.0;

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL: %s (at %0.1f ns)", what, $realtime);
  endtask

  initial begin
    tck = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  // TEST CLOCK
  // tck runs only while the driver works and rests high in Run-Test/Idle. In each cycle tms and
  // tdi change just after the falling edge and tdo is taken just before the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tck = 1'b0;
    #(CHANGE_DELAY);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD - CHANGE_DELAY);
    tdo_value = tdo;
    tck = 1'b1;
    #(HALF_PERIOD);
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) move(1'b0);
  endtask

  // TAP RESET
  task automatic reset_by_tms();
    for (int i = 0; i < 5; i++) move(1'b1);
    move(1'b0);
  endtask

  task automatic pulse_trst(input realtime low_time);
    trst_n = 1'b0;
    #(low_time);
    trst_n = 1'b1;
  endtask

  task automatic reset_by_trst(input realtime low_time);
    pulse_trst(low_time);
    resume_after_trst();
  endtask

  // A scan cut short by trst_n leaves the TAP in Test-Logic-Reset or, with tms low since, in
  // Run-Test/Idle; five cycles with tms high bring either back to a known state.
  task automatic resume_after_trst();
    abort_scan = 0;
    reset_by_tms();
  endtask

  // Shift from the Shift state, leaving it with the last bit; the captured bits come back.
  task automatic shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
                       output bit aborted);
    aborted = 0;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      if (abort_scan) begin
        aborted = 1;
        return;
      end
      step(i == length - 1, data_in[i], data_out[i]);
    end
  endtask

  // Exit1 to Update, then Run-Test/Idle; the update takes place on the falling edge in Update.
  task automatic finish_scan();
    move(1'b1);
    last_update_time = $realtime;
    move(1'b0);
  endtask

  // INSTRUCTION SCAN
  task automatic ir_scan(input logic [3:0] code);
    logic [127:0] captured;
    bit aborted;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, {124'b0, code}, captured, aborted);
    if (aborted) return;
    finish_scan();
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  // DATA SCAN
  task automatic dr_scan(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit aborted;
    dr_scan_abortable(length, data_in, data_out, aborted);
  endtask

  task automatic dr_scan_abortable(input int length, input logic [127:0] data_in,
                                   output logic [127:0] data_out, output bit aborted);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    last_capture_time = $realtime;
    shift(length, data_in, data_out, aborted);
    if (aborted) return;
    finish_scan();
  endtask

  // SCANS THROUGH PAUSE
  // The shift leaves for Exit1 after pause_after bits, waits two cycles in Pause and goes on from Exit2.
  task automatic shift_with_pause(input int length, input int pause_after, input logic [127:0] data_in,
                                  output logic [127:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data_in[i], data_out[i]);
      if (i == pause_after - 1 && i != length - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
  endtask

  task automatic ir_scan_paused(input logic [3:0] code, input int pause_after);
    logic [127:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_with_pause(4, pause_after, {124'b0, code}, captured);
    finish_scan();
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b in a paused scan, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic dr_scan_paused(input int length, input int pause_after, input logic [127:0] data_in,
                                output logic [127:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    last_capture_time = $realtime;
    shift_with_pause(length, pause_after, data_in, data_out);
    finish_scan();
  endtask

  // UPDATES WITHOUT SHIFT
  // Capture, then Exit1, Pause, Exit2 and Update: the register updates with what it captured.
  task automatic ir_update_unshifted();
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    last_update_time = $realtime;
    move(1'b0);
  endtask

  task automatic dr_update_unshifted();
    move(1'b1);
    move(1'b0);
    last_capture_time = $realtime;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    last_update_time = $realtime;
    move(1'b0);
  endtask

endmodule

`endif
