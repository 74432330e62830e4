`timescale 1ns/1ps

// Runs the chip bench and dumps the chip's nets over the power window that the bench marks in its
// run. Verilator ignores $dumpoff, so the dump starts at the window and the run ends with it.
module power_top;

  phdp_tb bench ();

  string vcd = "power.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", vcd));
    wait (bench.window_start_ns >= 0.0);
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    wait (bench.window_end_ns >= 0.0);
    $display("POWER window from %0.1f ns for %0.1f ns", bench.window_start_ns,
             bench.window_end_ns - bench.window_start_ns);
    $display("POWER window closed at %0.1f ns", $realtime);
    $finish;
  end

endmodule
