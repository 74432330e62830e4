`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF_PERIOD = 5.882;
  localparam real LINK_HALF_PERIOD = 5.0;
  localparam integer WATCH_CYCLES = 3000;
  localparam [3:0] IDCODE = 4'b0010;
  localparam [3:0] MBIST_STATUS = 4'b1001;
  localparam [3:0] STATUS = 4'b1010;

  // PINS
  reg         core_clk = 1'b0;
  reg         link_clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         trst_n = 1'b1;
  reg         tck = 1'b1;
  reg         tms = 1'b1;
  reg         tdi = 1'b0;
  reg         enc_pulse = 1'b0;
  reg         link_valid = 1'b0;
  reg  [31:0] link_data = 32'd0;
  wire        tdo;
  wire        link_credit;
  wire        head_clk;
  wire [19:0] head_data;
  wire [3:0]  head_fire;

  phdp_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .enc_pulse   (enc_pulse),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .link_clk    (link_clk),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_credit (link_credit),
    .head_clk    (head_clk),
    .head_data   (head_data),
    .head_fire   (head_fire)
  );

  `include "jtag_tasks.vh"

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #2.371;
    forever #(LINK_HALF_PERIOD) link_clk = ~link_clk;
  end

  // WATCH
  reg        watching = 1'b0;
  integer    unknown_credit = 0;
  integer    unknown_head_clk = 0;
  integer    unknown_head_data = 0;
  integer    unknown_head_fire = 0;
  integer    unknown_tdo = 0;
  integer    credit_cycles = 0;
  real       first_credit = -1.0;
  real       first_head_clk = -1.0;
  real       first_head_data = -1.0;
  real       first_head_fire = -1.0;
  real       first_tdo = -1.0;

  always @(negedge core_clk) begin
    if (watching) begin
      if (^link_credit === 1'bx) begin
        unknown_credit = unknown_credit + 1;
        if (first_credit < 0) first_credit = $realtime;
      end
      if (^head_clk === 1'bx) begin
        unknown_head_clk = unknown_head_clk + 1;
        if (first_head_clk < 0) first_head_clk = $realtime;
      end
      if (^head_data === 1'bx) begin
        unknown_head_data = unknown_head_data + 1;
        if (first_head_data < 0) first_head_data = $realtime;
      end
      if (^head_fire === 1'bx) begin
        unknown_head_fire = unknown_head_fire + 1;
        if (first_head_fire < 0) first_head_fire = $realtime;
      end
      if (tdo === 1'bx) begin
        unknown_tdo = unknown_tdo + 1;
        if (first_tdo < 0) first_tdo = $realtime;
      end
    end
  end

  always @(posedge link_clk) begin
    if (watching && link_credit === 1'b1) credit_cycles = credit_cycles + 1;
  end

  task report(input [8*12-1:0] name, input integer count, input real first);
    begin
      if (count == 0) $display("PASS xprop %0s: known in every cycle from reset on", name);
      else $display("FAIL xprop %0s: unknown in %0d cycles from reset on, first at %0.1f ns", name, count, first);
    end
  endtask

  // RUN
  reg [127:0] captured;
  reg [127:0] idcode_read;
  integer     cycle;
  integer     scans;

  initial begin
    // Registers stay unknown for some cycles of every clock before the resets, and the watch
    // starts one core cycle into them.
    tap_idle(4);
    repeat (10) @(posedge core_clk);
    #1.3;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (1) @(posedge core_clk);
    #1.0;
    watching = 1'b1;
    $display("checks from %0d ps", $rtoi($realtime * 1000.0));
    tap_idle(3);
    trst_n = 1'b1;
    #3.7;
    rst_n = 1'b1;
    tap_reset_by_tms;

    // TAP scans in the watch, each shifted bit must be known
    tap_ir_scan(4, IDCODE, captured);
    tap_dr_scan(32, 128'd0, idcode_read);
    tap_ir_scan(4, STATUS, captured);
    tap_idle(20);
    tap_dr_scan(64, 128'd0, captured);
    tap_ir_scan(4, MBIST_STATUS, captured);
    tap_idle(20);
    tap_dr_scan(16, 128'd0, captured);
    tap_ir_scan(4, IDCODE, captured);
    while ($realtime < WATCH_CYCLES * 2.0 * CORE_HALF_PERIOD) tap_idle(10);

    report("link_credit", unknown_credit, first_credit);
    report("head_clk", unknown_head_clk, first_head_clk);
    report("head_data", unknown_head_data, first_head_data);
    report("head_fire", unknown_head_fire, first_head_fire);
    report("tdo", unknown_tdo, first_tdo);
    if (tdo_unknown_in_shift) $display("FAIL xprop tdo shift: a shifted bit was not 0 or 1");
    else $display("PASS xprop tdo shift: every shifted bit known (IDCODE %08h)", idcode_read[31:0]);
    if (credit_cycles == 32) $display("PASS xprop link_credit burst: 32 credits after reset");
    else $display("FAIL xprop link_credit burst: %0d credit cycles after reset, expected 32", credit_cycles);
    $finish;
  end

endmodule
