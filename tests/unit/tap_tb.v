// TAP, boundary register and test muxes of phdp_chip around a stand-in core, checked against the BSDL.
module tap_tb;

  localparam TCK_HALF = 50;

  reg         core_clk;
  reg         rst_n;
  reg         enc_pulse;
  reg         test_mode;
  reg         scan_en;
  reg         tck;
  reg         tms;
  reg         tdi;
  wire        tdo;
  reg         trst_n;
  reg         link_clk;
  reg         link_valid;
  reg  [31:0] link_data;
  wire        link_credit;
  wire        head_clk;
  wire [19:0] head_data;
  wire [3:0]  head_fire;

  reg         core_clk_run;
  reg  [63:0] shifted_out;
  reg  [63:0] pattern;
  reg  [63:0] expected;
  reg  [3:0]  ir_out;
  reg  [62:0] status_value;
  reg  [14:0] mbist_value;
  integer     checks;
  integer     errors;
  integer     code;
  integer     i;

  `include "bsdl_expect.vh"

  phdp_chip u_chip (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .enc_pulse   (enc_pulse),
    .test_mode   (test_mode),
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

  // core_clk runs only for the snapshot handshake, so captured pin values stay fixed elsewhere
  initial begin
    core_clk = 1'b0;
    forever begin
      #6 core_clk = core_clk_run ? !core_clk : 1'b0;
    end
  end

  task check;
    input condition;
    input [8*64-1:0] what;
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  // JTAG DRIVER
  // tms and tdi change on the falling edge; tdo is sampled just before the rising edge.
  task clock_tck;
    input  tms_value;
    input  tdi_value;
    output tdo_value;
    begin
      tms = tms_value;
      tdi = tdi_value;
      #TCK_HALF;
      tdo_value = tdo;
      tck = 1'b1;
      #TCK_HALF;
      tck = 1'b0;
    end
  endtask

  task move;
    input tms_value;
    reg   ignored;
    begin
      clock_tck(tms_value, 1'b0, ignored);
    end
  endtask

  task reset_by_tms;
    begin
      repeat (5) move(1'b1);
      move(1'b0);
    end
  endtask

  // Shift-IR or Shift-DR from Run-Test/Idle, back to Run-Test/Idle through Update
  task scan;
    input         instruction_scan;
    input  [63:0] data_in;
    input  integer length;
    output [63:0] data_out;
    integer       bit_index;
    reg           bit_value;
    begin
      move(1'b1);
      if (instruction_scan) begin
        move(1'b1);
      end
      move(1'b0);
      move(1'b0);
      data_out = 64'd0;
      for (bit_index = 0; bit_index < length; bit_index = bit_index + 1) begin
        if (bit_index == 1) begin
          check(tdo !== 1'bz, "tdo driven in a shift state");
        end
        clock_tck(bit_index == length - 1, data_in[bit_index], bit_value);
        data_out[bit_index] = bit_value;
      end
      move(1'b1);
      move(1'b0);
    end
  endtask

  task load_instruction;
    input [3:0] opcode;
    reg   [63:0] captured;
    begin
      scan(1'b1, {60'd0, opcode}, BSDL_IR_LENGTH, captured);
      ir_out = captured[3:0];
    end
  endtask

  task scan_dr;
    input  [63:0] data_in;
    input  integer length;
    output [63:0] data_out;
    begin
      scan(1'b0, data_in, length, data_out);
    end
  endtask

  task drive_random_pins;
    begin
      rst_n = $random;
      enc_pulse = $random;
      scan_en = $random;
      link_clk = $random;
      link_valid = $random;
      link_data = $random;
      u_chip.u_core.link_credit_value = $random;
      u_chip.u_core.head_clk_value = $random;
      u_chip.u_core.head_data_value = $random;
      u_chip.u_core.head_fire_value = $random;
      #1;
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    core_clk_run = 1'b0;
    rst_n = 1'b1;
    enc_pulse = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    link_clk = 1'b0;
    link_valid = 1'b0;
    link_data = 32'd0;
    #200 trst_n = 1'b1;
    move(1'b0);

    // IDCODE AFTER RESET
    check(tdo === 1'bz, "tdo released outside shift states");
    scan_dr(64'd0, 32, shifted_out);
    check(shifted_out[31:0] === BSDL_IDCODE, "IDCODE selected after reset matches the BSDL");
    $display("IDCODE shifted out %h, BSDL %h", shifted_out[31:0], BSDL_IDCODE);

    // INSTRUCTION CAPTURE
    load_instruction(BSDL_OPCODE_BYPASS);
    check(ir_out === BSDL_IR_CAPTURE, "IR capture matches the BSDL");

    // BYPASS ON EVERY BYPASS CODE
    for (code = 0; code < 16; code = code + 1) begin
      if (BSDL_BYPASS_CODES[code]) begin
        load_instruction(code);
        pattern = {$random, $random};
        scan_dr(pattern, 33, shifted_out);
        check(shifted_out[0] === 1'b0 && shifted_out[32:1] === pattern[31:0], "one-bit bypass");
      end
    end

    // TMS RESET SELECTS IDCODE
    reset_by_tms;
    scan_dr(64'd0, 32, shifted_out);
    check(shifted_out[31:0] === BSDL_IDCODE, "IDCODE after five tms cycles high");

    // SAMPLE: BOUNDARY ORDER
    for (i = 0; i < 4; i = i + 1) begin
      drive_random_pins;
      load_instruction(BSDL_OPCODE_SAMPLE);
      for (code = 0; code < BSDL_BOUNDARY_LENGTH; code = code + 1) begin
        expected[code] = bsdl_pin(code);
      end
      pattern = {$random, $random};
      scan_dr(pattern, BSDL_BOUNDARY_LENGTH, shifted_out);
      check(shifted_out === expected, "SAMPLE capture in BSDL order");
      if (shifted_out !== expected) begin
        $display("  shifted %b", shifted_out);
        $display("  BSDL    %b", expected);
      end
      for (code = 0; code < BSDL_BOUNDARY_LENGTH; code = code + 1) begin
        if (BSDL_OUTPUT_CELLS[code]) begin
          check(bsdl_pin(code) === bsdl_core(code), "PRELOAD leaves the output pads to the core");
        end
      end
    end

    // EXTEST: PRELOADED VALUES DRIVE THE OUTPUT PADS
    drive_random_pins;
    load_instruction(BSDL_OPCODE_PRELOAD);
    pattern = {$random, $random};
    scan_dr(pattern, BSDL_BOUNDARY_LENGTH, shifted_out);
    load_instruction(BSDL_OPCODE_EXTEST);
    for (code = 0; code < BSDL_BOUNDARY_LENGTH; code = code + 1) begin
      if (BSDL_OUTPUT_CELLS[code]) begin
        check(bsdl_pin(code) === pattern[code], "EXTEST drives the preloaded value");
      end
    end

    for (i = 0; i < 4; i = i + 1) begin
      drive_random_pins;
      for (code = 0; code < BSDL_BOUNDARY_LENGTH; code = code + 1) begin
        expected[code] = bsdl_core(code);
      end
      pattern = {$random, $random};
      scan_dr(pattern, BSDL_BOUNDARY_LENGTH, shifted_out);
      check(shifted_out === expected, "EXTEST capture: input pads and core outputs");
      for (code = 0; code < BSDL_BOUNDARY_LENGTH; code = code + 1) begin
        if (BSDL_OUTPUT_CELLS[code]) begin
          check(bsdl_pin(code) === pattern[code], "EXTEST update drives the pad");
        end
      end
    end

    load_instruction(BSDL_OPCODE_BYPASS);
    for (code = 0; code < BSDL_BOUNDARY_LENGTH; code = code + 1) begin
      if (BSDL_OUTPUT_CELLS[code]) begin
        check(bsdl_pin(code) === bsdl_core(code), "pads back to the core after EXTEST");
      end
    end

    // TEST MODE MUXES
    drive_random_pins;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1;
    check(u_chip.u_core.scan_in === link_data[8:0], "link_data feeds scan_in");
    check(head_data[8:0] === u_chip.u_core.scan_out, "scan_out on head_data");
    check(head_data[19:9] === u_chip.u_core.head_data[19:9], "upper head_data from the core");
    check(u_chip.u_core.scan_en === 1'b1, "scan_en passed in test mode");
    test_mode = 1'b0;
    #1;
    check(u_chip.u_core.scan_en === 1'b0, "scan_en held low outside test mode");
    check(head_data === u_chip.u_core.head_data, "head_data from the core outside test mode");
    scan_en = 1'b0;

    // MBIST REQUEST LEVEL
    load_instruction(BSDL_OPCODE_MBIST);
    check(u_chip.u_core.mbist_request === 1'b1, "MBIST raises the request");
    scan_dr(64'h2, 2, shifted_out);
    check(shifted_out[1:0] === 2'b00, "MBIST selects bypass");
    load_instruction(BSDL_OPCODE_BYPASS);
    check(u_chip.u_core.mbist_request === 1'b0, "another instruction drops the request");
    load_instruction(BSDL_OPCODE_MBIST);
    reset_by_tms;
    check(u_chip.u_core.mbist_request === 1'b0, "TAP reset drops the request");

    // STATUS SNAPSHOTS
    core_clk_run = 1'b1;
    status_value = {$random, $random};
    mbist_value = $random;
    u_chip.u_core.status_source = status_value;
    u_chip.u_core.mbist_source = mbist_value;
    load_instruction(BSDL_OPCODE_STATUS);
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_STATUS_LENGTH, shifted_out);
    check(shifted_out === {status_value, 1'b0}, "STATUS snapshot, not stale");

    // The answer is held back, so the capture after a request is stale and keeps the old snapshot.
    u_chip.u_core.answer_enable = 1'b0;
    u_chip.u_core.status_source = ~status_value;
    scan_dr(64'd0, BSDL_STATUS_LENGTH, shifted_out);
    check(shifted_out === {status_value, 1'b0}, "STATUS answered before the hold");
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_STATUS_LENGTH, shifted_out);
    check(shifted_out === {status_value, 1'b1}, "stale STATUS keeps the previous snapshot");
    u_chip.u_core.answer_enable = 1'b1;
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_STATUS_LENGTH, shifted_out);
    check(shifted_out === {~status_value, 1'b0}, "STATUS after the answer");

    load_instruction(BSDL_OPCODE_MBIST_STATUS);
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_MBIST_STATUS_LENGTH, shifted_out);
    check(shifted_out[15:0] === {mbist_value, 1'b0}, "MBIST_STATUS snapshot");
    u_chip.u_core.answer_enable = 1'b0;
    u_chip.u_core.mbist_source = ~mbist_value;
    scan_dr(64'd0, BSDL_MBIST_STATUS_LENGTH, shifted_out);
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_MBIST_STATUS_LENGTH, shifted_out);
    check(shifted_out[15:0] === {mbist_value, 1'b1}, "stale MBIST_STATUS keeps the previous snapshot");
    u_chip.u_core.answer_enable = 1'b1;
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_MBIST_STATUS_LENGTH, shifted_out);
    check(shifted_out[15:0] === {~mbist_value, 1'b0}, "MBIST_STATUS after the answer");

    // CORE RESET SEEN BY THE TAP
    // A low fresh level from the core makes every capture stale. In test mode the level comes from a flop
    // that shifts with its scan chain, so the TAP must not see it there.
    load_instruction(BSDL_OPCODE_STATUS);
    repeat (8) move(1'b0);
    u_chip.u_core.fresh = 1'b0;
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_STATUS_LENGTH, shifted_out);
    check(shifted_out === {~status_value, 1'b1}, "STATUS stale while the core's fresh level is low");
    u_chip.u_core.fresh = 1'b1;
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_STATUS_LENGTH, shifted_out);
    check(shifted_out === {~status_value, 1'b0}, "STATUS not stale once the fresh level is high");
    test_mode = 1'b1;
    u_chip.u_core.fresh = 1'b0;
    repeat (8) move(1'b0);
    scan_dr(64'd0, BSDL_STATUS_LENGTH, shifted_out);
    check(shifted_out === {~status_value, 1'b0}, "fresh level held off the TAP in test mode");
    u_chip.u_core.fresh = 1'b1;
    test_mode = 1'b0;

    // TRST RESET
    load_instruction(BSDL_OPCODE_BYPASS);
    trst_n = 1'b0;
    #200 trst_n = 1'b1;
    move(1'b0);
    scan_dr(64'd0, 32, shifted_out);
    check(shifted_out[31:0] === BSDL_IDCODE, "IDCODE after trst_n");
    check(tdo === 1'bz, "tdo released after the scan");

    $display("tap: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
