`timescale 1ns/1ps

// Runs the chip bench and dumps the chip's nets over one window of the run, from dump_from_ns or
// from the time the head has fired dump_from_columns columns, for dump_ns. Verilator ignores
// $dumpoff, so the dump starts at the window and the run ends with it.
module power_top;

  phdp_tb bench ();

  string   vcd = "power.vcd";
  realtime from_ns = -1.0;
  int      from_columns = -1;
  realtime window_ns = 100000.0;

  initial begin
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_from_columns=%d", from_columns));
    void'($value$plusargs("dump_ns=%f", window_ns));
    if (from_columns >= 0) wait (bench.monitor.columns_fired >= from_columns);
    else #(from_ns);
    $display("POWER window from %0.1f ns for %0.1f ns", $realtime, window_ns);
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    #(window_ns);
    $display("POWER window closed at %0.1f ns", $realtime);
    $finish;
  end

endmodule
