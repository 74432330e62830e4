`timescale 1ns/1ps

module bsdl_tb;

  localparam real CORE_HALF_PERIOD = 5.882;
  localparam real LINK_HALF_PERIOD = 5.0;
  localparam real BIST_TIMEOUT_NS = 450000.0;

  // PINS
  // Boundary tests drive the input pins from the cells' patterns, the rest of the run from the
  // free clocks and the reset.
  reg         boundary_drive = 1'b0;
  reg         core_clk_source = 1'b0;
  reg         link_clk_source = 1'b0;
  reg         rst_n_source = 1'b1;
  reg         core_clk_pattern = 1'b0;
  reg         rst_n_pattern = 1'b1;
  reg         enc_pulse_pattern = 1'b0;
  reg         scan_en_pattern = 1'b0;
  reg         link_clk_pattern = 1'b0;
  reg         link_valid_pattern = 1'b0;
  reg  [31:0] link_data_pattern = 32'd0;
  reg         trst_n = 1'b1;
  reg         tck = 1'b1;
  reg         tms = 1'b1;
  reg         tdi = 1'b0;
  wire        core_clk = boundary_drive ? core_clk_pattern : core_clk_source;
  wire        link_clk = boundary_drive ? link_clk_pattern : link_clk_source;
  wire        rst_n = boundary_drive ? rst_n_pattern : rst_n_source;
  wire        enc_pulse = boundary_drive ? enc_pulse_pattern : 1'b0;
  wire        scan_en = boundary_drive ? scan_en_pattern : 1'b0;
  wire        link_valid = boundary_drive ? link_valid_pattern : 1'b0;
  wire [31:0] link_data = boundary_drive ? link_data_pattern : 32'd0;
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
    .scan_en     (scan_en),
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
  `include "bsdl_cells.vh"

  always #(CORE_HALF_PERIOD) core_clk_source = ~core_clk_source;

  initial begin
    #2.371;
    forever #(LINK_HALF_PERIOD) link_clk_source = ~link_clk_source;
  end

  // CAPTURED INSTRUCTIONS
  integer ir_scans = 0;
  integer ir_misses = 0;
  reg [127:0] ir_captured;

  task load_instruction(input [BSDL_IR_LENGTH-1:0] code);
    begin
      tap_ir_scan(BSDL_IR_LENGTH, code, ir_captured);
      ir_scans = ir_scans + 1;
      if (ir_captured[BSDL_IR_LENGTH-1:0] !== BSDL_IR_CAPTURE) begin
        ir_misses = ir_misses + 1;
        if (ir_misses <= 3)
          $display("  instruction register captured %b, expected %b", ir_captured[BSDL_IR_LENGTH-1:0], BSDL_IR_CAPTURE);
      end
    end
  endtask

  // BOUNDARY PATTERNS
  // Pattern k sets cell i to bit k of i, and patterns 6 to 11 are their complements, so any two
  // cells differ in at least one pattern.
  function [63:0] cell_pattern(input integer k);
    integer position;
    begin
      cell_pattern = 64'd0;
      for (position = 0; position < BSDL_BOUNDARY_LENGTH; position = position + 1)
        cell_pattern[position] = ((position >> (k % 6)) & 1) ^ (k >= 6);
    end
  endfunction

  integer input_misses = 0;
  integer output_misses = 0;

  task compare_cells(input [8*8-1:0] what, input [63:0] got, input [63:0] expected, input [63:0] cells,
                     inout integer misses);
    integer position;
    begin
      for (position = 0; position < BSDL_BOUNDARY_LENGTH; position = position + 1)
        if (cells[position] && got[position] !== expected[position]) begin
          misses = misses + 1;
          if (misses <= 8)
            $display("  %0s cell %0d (%0s) is %b, expected %b", what, position, bsdl_cell_name(position), got[position],
                     expected[position]);
        end
    end
  endtask

  // RUN
  reg  [127:0] data_out;
  reg  [127:0] data_in;
  reg  [63:0]  input_cells;
  reg  [15:0]  bist;
  integer      k;
  integer      code;
  integer      bypass_misses;
  real         bist_start;
  reg          bist_running_seen;
  reg          bist_done;

  initial begin
    input_cells = ~BSDL_OUTPUT_CELLS;
    if (BSDL_BOUNDARY_LENGTH < 64) input_cells = input_cells & ((64'd1 << BSDL_BOUNDARY_LENGTH) - 1);

    // Core and TAP reset
    #20.0;
    rst_n_source = 1'b0;
    trst_n = 1'b0;
    #200.0;
    trst_n = 1'b1;
    rst_n_source = 1'b1;
    tap_move(1'b1);
    tap_move(1'b0);
    $display("checks from %0d ps", $rtoi($realtime * 1000.0));

    // IDCODE after reset, then through its opcode
    tap_dr_scan(32, 128'd0, data_out);
    if (data_out[31:0] === BSDL_IDCODE_VALUE) begin
      load_instruction(BSDL_OPCODE_IDCODE);
      tap_dr_scan(32, 128'd0, data_out);
    end
    if (data_out[31:0] === BSDL_IDCODE_VALUE)
      $display("PASS bsdl IDCODE: %08h after a TAP reset and through opcode %b", data_out[31:0], BSDL_OPCODE_IDCODE);
    else
      $display("FAIL bsdl IDCODE: read %08h, the BSDL gives %08h", data_out[31:0], BSDL_IDCODE_VALUE);

    // Bypass opcodes: one bit, captured as 0
    bypass_misses = 0;
    for (code = 0; code < BSDL_BYPASS_COUNT; code = code + 1) begin
      load_instruction(bsdl_bypass_codes[code]);
      data_in = 128'h169;
      tap_dr_scan(9, data_in, data_out);
      if (data_out[8:0] !== {data_in[7:0], 1'b0}) begin
        bypass_misses = bypass_misses + 1;
        $display("  opcode %b shifted %b out for %b in", bsdl_bypass_codes[code], data_out[8:0], data_in[8:0]);
      end
    end
    if (bypass_misses == 0) $display("PASS bsdl BYPASS: %0d opcodes give a one-bit register", BSDL_BYPASS_COUNT);
    else $display("FAIL bsdl BYPASS: %0d of %0d opcodes miss", bypass_misses, BSDL_BYPASS_COUNT);

    // Boundary length, from a marker behind a full register in SAMPLE
    load_instruction(BSDL_OPCODE_SAMPLE);
    data_in = (128'hb4 << BSDL_BOUNDARY_LENGTH) | 128'h5a;
    tap_dr_scan(BSDL_BOUNDARY_LENGTH + 8, data_in, data_out);
    if (data_out[BSDL_BOUNDARY_LENGTH +: 8] === 8'h5a)
      $display("PASS bsdl boundary length: %0d cells between tdi and tdo", BSDL_BOUNDARY_LENGTH);
    else
      $display("FAIL bsdl boundary length: %b came out behind %0d cells for 01011010 in", data_out[BSDL_BOUNDARY_LENGTH +: 8],
               BSDL_BOUNDARY_LENGTH);

    // Boundary order: inputs captured in SAMPLE and EXTEST, outputs driven in EXTEST
    boundary_drive = 1'b1;
    for (k = 0; k < 12; k = k + 1) begin
      bsdl_drive_inputs(cell_pattern(k));
      #20.0;
      tap_dr_scan(BSDL_BOUNDARY_LENGTH, {64'd0, cell_pattern(11 - k)}, data_out);
      compare_cells("input", data_out[63:0], cell_pattern(k), input_cells, input_misses);
      if (k == 0) load_instruction(BSDL_OPCODE_EXTEST);
      #20.0;
      compare_cells("output", bsdl_read_outputs(1'b0), cell_pattern(11 - k), BSDL_OUTPUT_CELLS, output_misses);
    end
    load_instruction(BSDL_OPCODE_IDCODE);
    boundary_drive = 1'b0;
    if (input_misses == 0) $display("PASS bsdl boundary inputs: every input cell captures its pin in 12 patterns");
    else $display("FAIL bsdl boundary inputs: %0d cell captures miss the BSDL order", input_misses);
    if (output_misses == 0) $display("PASS bsdl boundary outputs: every output cell drives its pin in 12 patterns");
    else $display("FAIL bsdl boundary outputs: %0d pin values miss the BSDL order", output_misses);

    // Memory BIST on all macros, after a core reset, since the patterns toggled rst_n
    rst_n_source = 1'b0;
    #200.0;
    rst_n_source = 1'b1;
    tap_idle(20);
    load_instruction(BSDL_OPCODE_MBIST);
    bist_start = $realtime;
    load_instruction(BSDL_OPCODE_MBIST_STATUS);
    bist_running_seen = 1'b0;
    bist_done = 1'b0;
    bist = 16'd0;
    while (!bist_done && $realtime < bist_start + BIST_TIMEOUT_NS) begin
      tap_idle(60);
      tap_dr_scan(16, 128'd0, data_out);
      bist = data_out[15:0];
      if (bist[0] === 1'b0) begin
        if (bist[2] === 1'b1) bist_running_seen = 1'b1;
        if (bist_running_seen && bist[1] === 1'b1 && bist[2] === 1'b0) bist_done = 1'b1;
      end
    end
    if (!bist_running_seen)
      $display("FAIL bsdl memory BIST: never showed running (MBIST_STATUS %04h)", bist);
    else if (!bist_done)
      $display("FAIL bsdl memory BIST: not done %0.0f us after the request (MBIST_STATUS %04h)",
               BIST_TIMEOUT_NS / 1000.0, bist);
    else if (bist[15:3] !== 13'd0)
      $display("FAIL bsdl memory BIST: fail bits %03h (MBIST_STATUS %04h)", bist[14:3], bist);
    else
      $display("PASS bsdl memory BIST: all 12 macros pass, done %0.1f us after the request",
               ($realtime - bist_start) / 1000.0);

    if (ir_misses == 0)
      $display("PASS bsdl instruction capture: %b in all %0d instruction scans", BSDL_IR_CAPTURE, ir_scans);
    else
      $display("FAIL bsdl instruction capture: %0d of %0d instruction scans miss %b", ir_misses, ir_scans,
               BSDL_IR_CAPTURE);
    if (tdo_unknown_in_shift) $display("FAIL bsdl tdo: a shifted bit was not 0 or 1");
    else $display("PASS bsdl tdo: every shifted bit 0 or 1");
    $finish;
  end

endmodule
