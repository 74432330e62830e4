// Chip-level bench for Vanadinite-PHDP, driven and checked at the pins.
`timescale 1ns/1ps

`include "tb/link_sender.sv"
`include "tb/head_monitor.sv"
`include "tb/encoder_driver.sv"
`include "tb/jtag_driver.sv"

module phdp_tb;

  // INSTRUCTIONS AND LIMITS
  localparam logic [3:0]  EXTEST = 4'b0000;
  localparam logic [3:0]  SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0]  IDCODE = 4'b0010;
  localparam logic [3:0]  MBIST = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  STATUS = 4'b1010;
  localparam logic [3:0]  BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h15048001;
  localparam int          FIFO_DEPTH = 32;
  localparam int          FULL_RATE_CYCLES = 384;
  localparam int          BIST_CYCLES = 10 * 2048;
  localparam int          ANSWER_TCK_CYCLES = 20;
  localparam realtime     LINK_HALF_PERIOD = 5.0;
  localparam realtime     TRST_LOW_TIME = 150.0;
  localparam realtime     TRST_MINIMUM = 100.0;

  // PINS
  logic        core_clk_source = 1'b0;
  logic        link_clk_source = 1'b0;
  logic        rst_n_source = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         core_clk;
  wire         rst_n;
  wire         enc_pulse;
  wire         link_clk;
  wire         link_valid;
  wire  [31:0] link_data;
  wire         tck;
  wire         tms;
  wire         tdi;
  wire         trst_n;
  wire         tdo;
  wire         link_credit;
  wire         head_clk;
  wire  [19:0] head_data;
  wire  [3:0]  head_fire;
  wire         sender_valid;
  wire  [31:0] sender_data;
  wire         encoder_pulse;

  // Boundary scan drives the input pins itself and stops the bench's own drivers and checks.
  logic        boundary_drive = 1'b0;
  logic [63:0] boundary_inputs = '0;
  logic        pins_functional = 1'b1;

  assign core_clk = boundary_drive ? boundary_inputs[0] : core_clk_source;
  assign rst_n = boundary_drive ? boundary_inputs[1] : rst_n_source;
  assign enc_pulse = boundary_drive ? boundary_inputs[2] : encoder_pulse;
  assign link_clk = boundary_drive ? boundary_inputs[45] : link_clk_source;
  assign link_valid = boundary_drive ? boundary_inputs[46] : sender_valid;
  assign link_data = boundary_drive ? boundary_link_data(boundary_inputs) : sender_data;

  phdp_chip dut (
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

  link_sender sender (
    .link_clk    (link_clk),
    .rst_n       (rst_n),
    .link_credit (link_credit),
    .enable      (pins_functional),
    .link_valid  (sender_valid),
    .link_data   (sender_data)
  );

  head_monitor monitor (
    .head_clk  (head_clk),
    .head_data (head_data),
    .head_fire (head_fire),
    .rst_n     (rst_n),
    .enable    (pins_functional)
  );

  encoder_driver encoder (
    .rst_n      (rst_n),
    .head_fire0 (head_fire[0]),
    .enable     (pins_functional),
    .enc_pulse  (encoder_pulse)
  );

  jtag_driver jtag (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .trst_n (trst_n)
  );

  // RUN STATE
  string   test_name = "";
  string   cases_dir = "tests/cases";
  realtime period_ns = 11.7647;
  realtime half_period = 5.882;
  int      failures = 0;
  int      max_failures = 30;
  realtime watchdog_ns = 1.0e6;
  bit      link_clock_run = 1;

  function automatic int total_failures();
    return failures + sender.failures + monitor.failures + encoder.failures + jtag.failures;
  endfunction

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL: %s (at %0.1f ns)", what, $realtime);
  endtask

  task automatic finish_run();
    if (encoder.strobes_timed > 0)
      $display("fire latency worst %0.2f core cycles over %0d strobes, limit %0d", encoder.worst_latency /
               (2.0 * half_period), encoder.strobes_timed, encoder.FIRE_LATENCY);
    else
      $display("fire latency: no strobe in this run");
    if (resets_timed > 0)
      $display("rst_n shortest low time %0.3f ns over %0d resets, minimum %0.3f ns", shortest_reset, resets_timed,
               reset_limit());
    if (trsts_timed > 0)
      $display("trst_n shortest low time %0.3f ns over %0d resets, minimum %0.3f ns", shortest_trst, trsts_timed,
               TRST_MINIMUM);
    $display("FIGURE cycles %0d", elapsed_core_cycles());
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", total_failures());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  // The half period is rounded down to the picosecond so that the core clock is never slower
  // than the period asked for.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = $floor(period_ns * 500.0) / 1000.0;
    #3.1;
    forever #(half_period) core_clk_source = ~core_clk_source;
  end

  initial begin
    #2.371;
    forever begin
      #(LINK_HALF_PERIOD);
      if (link_clock_run) link_clk_source = ~link_clk_source;
    end
  end

  function automatic longint elapsed_core_cycles();
    return longint'($floor($realtime / (2.0 * half_period)));
  endfunction

  // WATCHDOG
  initial begin
    #1000.0;
    forever begin
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
      if (total_failures() >= max_failures) begin
        $display("stopping after %0d failed checks", total_failures());
        finish_run();
      end
      #1000.0;
    end
  end

  // RESET WATCH
  // Credits may come only once both domains have left reset, on the third clock edge after
  // rst_n rises in each.
  bit core_out_of_reset = 0;
  bit link_out_of_reset = 0;

  always @(negedge rst_n) begin
    core_out_of_reset = 0;
    link_out_of_reset = 0;
  end

  always @(posedge rst_n) begin
    repeat (3) @(posedge core_clk);
    core_out_of_reset = rst_n;
  end

  always @(posedge rst_n) begin
    repeat (3) @(posedge link_clk);
    link_out_of_reset = rst_n;
  end

  always @(posedge link_credit) begin
    if (pins_functional && !(rst_n && core_out_of_reset && link_out_of_reset))
      fail($sformatf("link_credit rose before both sides left reset (core %0d, link %0d)", core_out_of_reset,
                     link_out_of_reset));
  end

  always @(negedge rst_n) begin
    #0.5;
    if (pins_functional && !rst_n && link_credit !== 1'b0) fail("link_credit high in reset");
  end

  // RESET LENGTHS
  // Every reset the bench gives must reach the specification's minimum, so the tests at the
  // minimum are never below it. The link's 8 periods count only if link_clk ran when rst_n fell.
  realtime reset_fall = 0.0;
  bit      reset_link_ran = 1;
  realtime shortest_reset = 0.0;
  int      resets_timed = 0;
  realtime trst_fall = 0.0;
  realtime shortest_trst = 0.0;
  int      trsts_timed = 0;

  function automatic realtime reset_limit();
    realtime core_time;
    core_time = 16.0 * half_period;
    return (reset_link_ran && core_time < 80.0) ? 80.0 : core_time;
  endfunction

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    reset_link_ran = link_clock_run;
  end

  always @(posedge rst_n) begin
    if (pins_functional && !boundary_drive && reset_fall > 0.0) begin
      if (resets_timed == 0 || $realtime - reset_fall < shortest_reset) shortest_reset = $realtime - reset_fall;
      resets_timed++;
      assert ($realtime - reset_fall >= reset_limit() - 0.001)
      else fail($sformatf("rst_n low for %0.3f ns, below the minimum of %0.3f ns", $realtime - reset_fall,
                          reset_limit()));
    end
  end

  always @(negedge trst_n) trst_fall = $realtime;

  always @(posedge trst_n) begin
    if ($realtime > 0.0) begin
      if (trsts_timed == 0 || $realtime - trst_fall < shortest_trst) shortest_trst = $realtime - trst_fall;
      trsts_timed++;
      assert ($realtime - trst_fall >= TRST_MINIMUM - 0.001)
      else fail($sformatf("trst_n low for %0.3f ns, below the minimum of %0.3f ns", $realtime - trst_fall,
                          TRST_MINIMUM));
    end
  end

  // head_clk stays low until the core domain has left reset.
  always @(posedge head_clk) begin
    if (pins_functional && !core_out_of_reset) fail("head_clk rose before the core domain left reset");
  end

  // BOUNDARY CELLS
  function automatic logic [31:0] boundary_link_data(input logic [63:0] cells);
    logic [31:0] data;
    for (int k = 0; k < 16; k++) begin
      data[16 + k] = cells[29 + k];
      data[15 - k] = cells[47 + k];
    end
    return data;
  endfunction

  function automatic logic [63:0] boundary_from_pins();
    logic [63:0] cells;
    cells[0] = core_clk;
    cells[1] = rst_n;
    cells[2] = enc_pulse;
    cells[3] = scan_en;
    for (int k = 0; k < 4; k++) cells[4 + k] = head_fire[k];
    for (int k = 0; k < 10; k++) cells[8 + k] = head_data[10 + k];
    cells[18] = head_clk;
    for (int k = 0; k < 10; k++) cells[19 + k] = head_data[k];
    for (int k = 0; k < 16; k++) cells[29 + k] = link_data[16 + k];
    cells[45] = link_clk;
    cells[46] = link_valid;
    for (int k = 0; k < 16; k++) cells[47 + k] = link_data[15 - k];
    cells[63] = link_credit;
    return cells;
  endfunction

  localparam logic [63:0] INPUT_CELLS = 64'h7FFF_FFFF_E000_000F;
  localparam logic [63:0] OUTPUT_CELLS = ~INPUT_CELLS;

  function automatic string cell_name(input int position);
    if (position < 4) return position == 0 ? "core_clk" : position == 1 ? "rst_n" : position == 2 ? "enc_pulse" : "scan_en";
    if (position < 8) return $sformatf("head_fire[%0d]", position - 4);
    if (position < 18) return $sformatf("head_data[%0d]", position + 2);
    if (position == 18) return "head_clk";
    if (position < 29) return $sformatf("head_data[%0d]", position - 19);
    if (position < 45) return $sformatf("link_data[%0d]", position - 13);
    if (position == 45) return "link_clk";
    if (position == 46) return "link_valid";
    if (position < 63) return $sformatf("link_data[%0d]", 62 - position);
    return "link_credit";
  endfunction

  task automatic compare_cells(input string what, input logic [63:0] got, input logic [63:0] expected,
                               input logic [63:0] cells);
    for (int c = 0; c < 64; c++)
      if (cells[c] && got[c] !== expected[c])
        fail($sformatf("%s: position %0d (%s) is %0d, expected %0d", what, c, cell_name(c), got[c], expected[c]));
  endtask

  // CASE FILES
  string       case_name = "";
  logic [31:0] case_words [$];
  int          expect_frames = 0;
  int          expect_passes = 0;
  int          expect_columns = 0;
  longint      expect_dropped = 0;
  int          expect_packet_error = 0;
  int          expect_rejected = 0;
  int          expect_link_words = 0;
  int          fire_write_index [$];
  int          fire_write_address [$];
  int          fire_write_value [$];
  int          first_pass_width = 0;
  int          first_pass_inks = 0;
  int          last_status_clear = -1;
  int          last_pass_start = -1;
  int          pass_start_index [$];
  bit          case_writes_nozzle = 0;
  bit          case_writes_mask = 0;
  int          pass_columns [$];
  int          pass_first_column [$];
  int          ink_mask_of_pass [int];
  logic [1:0]  expect_lost = 2'b00;

  function automatic int ink_count(input logic [5:0] mask);
    int count = 0;
    for (int i = 0; i < 6; i++) count += mask[i];
    return count;
  endfunction

  task automatic read_link_file(input string path);
    int          fd;
    string       line;
    logic [31:0] word;
    case_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%h", word) == 1) case_words.push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic read_expect_file(input string path);
    int     fd;
    string  line;
    string  key;
    longint value;
    int     found = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %d", key, value) != 2) continue;
      found++;
      case (key)
        "frames": expect_frames = int'(value);
        "passes": expect_passes = int'(value);
        "columns": expect_columns = int'(value);
        "dropped": expect_dropped = value;
        "packet_error": expect_packet_error = int'(value);
        "rejected": expect_rejected = int'(value);
        "link_words": expect_link_words = int'(value);
        default: fail($sformatf("unknown key %s in %s", key, path));
      endcase
    end
    $fclose(fd);
    if (found != 7) fail($sformatf("%s holds %0d of the 7 keys", path, found));
  endtask

  // Packets are walked as the chip takes them: a header, then as many words as its length says.
  task automatic analyse_link();
    int          index = 0;
    int          length;
    logic [3:0]  kind;
    logic [31:0] payload;
    bit          pass_seen = 0;
    fire_write_index.delete();
    fire_write_address.delete();
    fire_write_value.delete();
    first_pass_width = 0;
    first_pass_inks = 0;
    last_status_clear = -1;
    last_pass_start = -1;
    pass_start_index.delete();
    case_writes_nozzle = 0;
    case_writes_mask = 0;
    ink_mask_of_pass.delete();
    while (index < case_words.size()) begin
      kind = case_words[index][31:28];
      length = int'(case_words[index][19:0]);
      if (kind == 4'd1) begin
        for (int w = 1; w <= length && index + w < case_words.size(); w++) begin
          payload = case_words[index + w];
          if (payload[31:24] == 8'h02) last_status_clear = index;
          if (payload[31:24] <= 8'h01) begin
            fire_write_index.push_back(index + w);
            fire_write_address.push_back(int'(payload[31:24]));
            fire_write_value.push_back(int'(payload[7:0]));
          end
        end
      end
      if (kind == 4'd2 && length >= 3 && length % 2 == 1) case_writes_nozzle = 1;
      if (kind == 4'd3 && length >= 3 && length % 2 == 1) case_writes_mask = 1;
      if (kind == 4'd4 && length == 2 && index + 2 < case_words.size()) begin
        payload = case_words[index + 2];
        if (payload[10:0] != 0 && payload[10:0] <= 1024 && payload[21:16] != 0) begin
          if (!pass_seen) begin
            first_pass_width = int'(payload[10:0]);
            first_pass_inks = ink_count(payload[21:16]);
          end
          pass_seen = 1;
          last_pass_start = index;
          pass_start_index.push_back(index);
          ink_mask_of_pass[int'(case_words[index + 1][15:0])] = int'(payload[21:16]);
        end
      end
      index += 1 + length;
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    int    columns;
    case_name = name;
    folder = {cases_dir, "/", name};
    read_link_file({folder, "/link.txt"});
    read_expect_file({folder, "/expect.txt"});
    monitor.load_frames({folder, "/frames.txt"});
    analyse_link();

    if (case_words.size() != expect_link_words)
      fail($sformatf("case %s: link.txt holds %0d words, expect.txt says %0d", name, case_words.size(),
                     expect_link_words));
    if (monitor.expected_frames() != expect_frames)
      fail($sformatf("case %s: frames.txt holds %0d frames, expect.txt says %0d", name, monitor.expected_frames(),
                     expect_frames));
    if (monitor.expected_columns() != expect_columns)
      fail($sformatf("case %s: frames.txt holds %0d column frames, expect.txt says %0d", name,
                     monitor.expected_columns(), expect_columns));

    // Columns of each pass, in the order the head gets them
    pass_columns.delete();
    pass_first_column.delete();
    columns = 0;
    for (int f = 0; f < monitor.expected_frames(); f++) begin
      if (monitor.expected_kind[f] == "S") begin
        pass_columns.push_back(0);
        pass_first_column.push_back(columns);
      end else if (pass_columns.size() > 0) begin
        pass_columns[pass_columns.size() - 1]++;
        columns++;
      end else begin
        fail($sformatf("case %s: a column frame comes before any setup frame", name));
      end
    end
    if (pass_columns.size() != expect_passes)
      fail($sformatf("case %s: frames.txt holds %0d setup frames, expect.txt says %0d passes", name,
                     pass_columns.size(), expect_passes));

    // Disabled inks, checked on the lanes apart from the frame compare
    monitor.frame_inks.delete();
    for (int f = 0; f < monitor.expected_frames(); f++)
      monitor.frame_inks.push_back(ink_mask_of_pass.exists(monitor.expected_pass[f]) ?
                                   ink_mask_of_pass[monitor.expected_pass[f]] : 32'h3F);

    $display("case %s: %0d link words, %0d frames, %0d passes, %0d columns", name, case_words.size(),
             expect_frames, expect_passes, expect_columns);
  endtask

  // Time the case needs at worst, with the encoder following the frames.
  function automatic realtime case_budget();
    return 2.0 * (case_words.size() * 12.0 + expect_passes * 13000.0 + expect_columns * 5000.0) + 100000.0;
  endfunction

  function automatic int last_pass_number();
    for (int f = monitor.expected_frames() - 1; f >= 0; f--)
      if (monitor.expected_kind[f] == "S") return monitor.expected_pass[f];
    return 0;
  endfunction

  // ENCODER
  typedef enum logic [1:0] {
    ENCODER_REACTIVE,
    ENCODER_FULL_RATE,
    ENCODER_IDLE
  } encoder_mode_t;

  int encoder_epoch = 0;
  bit encoder_hold = 0;
  int fires_requested = 0;
  int underruns_provoked = 0;
  int provoke_setup = -1;

  // An edge follows each complete column frame after a short, varied delay.
  task automatic reactive_encoder(input int epoch);
    realtime delay;
    while (encoder_epoch == epoch) begin
      wait (encoder_epoch != epoch || (!encoder_hold && monitor.columns_complete > fires_requested));
      if (encoder_epoch != epoch) break;
      delay = period_ns * (2.0 + $urandom_range(0, 4000) / 100.0);
      #(delay);
      if (encoder_epoch != epoch || encoder_hold) continue;
      fires_requested++;
      encoder.pulse(1);
    end
  endtask

  // One edge in the middle of a setup frame, which finds no complete column and must fire nothing.
  task automatic provoke_underrun(input int epoch, input int setup_index);
    wait (encoder_epoch != epoch || (monitor.in_setup_frame && monitor.setups_started == setup_index + 1));
    if (encoder_epoch != epoch) return;
    #(4000.0);
    if (encoder_epoch != epoch || !monitor.in_setup_frame) begin
      fail("the underrun edge missed its setup frame");
      return;
    end
    underruns_provoked++;
    encoder.pulse(0);
  endtask

  // Edges exactly FULL_RATE_CYCLES core cycles apart from the first complete column of each pass.
  task automatic full_rate_encoder(input int epoch);
    realtime next_edge;
    int      first_column;
    for (int p = 0; p < pass_columns.size() && encoder_epoch == epoch; p++) begin
      first_column = pass_first_column[p];
      wait (encoder_epoch != epoch || monitor.columns_complete > first_column);
      if (encoder_epoch != epoch) break;
      @(posedge core_clk_source);
      #(0.37 * period_ns);
      for (int c = 0; c < pass_columns[p] && encoder_epoch == epoch; c++) begin
        next_edge = $realtime + FULL_RATE_CYCLES * 2.0 * half_period;
        fires_requested++;
        encoder.pulse(1);
        if (c == pass_columns[p] - 1) break;
        #(next_edge - $realtime);
      end
    end
  endtask

  // Edges while nothing is printed must be ignored.
  task automatic idle_encoder(input int epoch);
    while (encoder_epoch == epoch) begin
      #(1500.0 + $urandom_range(0, 1000));
      if (encoder_epoch != epoch) break;
      encoder.pulse(0);
    end
  endtask

  task automatic start_encoder(input encoder_mode_t mode);
    int epoch;
    encoder_epoch++;
    epoch = encoder_epoch;
    fires_requested = 0;
    fork
      begin
        case (mode)
          ENCODER_REACTIVE: reactive_encoder(epoch);
          ENCODER_FULL_RATE: full_rate_encoder(epoch);
          default: idle_encoder(epoch);
        endcase
      end
    join_none
    if (provoke_setup >= 0) begin
      fork
        provoke_underrun(epoch, provoke_setup);
      join_none
    end
  endtask

  task automatic stop_encoder();
    encoder_epoch++;
    #(12.0 * period_ns);
  endtask

  // POWER WINDOWS
  localparam int      WINDOW_TILES = 2;
  localparam realtime IDLE_WINDOW = 14000.0;
  localparam realtime IDLE_MARGIN = 3000.0;

  realtime window_start_ns = -1.0;
  realtime window_end_ns = -1.0;

  task automatic open_window(input string run);
    window_start_ns = $realtime;
    $display("FIGURE %s_window_start_ns %0.1f", run, window_start_ns);
  endtask

  task automatic close_window(input string run);
    window_end_ns = $realtime;
    $display("FIGURE %s_window_end_ns %0.1f", run, window_end_ns);
  endtask

  function automatic int pass_inks(input int pass_index);
    int number;
    number = monitor.expected_pass[setup_frame_index(pass_index)];
    return ink_mask_of_pass.exists(number) ? ink_count(6'(ink_mask_of_pass[number])) : 0;
  endfunction

  // A pass needs a tile before the window and one after it, so that the lanes halftone its own
  // tiles for the whole window.
  function automatic bit window_fits(input int pass_index);
    return pass_columns[pass_index] >= 16 * (WINDOW_TILES + 2);
  endfunction

  // From the fire that ends the pass's first tile, whole tiles on
  task automatic mark_pass_window(input string run, input int pass_index);
    int last_before;
    last_before = pass_first_column[pass_index] + 15;
    wait (monitor.columns_fired > last_before);
    open_window(run);
    wait (monitor.columns_fired > last_before + 16 * WINDOW_TILES);
    close_window(run);
  endtask

  // Paced window length
  task automatic check_pass_window(input string run);
    realtime expected;
    expected = WINDOW_TILES * 16 * FULL_RATE_CYCLES * 2.0 * half_period;
    if (window_end_ns < 0.0)
      fail($sformatf("%s: the power window never closed", run));
    else if (window_end_ns - window_start_ns < expected - 2.0 * period_ns ||
             window_end_ns - window_start_ns > expected + 2.0 * period_ns)
      fail($sformatf("%s: power window of %0.1f ns, expected %0d tiles of paced columns, %0.1f ns", run,
                     window_end_ns - window_start_ns, WINDOW_TILES, expected));
  endtask

  // FIRE REGISTERS
  // A register write takes effect when the chip decodes it, which the pins do not show; it is
  // taken as certain 20 us after the word was sent, and strobes in between are not timed.
  localparam realtime REGISTER_SETTLE = 20000.0;

  always @(negedge rst_n) begin
    monitor.fire_width = 4;
    monitor.fire_spacing = 8;
  end

  task automatic follow_fire_registers(input int epoch);
    int      sent = 0;
    int      applied = 0;
    realtime apply_time [$];
    while (applied < fire_write_index.size() && encoder_epoch == epoch) begin
      while (sent < fire_write_index.size() && sender.words_sent > fire_write_index[sent]) begin
        apply_time.push_back($realtime + REGISTER_SETTLE);
        sent++;
      end
      while (applied < sent && $realtime >= apply_time[applied]) begin
        if (fire_write_address[applied] == 0)
          monitor.fire_width = fire_write_value[applied];
        else
          monitor.fire_spacing = fire_write_value[applied];
        applied++;
      end
      monitor.fire_registers_unsure = sent > applied;
      #(200.0);
    end
    if (encoder_epoch == epoch) monitor.fire_registers_unsure = 0;
  endtask

  // LINK
  task automatic send_case_words(input int first, input int last);
    for (int i = first; i < last && i < case_words.size(); i++) sender.push(case_words[i]);
  endtask

  // The first credits after a reset: exactly FIFO_DEPTH of them in consecutive cycles, then
  // nothing while nothing is sent.
  task automatic check_initial_credits();
    realtime deadline;
    deadline = $realtime + 3000.0;
    while (!sender.first_burst_done && $realtime < deadline) #(100.0);
    #(300.0);
    if (!sender.first_burst_done)
      fail("no complete burst of link credits within 3 us of reset");
    else if (sender.first_burst != FIFO_DEPTH)
      fail($sformatf("first credit burst of %0d cycles, expected %0d", sender.first_burst, FIFO_DEPTH));
    if (sender.credits_received != FIFO_DEPTH)
      fail($sformatf("%0d credits after reset with nothing sent, expected %0d", sender.credits_received, FIFO_DEPTH));
  endtask

  // RESET
  // Low for 8 core periods and at least 8 link periods at once, at a random phase to both clocks.
  task automatic pulse_reset(input realtime low_time);
    #($urandom_range(0, 23000) / 1000.0);
    rst_n_source = 1'b0;
    #(low_time);
    rst_n_source = 1'b1;
  endtask

  // Everything in flight is dropped with the reset; the case then starts again from its first word.
  task automatic abandon_case();
    encoder_epoch++;
    sender.flush();
    monitor.restart();
  endtask

  task automatic reset_in_case(input realtime low_time, input bit queue_case);
    realtime release_time;
    #($urandom_range(0, 23000) / 1000.0);
    rst_n_source = 1'b0;
    release_time = $realtime + low_time;
    abandon_case();
    if (queue_case) start_case(ENCODER_REACTIVE);
    #(release_time - $realtime);
    rst_n_source = 1'b1;
  endtask

  // A bad input may shorten either reset below its minimum (+reset_low_ns, +trst_low_ns).
  realtime reset_low_ns = 0.0;
  realtime trst_low_ns = 0.0;

  function automatic realtime minimum_trst();
    return trst_low_ns > 0.0 ? trst_low_ns : TRST_MINIMUM;
  endfunction

  function automatic realtime minimum_reset();
    realtime core_time;
    if (reset_low_ns > 0.0) return reset_low_ns;
    core_time = 16.0 * half_period;
    return core_time > 80.0 ? core_time : 80.0;
  endfunction

  // A simulated flop takes its asynchronous reset on a falling edge only. rst_n falls before the
  // first clock edge, which resets what starts at 1; a reset synchroniser that starts at 0 gives no
  // falling edge, so a second reset follows once both synchronisers have filled. Checks start with
  // the second.
  task automatic power_up();
    pins_functional = 0;
    #(1.0);
    rst_n_source = 1'b0;
    #(200.0);
    rst_n_source = 1'b1;
    #(8.0 * period_ns);
    rst_n_source = 1'b0;
    #(1.0);
    pins_functional = 1;
    jtag.reset_by_trst(TRST_LOW_TIME);
    #(200.0);
    rst_n_source = 1'b1;
    jtag.reset_by_tms();
  endtask

  // STATUS READS
  task automatic read_register(input logic [3:0] code, input int length, output logic [63:0] value);
    logic [127:0] data_out;
    jtag.ir_scan(code);
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(length, '0, data_out);
    value = data_out[63:0];
    if (value[0])
      fail($sformatf("%s still stale %0d tck cycles after the request", code == STATUS ? "STATUS" : "MBIST_STATUS",
                     ANSWER_TCK_CYCLES));
  endtask

  task automatic read_status(output logic [63:0] value);
    read_register(STATUS, 64, value);
  endtask

  task automatic read_mbist_status(output logic [15:0] value);
    logic [63:0] wide;
    read_register(MBIST_STATUS, 16, wide);
    value = wide[15:0];
  endtask

  task automatic expect_field(input string what, input longint unsigned got, input longint unsigned expected);
    if (got != expected) fail($sformatf("STATUS %s is %0d, expected %0d", what, got, expected));
  endtask

  task automatic check_case_status(input int underruns);
    logic [63:0] value;
    read_status(value);
    $display("case %s: STATUS %016h", case_name, value);
    expect_field("underrun bit", 64'(value[1]), 64'(underruns > 0));
    expect_field("underrun count", 64'(value[31:16]), 64'(underruns));
    expect_field("packet error bit", 64'(value[2]), 64'(expect_packet_error));
    expect_field("rejected bit", 64'(value[3]), 64'(expect_rejected));
    expect_field("nozzle table lost bit", 64'(value[4]), 64'(expect_lost[0]));
    expect_field("mask lost bit", 64'(value[5]), 64'(expect_lost[1]));
    expect_field("pass in progress bit", 64'(value[6]), 64'(0));
    expect_field("serializer pass open bit", 64'(value[7]), 64'(0));
    if (expect_passes > 0) expect_field("pass byte", 64'(value[15:8]), 64'(last_pass_number() % 256));
    expect_field("dropped count", 64'(value[63:32]), 64'(expect_dropped));
  endtask

  // CASE RUN
  task automatic wait_case_done(input realtime budget);
    bit      done;
    realtime deadline;
    deadline = $realtime + budget;
    done = 0;
    while ($realtime < deadline) begin
      if (monitor.frames_complete >= expect_frames && monitor.columns_fired >= expect_columns &&
          sender.pending() == 0) begin
        done = 1;
        break;
      end
      #(500.0);
    end
    if (!done)
      fail($sformatf("case %s not finished after %0.0f us: %0d of %0d frames, %0d of %0d columns fired, %0d of %0d link words sent",
                     case_name, budget / 1000.0, monitor.frames_complete, expect_frames, monitor.columns_fired,
                     expect_columns, sender.words_sent, case_words.size()));
  endtask

  // Once every frame has come, nothing more may: the lanes are watched a while longer.
  task automatic finish_case(input int underruns);
    #(20000.0);
    stop_encoder();
    if (monitor.next_frame != expect_frames)
      fail($sformatf("case %s: %0d of %0d frames arrived", case_name, monitor.next_frame, expect_frames));
    if (monitor.columns_fired != expect_columns)
      fail($sformatf("case %s: %0d of %0d columns fired", case_name, monitor.columns_fired, expect_columns));
    check_case_status(underruns);
  endtask

  // Only the first words of the case go out when words is given; the caller sends the rest.
  task automatic start_case(input encoder_mode_t mode, input int words = -1);
    monitor.restart();
    sender.words_sent = 0;
    underruns_provoked = 0;
    send_case_words(0, words < 0 ? case_words.size() : words);
    start_encoder(mode);
    monitor.fire_registers_unsure = 0;
    fork
      follow_fire_registers(encoder_epoch);
    join_none
  endtask

  task automatic run_case(input string name, input encoder_mode_t mode);
    load_case(name);
    start_case(mode);
    wait_case_done(case_budget());
    finish_case(underruns_provoked);
  endtask

  // TESTS
  task automatic test_full_load();
    int      first;
    int      last;
    realtime elapsed;
    real     pixels;
    sender.scramble_idle = 0;
    load_case("full_load");
    if (pass_columns.size() == 0 || !window_fits(0)) begin
      fail($sformatf("case %s has no first pass of %0d tiles or more for the power window", case_name,
                     WINDOW_TILES + 2));
      return;
    end
    start_case(ENCODER_FULL_RATE);
    fork
      mark_pass_window("full_load", 0);
    join_none
    wait_case_done(case_budget());
    finish_case(0);
    check_pass_window("full_load");

    // Steady-state throughput, from tile 1 to tile W-1 of the first pass
    if (first_pass_width < 3 || monitor.fire_times.size() < 16 * first_pass_width) begin
      fail($sformatf("no throughput figure: first pass of %0d tiles, %0d columns fired", first_pass_width,
                     monitor.fire_times.size()));
      return;
    end
    first = 16;
    last = 16 * (first_pass_width - 1);
    elapsed = monitor.fire_times[last] - monitor.fire_times[first];
    pixels = real'(first_pass_width - 2) * first_pass_inks * 4096.0;
    $display("FIGURE mpixel_per_s %0.3f", pixels / elapsed * 1000.0);
  endtask

  task automatic test_idle();
    logic [63:0] value;
    logic [15:0] bist;
    monitor.expected_kind.delete();
    start_encoder(ENCODER_IDLE);
    #(IDLE_MARGIN);
    open_window("idle");
    #(IDLE_WINDOW);
    close_window("idle");
    #(IDLE_MARGIN);
    stop_encoder();
    if (sender.credits_received != FIFO_DEPTH)
      fail($sformatf("%0d credits while idle, expected %0d", sender.credits_received, FIFO_DEPTH));
    read_status(value);
    if (value != '0) fail($sformatf("STATUS %016h while idle, expected 0", value));
    read_mbist_status(bist);
    if (bist != '0) fail($sformatf("MBIST_STATUS %04h while idle, expected 0", bist));
  endtask

  task automatic test_case_plain(input string name);
    run_case(name, ENCODER_REACTIVE);
  endtask

  // A carriage moves at one speed whatever the inks, so two-ink printing is paced as full load.
  // The power window goes in the last two-ink pass, which no six-ink pass follows.
  task automatic test_two_ink();
    int window_pass;
    load_case("two_ink");
    window_pass = -1;
    for (int p = 0; p < pass_columns.size(); p++)
      if (pass_inks(p) == 2 && window_fits(p)) window_pass = p;
    if (window_pass < 0) begin
      fail($sformatf("case %s has no two-ink pass of %0d tiles or more for the power window", case_name,
                     WINDOW_TILES + 2));
      return;
    end
    start_case(ENCODER_FULL_RATE);
    fork
      mark_pass_window("two_ink", window_pass);
    join_none
    wait_case_done(case_budget());
    finish_case(0);
    check_pass_window("two_ink");
  endtask

  // LINK STALLS IN A TILE'S FIRST JOB
  // The sender stops halfway through rows 32 to 35 of the first job of each tile after a pass's
  // first, and the encoder is held, so the tile before keeps its ring half. The lanes run dry with
  // a part group buffered. When the words come again the seam store must read that group's seam
  // rows, since a group inside a job starts without a free ring half.
  localparam int STALL_JOB_WORD = 4 * 34;

  realtime stall_ns = 3000.0;
  bit      stall_encoder_free = 0;    // bad input only: the encoder runs through each stall

  int stall_index [$];                // link word the sender stops before
  int stall_pass [$];
  int stall_tile [$];

  task automatic find_stall_points();
    int          index = 0;
    int          length;
    int          pass = -1;
    int          inks = 0;
    int          pass_word = 0;
    int          words_left = 0;
    int          job;
    logic [3:0]  kind;
    logic [31:0] payload;
    stall_index.delete();
    stall_pass.delete();
    stall_tile.delete();
    while (index < case_words.size()) begin
      kind = case_words[index][31:28];
      length = int'(case_words[index][19:0]);

      // Pass starts that the chip accepts
      if (kind == 4'd4 && length == 2 && index + 2 < case_words.size() && words_left == 0) begin
        payload = case_words[index + 2];
        if (payload[10:0] != 0 && payload[10:0] <= 1024 && payload[21:16] != 0) begin
          pass++;
          inks = ink_count(payload[21:16]);
          pass_word = 0;
          words_left = 1024 * int'(payload[10:0]) * inks;
        end
      end

      // Pixel words of the pass in progress
      if (kind == 4'd5 && length > 0 && length % 1024 == 0 && words_left > 0) begin
        for (int w = 0; w < length && w < words_left; w++) begin
          job = (pass_word + w) / 1024;
          if ((pass_word + w) % 1024 == STALL_JOB_WORD && job >= inks && job % inks == 0) begin
            stall_index.push_back(index + 1 + w);
            stall_pass.push_back(pass);
            stall_tile.push_back(job / inks);
          end
        end
        pass_word += length;
        words_left = length < words_left ? words_left - length : 0;
      end
      index += 1 + length;
    end
  endtask

  // Every word sent must have left the FIFO, so the pixel buffers hold the part group. The tile
  // before gives up its ring half only once the serializer has read its last column, which takes
  // at least 14 of its columns fired.
  task automatic stall_link(input int stall);
    realtime deadline;
    int      tile_start;
    deadline = $realtime + case_budget();
    while (sender.pending() > 0 && $realtime < deadline) #(100.0);
    if (sender.pending() > 0) begin
      fail($sformatf("case %s: the words before stall %0d were never sent", case_name, stall));
      return;
    end
    encoder_hold = !stall_encoder_free;
    #(stall_ns);
    tile_start = pass_first_column[stall_pass[stall]] + 16 * (stall_tile[stall] - 1);
    if (sender.credits != FIFO_DEPTH)
      fail($sformatf("stall %0d of case %s ended with %0d of %0d link credits back", stall, case_name,
                     sender.credits, FIFO_DEPTH));
    if (monitor.columns_fired >= tile_start + 14)
      fail($sformatf("stall %0d of case %s found %0d columns of the tile before fired, so its ring half may be free",
                     stall, case_name, monitor.columns_fired - tile_start));
    encoder_hold = 0;
  endtask

  task automatic test_case_with_stalls(input string name);
    load_case(name);
    find_stall_points();
    if (stall_index.size() == 0) begin
      fail($sformatf("case %s has no tile after a pass's first to stall in", name));
      return;
    end
    $display("case %s: link stalls at %0d tiles' first jobs", name, stall_index.size());
    start_case(ENCODER_REACTIVE, stall_index[0]);
    for (int stall = 0; stall < stall_index.size(); stall++) begin
      stall_link(stall);
      if (stall + 1 < stall_index.size())
        send_case_words(stall_index[stall], stall_index[stall + 1]);
      else
        send_case_words(stall_index[stall], case_words.size());
    end
    wait_case_done(case_budget());
    finish_case(0);
  endtask

  // A second case in the same run starts from cleared sticky bits and counts.
  task automatic test_next_case(input string name);
    sender.push(32'h1000_0001);
    sender.push(32'h0200_0000);
    #(REGISTER_SETTLE);
    run_case(name, ENCODER_REACTIVE);
  endtask

  // The underrun edge goes into the setup frame of a pass that starts after the last status clear.
  task automatic test_case_with_underrun(input string name);
    load_case(name);
    if (last_pass_start < last_status_clear || pass_columns.size() == 0) begin
      fail($sformatf("case %s has no pass after its last status clear for the underrun edge", name));
      return;
    end
    provoke_setup = pass_columns.size() - 1;
    start_case(ENCODER_REACTIVE);
    wait_case_done(case_budget());
    provoke_setup = -1;
    if (underruns_provoked != 1) fail($sformatf("%0d underrun edges sent, expected 1", underruns_provoked));
    finish_case(1);
  endtask

  // RESET TESTS
  string reset_case = "one_tile_n1";

  task automatic wait_fires(input int count, input realtime budget);
    realtime deadline;
    deadline = $realtime + budget;
    while (monitor.columns_fired < count && $realtime < deadline) #(200.0);
    if (monitor.columns_fired < count)
      fail($sformatf("case %s: %0d of the %0d columns fired before the step", case_name, monitor.columns_fired, count));
  endtask

  task automatic check_bypass(input string when);
    logic [127:0] data_out;
    logic [127:0] pattern;
    pattern = 128'h1A5;
    jtag.dr_scan(10, pattern, data_out);
    if (data_out[9:0] !== {pattern[8:0], 1'b0})
      fail($sformatf("BYPASS %s: shifted out %03h for %03h, expected a one-bit delay", when, data_out[9:0],
                     pattern[9:0]));
  endtask

  task automatic check_idcode(input string when);
    logic [127:0] data_out;
    logic [127:0] pattern;
    pattern = {64'h0, 32'h0, 32'hC3A5_0F96};
    jtag.dr_scan(64, pattern, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s is %08h, expected %08h", when, data_out[31:0], IDCODE_VALUE));
    if (data_out[63:32] !== pattern[31:0])
      fail($sformatf("IDCODE register %s is not 32 bits long", when));
  endtask

  task automatic finish_after_reset(input bit check_credits);
    if (check_credits) begin
      sender.hold = 1;
      check_initial_credits();
      sender.hold = 0;
      start_case(ENCODER_REACTIVE);
    end
    wait_case_done(case_budget());
    finish_case(0);
  endtask

  // RESET ACROSS THE CROSSINGS
  // rst_n at its minimum length is moved one core period at a time across a STATUS request and a
  // link packet that start together, from a reset that ends as the request reaches the core to one
  // that comes after the answer has crossed back to tck. The request toggle rises in
  // reset_crossings and falls in reset_crossings_falling, since the core's answer register resets
  // to only one of the two levels. reset_crossings_both runs the two sweeps one after the other,
  // because sign-off takes twelve runs at most. trst_n at power-up leaves the toggle low, and each
  // request turns it over. The snapshot before the request shows the packet error bit alone, the
  // state at the request adds the pass in progress bit, and the state after the reset is all zeros.
  localparam int         SWEEP_FIRST = -12;
  localparam int         SWEEP_LAST = 22;
  localparam logic [7:0] STATUS_BEFORE = 8'h04;
  localparam logic [7:0] STATUS_AT_REQUEST = 8'h44;
  localparam realtime    TCK_PERIOD = 100.0;

  int    sweep_pass = 0;
  string sweep_record = "";
  bit    sweep_without_reset = 0;   // bad input only: the sweep's resets left out

  // Packet error, a scan whose update asks for its snapshot, then a pass start without pixels.
  // The scan's capture is returned.
  task automatic sweep_set_up(output logic [7:0] captured);
    logic [127:0] data_out;
    sender.push(32'h7000_0001);
    sender.push(32'h0000_0000);
    jtag.dr_scan(8, '0, data_out);
    captured = data_out[7:0];
    sweep_pass++;
    sender.push(32'h4000_0002);
    sender.push(32'(sweep_pass));
    sender.push(32'h8001_0001);
    jtag.idle(8);
  endtask

  task automatic sweep_step(input int offset);
    logic [127:0] data_out;
    logic [7:0]   value;
    realtime      request_time;
    string        expected;

    // The request toggles on the tck falling edge that leaves Update-DR, 12 tck cycles into the scan.
    request_time = $realtime + 12 * TCK_PERIOD;
    fork
      begin
        jtag.dr_scan(8, '0, data_out);
        jtag.idle(3);
      end
      begin
        #(request_time - $realtime);
        sender.push(32'h1000_0001);
        sender.push(32'h0100_0008);
      end
      begin
        #(request_time + offset * 2.0 * half_period - $realtime);
        rst_n_source = sweep_without_reset;
        sender.flush();
        sender.hold = 1;
        fork
          begin
            encoder.pulse(0);
            encoder.pulse(0);
          end
        join_none
        #(minimum_reset());
        rst_n_source = 1'b1;
      end
    join
    if (jtag.last_update_time < request_time - 0.01 || jtag.last_update_time > request_time + 0.01)
      fail($sformatf("reset sweep: request at %0.1f ns, planned for %0.1f ns", jtag.last_update_time, request_time));
    if (data_out[7:0] != STATUS_BEFORE)
      fail($sformatf("reset sweep: STATUS %02h before the request, expected %02h", data_out[7:0], STATUS_BEFORE));

    fork
      begin
        check_initial_credits();
        sender.hold = 0;
      end
      jtag.idle(ANSWER_TCK_CYCLES);
    join
    sweep_set_up(value);

    sweep_record = {sweep_record, $sformatf(" %02h", value)};
    expected = offset < 0 ? "00, taken after the reset" : "44 from before the reset or 00 from after it";
    if (value[0])
      fail($sformatf("STATUS still stale %0d tck cycles after rst_n at %0d core periods from the request",
                     ANSWER_TCK_CYCLES, offset));
    else if (value != 8'h00 && (offset < 0 || value != STATUS_AT_REQUEST))
      fail($sformatf("STATUS %02h after rst_n at %0d core periods from the request, expected %s", value, offset,
                     expected));
  endtask

  // Both resets at once at their minimum lengths, with a STATUS request and link words in flight.
  // The TAP is used on the first tck rising edge after trst_n rises.
  task automatic both_resets_at_minimum();
    logic [127:0] data_out;
    fork
      jtag.dr_update_unshifted();
      begin
        #(8 * TCK_PERIOD + 20.0);
        sender.push(32'h1000_0001);
        sender.push(32'h0100_0008);
        rst_n_source = 1'b0;
        sender.flush();
        fork
          jtag.pulse_trst(minimum_trst());
          begin
            #(minimum_reset());
            rst_n_source = 1'b1;
          end
        join
      end
    join
    fork
      begin
        sender.hold = 1;
        check_initial_credits();
        sender.hold = 0;
      end
      begin
        jtag.idle(1);
        check_idcode("in the first tck cycle after trst_n and rst_n together");
      end
    join
    jtag.ir_scan(STATUS);
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(64, '0, data_out);
    if (data_out[0]) fail("STATUS stale after trst_n and rst_n together");
    else if (data_out[63:0] != '0)
      fail($sformatf("STATUS %016h after trst_n and rst_n together, expected 0", data_out[63:0]));
  endtask

  // Each step asks twice, so the request of each step's own scan always moves the toggle the same way.
  task automatic test_reset_crossings(input bit falling);
    logic [7:0] value;
    string      direction;
    sweep_record = "";
    sender.words_in_reset = 1;
    jtag.ir_scan(STATUS);
    jtag.idle(ANSWER_TCK_CYCLES);
    if (falling) begin
      jtag.dr_update_unshifted();
      jtag.idle(ANSWER_TCK_CYCLES);
    end
    sweep_set_up(value);
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) sweep_step(offset);
    direction = "rising";
    if (falling) direction = "falling";
    $display("reset sweep, request toggle %s, STATUS after rst_n at %0d to %0d core periods from the request:%s",
             direction, SWEEP_FIRST, SWEEP_LAST, sweep_record);
    if (!falling) both_resets_at_minimum();
  endtask

  task automatic test_resets();
    int           columns;
    bit           aborted;
    realtime      deadline;
    logic [127:0] data_out;
    logic [127:0] pattern;
    logic [63:0]  value;
    logic [15:0]  bist;

    load_case(reset_case);
    columns = expect_columns;
    if (columns < 4) begin
      fail($sformatf("case %s has %0d columns, too few to reset in mid-pass", reset_case, columns));
      return;
    end

    // State after power-up, whatever the registers and memories held before it
    check_idcode("after power-up");
    read_status(value);
    if (value != '0) fail($sformatf("STATUS %016h after power-up, expected 0", value));
    read_mbist_status(bist);
    if (bist != '0) fail($sformatf("MBIST_STATUS %04h after power-up, expected 0", bist));

    // Words offered on every link edge in reset must all be ignored.
    sender.words_in_reset = 1;

    // rst_n alone in mid-pass at the minimum length, the TAP left as it is
    for (int repetition = 0; repetition < 3; repetition++) begin
      jtag.ir_scan(BYPASS);
      start_case(ENCODER_REACTIVE);
      wait_fires($urandom_range(1, columns - 2), case_budget());
      if (repetition == 0) begin
        // A bypass scan that rst_n crosses keeps its one-bit delay.
        pattern = {64'h0, 64'h9E37_79B9_7F4A_7C15};
        fork
          begin
            jtag.dr_scan(40, pattern, data_out);
            if (data_out[39:0] !== {pattern[38:0], 1'b0})
              fail($sformatf("BYPASS scan across rst_n shifted out %010h for %010h", data_out[39:0], pattern[39:0]));
          end
          begin
            #(1500.0);
            reset_in_case(minimum_reset(), 0);
          end
        join
      end else begin
        // The last repetition has its first word waiting for the first credit.
        reset_in_case(minimum_reset(), repetition == 2);
      end
      // An encoder edge as the core leaves reset finds no open pass and counts no underrun.
      if (repetition == 1) encoder.pulse(0);
      check_bypass("after rst_n alone");
      if (repetition == 2) begin
        if (sender.first_burst < FIFO_DEPTH)
          fail($sformatf("first credit burst of %0d cycles with a word sent at once, expected at least %0d",
                         sender.first_burst, FIFO_DEPTH));
      end
      finish_after_reset(repetition != 2);
    end

    // rst_n with the FIFO full and the encoder held
    encoder_hold = 1;
    start_case(ENCODER_REACTIVE);
    deadline = $realtime + case_budget();
    while (!(sender.credits == 0 && sender.pending() > 0 && sender.cycles_without_credit > 300) &&
           sender.pending() > 0 && $realtime < deadline)
      #(500.0);
    if (sender.pending() == 0)
      fail($sformatf("case %s went through with the encoder held, so the FIFO never filled", reset_case));
    else if (sender.cycles_without_credit <= 300)
      fail("the link never stalled with the encoder held");
    reset_in_case(minimum_reset(), 0);
    encoder_hold = 0;
    finish_after_reset(1);

    // rst_n with link_clk stopped: no credit until the clock runs again
    start_case(ENCODER_REACTIVE);
    wait_fires($urandom_range(1, columns - 2), case_budget());
    link_clock_run = 0;
    #(30.0);
    reset_in_case(16.0 * half_period, 0);
    #(2000.0);
    if (link_credit !== 1'b0) fail("link_credit high with link_clk stopped since reset");
    if (sender.credits_received != 0) fail("credits came with link_clk stopped since reset");
    link_clock_run = 1;
    finish_after_reset(1);

    // trst_n alone in the middle of a scan: IDCODE selected, the core goes on printing
    start_case(ENCODER_REACTIVE);
    wait_fires($urandom_range(1, columns - 2), case_budget());
    jtag.ir_scan(STATUS);
    fork
      jtag.dr_scan_abortable(64, '1, data_out, aborted);
      begin
        repeat (24) @(negedge tck);
        jtag.abort_scan = 1;
        jtag.pulse_trst(minimum_trst());
      end
    join
    if (!aborted) fail("the scan ended before trst_n came");
    jtag.abort_scan = 0;
    jtag.idle(1);
    check_idcode("in the first tck cycle after trst_n in a scan");

    // tck cycles with trst_n low must move nothing. Out of reset they would reach Shift-IR.
    fork
      jtag.pulse_trst(450.0);
      begin
        #(20.0);
        jtag.move(1'b1);
        jtag.move(1'b1);
        jtag.move(1'b0);
        jtag.move(1'b0);
      end
    join
    jtag.idle(1);
    check_idcode("after tck cycles with trst_n low");
    finish_after_reset(0);

    // Both together, with a STATUS request made while the core is held in reset
    start_case(ENCODER_REACTIVE);
    wait_fires($urandom_range(1, columns - 2), case_budget());
    #($urandom_range(0, 23000) / 1000.0);
    rst_n_source = 1'b0;
    abandon_case();
    jtag.pulse_trst(minimum_trst());
    jtag.resume_after_trst();
    check_idcode("after trst_n with rst_n");
    jtag.ir_scan(STATUS);
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(64, '0, data_out);
    if (!data_out[0]) fail("STATUS answered while the core is in reset");
    rst_n_source = 1'b1;
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(64, '0, data_out);
    if (data_out[0]) fail("STATUS request cut off by the reset not answered after it");
    else if (data_out[63:0] != '0) fail($sformatf("STATUS %016h after reset, expected 0", data_out[63:0]));
    finish_after_reset(1);

    // Strobe timing writes under way, then rst_n as an encoder edge reaches the fire logic
    strobe_timing_writes();
  endtask

  // STROBE TIMING WRITES
  // FIRE_WIDTH and FIRE_SPACING are written while a column's strobes are under way, at head cycles
  // spread over the strobe span. The bench fires each column itself, with the link idle, so that the
  // write leaves at once. The monitor counts these strobes without timing them, and the record below
  // times them.
  localparam int      TIMING_PAIRS = 5;
  localparam int      WRITES_PER_PAIR = 3;
  localparam realtime REGISTER_DECODE = 1000.0;

  localparam int OLD_WIDTHS [TIMING_PAIRS] = '{3, 4, 4, 2, 6};
  localparam int OLD_SPACINGS [TIMING_PAIRS] = '{63, 8, 8, 10, 12};
  localparam int NEW_WIDTHS [TIMING_PAIRS] = '{255, 4, 4, 2, 0};
  localparam int NEW_SPACINGS [TIMING_PAIRS] = '{0, 0, 40, 60, 12};

  // Strobe record, in head cycles sampled as the head samples them
  bit         strobe_watch = 0;
  int         strobe_cycle = 0;
  int         strobe_rises [4];
  int         strobe_rise_cycle [4];
  int         strobe_fall_cycle [4];
  logic [3:0] strobe_previous = '0;

  always @(negedge head_clk) begin
    if (strobe_watch) begin
      for (int k = 0; k < 4; k++) begin
        if (head_fire[k] && !strobe_previous[k]) begin
          strobe_rises[k]++;
          if (strobe_rises[k] == 1) strobe_rise_cycle[k] = strobe_cycle;
        end
        if (!head_fire[k] && strobe_previous[k] && strobe_rises[k] == 1 && strobe_fall_cycle[k] < 0)
          strobe_fall_cycle[k] = strobe_cycle;
      end
      strobe_previous = head_fire;
      strobe_cycle++;
    end
  end

  task automatic clear_strobe_record();
    strobe_cycle = 0;
    strobe_previous = head_fire;
    for (int k = 0; k < 4; k++) begin
      strobe_rises[k] = 0;
      strobe_rise_cycle[k] = -1;
      strobe_fall_cycle[k] = -1;
    end
  endtask

  task automatic send_fire_registers(input int width, input int spacing);
    sender.push(32'h1000_0002);
    sender.push({8'h00, 16'h0, 8'(width)});
    sender.push({8'h01, 16'h0, 8'(spacing)});
  endtask

  function automatic int strobe_span(input int width, input int spacing);
    return 3 * spacing + ((width == 0) ? 1 : width);
  endfunction

  task automatic wait_frame_ready(input string what, input realtime budget);
    realtime deadline;
    deadline = $realtime + budget;
    while (monitor.columns_complete <= monitor.columns_fired && $realtime < deadline) #(100.0);
    if (monitor.columns_complete <= monitor.columns_fired)
      fail($sformatf("case %s: no column frame complete %s", case_name, what));
  endtask

  // Nothing may rise between one column's strobes and the next fire.
  task automatic check_strobes_quiet(input string when);
    for (int k = 0; k < 4; k++)
      if (strobe_rises[k] != 0) fail($sformatf("head_fire[%0d] rose %0d times %s", k, strobe_rises[k], when));
  endtask

  // The old timing is decoded before the fire and the new one is sent write_cycle head cycles after
  // head_fire[0] rises. Every strobe must rise once with the old timing.
  task automatic strobe_timing_step(input int pair, input int write_cycle, input realtime budget);
    int    width;
    int    spacing;
    int    window;
    int    fire_cycle;
    int    rise;
    int    high;
    string what;

    width = OLD_WIDTHS[pair] == 0 ? 1 : OLD_WIDTHS[pair];
    spacing = OLD_SPACINGS[pair];
    window = strobe_span(OLD_WIDTHS[pair], spacing);
    if (strobe_span(NEW_WIDTHS[pair], NEW_SPACINGS[pair]) > window)
      window = strobe_span(NEW_WIDTHS[pair], NEW_SPACINGS[pair]);
    send_fire_registers(OLD_WIDTHS[pair], spacing);
    while (sender.pending() > 0) #(50.0);
    #(REGISTER_DECODE);
    wait_frame_ready("for a strobe timing write", budget);
    check_strobes_quiet("after the strobes of a column, before the next encoder edge");

    // Fire, then the write
    clear_strobe_record();
    fork
      encoder.pulse(1);
    join_none
    for (int c = 0; c < 20 && strobe_rises[0] == 0; c++) @(negedge head_clk);
    if (strobe_rises[0] == 0) begin
      fail("no fire for a strobe timing write");
      return;
    end
    fire_cycle = strobe_rise_cycle[0];
    wait (strobe_cycle > fire_cycle + write_cycle);
    send_fire_registers(NEW_WIDTHS[pair], NEW_SPACINGS[pair]);
    wait (strobe_cycle > fire_cycle + window + 8);

    // Strobes against the timing at the fire
    what = $sformatf("FIRE_WIDTH/FIRE_SPACING %0d/%0d written as %0d/%0d %0d head cycles after head_fire[0] rose",
                     OLD_WIDTHS[pair], spacing, NEW_WIDTHS[pair], NEW_SPACINGS[pair], write_cycle);
    for (int k = 0; k < 4; k++) begin
      rise = strobe_rise_cycle[k] - fire_cycle;
      high = strobe_fall_cycle[k] - strobe_rise_cycle[k];
      if (strobe_rises[k] != 1)
        fail($sformatf("%s: head_fire[%0d] rose %0d times, expected once", what, k, strobe_rises[k]));
      else if (strobe_fall_cycle[k] < 0)
        fail($sformatf("%s: head_fire[%0d] rose at head cycle %0d and stayed high, expected %0d cycles from %0d",
                       what, k, rise, width, k * spacing));
      else if (rise != k * spacing || high != width)
        fail($sformatf("%s: head_fire[%0d] high %0d cycles from head cycle %0d, expected %0d cycles from %0d", what,
                       k, high, rise, width, k * spacing));
    end
    clear_strobe_record();
  endtask

  // The first pass of the case is sent alone, so that the link is idle while its columns fire. Its
  // last column is left for the reset below.
  task automatic strobe_timing_writes();
    int steps;
    load_case(reset_case);
    steps = TIMING_PAIRS * WRITES_PER_PAIR;
    if (pass_start_index.size() < 2 || pass_columns[0] < steps + 1) begin
      fail($sformatf("case %s has no first pass of %0d columns for the strobe timing writes", reset_case, steps + 1));
      return;
    end
    monitor.restart();
    sender.words_sent = 0;
    send_case_words(0, pass_start_index[1]);
    monitor.fire_registers_unsure = 1;
    clear_strobe_record();
    strobe_watch = 1;
    for (int pair = 0; pair < TIMING_PAIRS; pair++)
      for (int position = 0; position < WRITES_PER_PAIR; position++)
        strobe_timing_step(pair, position * strobe_span(OLD_WIDTHS[pair], OLD_SPACINGS[pair]) / WRITES_PER_PAIR,
                           pair == 0 && position == 0 ? case_budget() : 20000.0);
    wait_frame_ready("for the reset after an edge", 20000.0);
    check_strobes_quiet("after the last strobe timing write");
    strobe_watch = 0;
    reset_after_edge();
    monitor.fire_registers_unsure = 0;
  endtask

  // RST_N AFTER AN ENCODER EDGE
  // The edge comes 0.4 core periods before a head_clk rising edge, so the core detects it in a cycle
  // that does not end a head cycle and takes it one cycle late. rst_n falls 2.9 core periods after the
  // edge, between its detection and its fire.
  task automatic reset_after_edge();
    int fires_before;
    @(posedge head_clk);
    #(1.6 * 2.0 * half_period);
    fires_before = encoder.fires;
    fork
      encoder.pulse(1);
    join_none
    #(2.9 * 2.0 * half_period);
    if (encoder.fires != fires_before) fail("the encoder edge fired its column before rst_n fell");
    rst_n_source = 1'b0;
    abandon_case();
    #(minimum_reset());
    rst_n_source = 1'b1;
    sender.hold = 1;
    check_initial_credits();
    sender.hold = 0;
  endtask

  // STATUS ACROSS RST_N
  // Every capture of STATUS or MBIST_STATUS from the fall of rst_n through the first tck rising edge
  // after the core's first snapshot load is stale and shows the snapshot from before the reset. From
  // the fourth tck rising edge after the load, a capture with no request outstanding is fresh and
  // shows the state after the reset. The load comes on the seventh core_clk rising edge after rst_n
  // rises. Both toggle levels are tried, since the core's answer resets to only one of them. Each
  // release is placed 0.1 core periods before a core_clk edge and each scan so that its tck rising
  // edges fall 0.4 or 0.9 core periods after one, which keeps the two clocks' edges apart.
  localparam int      LOAD_EDGES = 7;
  localparam int      FRESH_TCK_EDGES = 4;
  localparam realtime RELEASE_PHASE = 0.9;
  localparam realtime TCK_PHASE = 0.4;
  localparam realtime FALL_LEAD = 20.0;
  localparam int      RELEASE_LAST = 15;

  int      status_requests = 0;     // since trst_n at power-up, so bit 0 is the toggle level
  int      tck_rises = 0;
  int      rises_at_load = 0;
  realtime load_time = -1.0;

  always @(posedge tck) tck_rises++;

  always @(negedge rst_n) load_time = -1.0;

  always @(posedge rst_n) begin
    repeat (LOAD_EDGES) @(posedge core_clk);
    if (rst_n) begin
      load_time = $realtime;
      rises_at_load = tck_rises;
    end
  end

  function automatic string snapshot_name(input logic [3:0] code);
    return code == STATUS ? "STATUS" : "MBIST_STATUS";
  endfunction

  function automatic string toggle_name(input bit level);
    return level ? "high" : "low";
  endfunction

  // The toggle is brought to the level asked for with every request answered, and the snapshot that
  // the TAP holds last before the reset is read back. STATUS gets its packet error bit set first.
  task automatic status_before_reset(input logic [3:0] code, input bit level, output logic [63:0] prior);
    if (code == STATUS) begin
      sender.push(32'h7000_0001);
      sender.push(32'h0000_0000);
    end
    if (status_requests % 2 != int'(level)) begin
      jtag.ir_scan(code);
      status_requests++;
      jtag.idle(ANSWER_TCK_CYCLES);
    end
    read_register(code, code == STATUS ? 64 : 16, prior);
    status_requests += 2;
    jtag.idle(ANSWER_TCK_CYCLES);
    if (code == STATUS && !prior[2])
      fail($sformatf("STATUS %016h before the reset, expected the packet error bit", prior));
  endtask

  // Up to the first tck rising edge after the load a capture must be stale. A later capture may still
  // be stale, with the old snapshot, and a fresh one must show the new snapshot.
  task automatic check_reset_capture(input logic [3:0] code, input string when, input logic [63:0] captured,
                                     input logic [63:0] prior, input int rises_after_load);
    if (rises_after_load <= 1 && !captured[0])
      fail($sformatf("%s %016h captured %s, expected stale with %016h from before the reset", snapshot_name(code),
                     captured, when, prior | 64'd1));
    else if (captured[0] && captured[63:1] != prior[63:1])
      fail($sformatf("stale %s %016h captured %s, expected the bits of %016h from before the reset",
                     snapshot_name(code), captured, when, prior));
    else if (!captured[0] && captured[63:1] != '0)
      fail($sformatf("fresh %s %016h captured %s, expected 0, taken after the reset", snapshot_name(code), captured,
                     when));
  endtask

  function automatic string load_name(input int rises_after_load);
    if (rises_after_load <= 0) return "before the snapshot load";
    return $sformatf("on tck rising edge %0d after the snapshot load", rises_after_load);
  endfunction

  // rst_n falls just before the capture edge of a scan under way and stays low past its update. tck
  // then runs again from just after the load, ahead of the answer, and the next scan captures on the
  // fourth rising edge after the load. With the toggle low the first snapshot answers the update's
  // request, so that capture must be fresh. With the toggle high the answer reads low in reset, so
  // the TAP holds the request back until the first snapshot has answered and that capture may still
  // be stale. A read once the answer is in must be fresh either way.
  task automatic status_in_reset(input logic [3:0] code, input bit level);
    logic [127:0] data_out;
    logic [63:0]  prior;
    logic [63:0]  in_reset;
    logic [63:0]  after_load;
    int           length;
    int           capture_rise;
    int           rises;
    string        when;

    length = code == STATUS ? 64 : 16;
    status_before_reset(code, level, prior);

    // Capture with rst_n low
    fork
      jtag.dr_scan(length, '0, data_out);
      begin
        #(2.5 * TCK_PERIOD - FALL_LEAD);
        rst_n_source = 1'b0;
      end
    join
    status_requests++;
    in_reset = data_out[63:0];
    check_reset_capture(code, $sformatf("with rst_n low, toggle %s", toggle_name(level)), in_reset, prior, 0);

    // Release, then the capture on the fourth edge after the load
    @(posedge core_clk_source);
    #(RELEASE_PHASE * 2.0 * half_period);
    rst_n_source = 1'b1;
    #((LOAD_EDGES - RELEASE_PHASE + TCK_PHASE) * 2.0 * half_period - TCK_PERIOD / 2.0);
    capture_rise = tck_rises + 4;
    jtag.idle(1);
    jtag.dr_scan(length, '0, data_out);
    status_requests++;
    after_load = data_out[63:0];
    rises = capture_rise - rises_at_load;
    if (load_time < 0.0)
      fail($sformatf("no snapshot load seen after rst_n, toggle %s", toggle_name(level)));
    else if (rises != FRESH_TCK_EDGES)
      fail($sformatf("%s read after rst_n on tck rising edge %0d after the load, planned for edge %0d",
                     snapshot_name(code), rises, FRESH_TCK_EDGES));
    when = $sformatf("on tck rising edge %0d after the first snapshot after rst_n, toggle %s", rises,
                     toggle_name(level));
    if (level)
      check_reset_capture(code, when, after_load, prior, rises);
    else if (after_load != '0)
      fail($sformatf("%s %016h captured %s, expected 0 fresh, taken after the reset", snapshot_name(code), after_load,
                     when));

    // Read with the answer in
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(length, '0, data_out);
    status_requests++;
    if (data_out[63:0] != '0)
      fail($sformatf("%s %016h read %0d tck cycles after a request that followed rst_n, toggle %s, expected 0 fresh, taken after the reset",
                     snapshot_name(code), data_out[63:0], ANSWER_TCK_CYCLES, toggle_name(level)));
    $display("%s across rst_n, toggle %s: %016h before, %016h with rst_n low, %016h after the load, %016h later",
             snapshot_name(code), toggle_name(level), prior, in_reset, after_load, data_out[63:0]);
    jtag.idle(ANSWER_TCK_CYCLES);
    check_initial_credits();
  endtask

  // rst_n falls with tck at rest, and a scan started in the reset captures offset + 0.5 core periods
  // after the release. The load falls 6.1 core periods after the release, so offsets 0 to 5 capture
  // before it and offsets 6 to 14 on the first tck rising edge after it. At offset 14 the edge before
  // the capture comes between the core's release of the TAP synchroniser and the load.
  task automatic status_after_release(input bit level, input int offset, output logic [7:0] captured);
    logic [127:0] data_out;
    logic [63:0]  prior;
    realtime      release_time;
    realtime      capture_time;
    int           capture_rise;
    int           rises;

    status_before_reset(STATUS, level, prior);

    // Reset, then the scan across the release
    rst_n_source = 1'b0;
    #(minimum_reset());
    @(posedge core_clk_source);
    release_time = $realtime + (22.0 + RELEASE_PHASE) * 2.0 * half_period;
    capture_time = release_time + (offset + 0.5) * 2.0 * half_period;
    #(capture_time - 2.5 * TCK_PERIOD - $realtime);
    capture_rise = tck_rises + 3;
    fork
      jtag.dr_scan(64, '0, data_out);
      begin
        #(release_time - $realtime);
        rst_n_source = 1'b1;
      end
    join
    status_requests++;
    captured = data_out[7:0];
    rises = capture_rise - rises_at_load;
    if (load_time < 0.0)
      fail($sformatf("no snapshot load seen after rst_n at offset %0d", offset));
    if (jtag.last_capture_time - TCK_PERIOD / 2.0 < capture_time - 0.01 ||
        jtag.last_capture_time - TCK_PERIOD / 2.0 > capture_time + 0.01)
      fail($sformatf("STATUS capture at %0.1f ns, planned for %0.1f ns", jtag.last_capture_time - TCK_PERIOD / 2.0,
                     capture_time));
    check_reset_capture(STATUS, $sformatf("%0.1f core periods after rst_n rose, %s, toggle %s", offset + 0.5,
                                          load_name(rises), toggle_name(level)), data_out[63:0], prior, rises);

    // State after the reset
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(64, '0, data_out);
    status_requests++;
    if (data_out[0])
      fail($sformatf("STATUS still stale %0d tck cycles after a request made after rst_n", ANSWER_TCK_CYCLES));
    else if (data_out[63:0] != '0)
      fail($sformatf("STATUS %016h after rst_n at offset %0d, toggle %s, expected 0, taken after the reset",
                     data_out[63:0], offset, toggle_name(level)));
    jtag.idle(ANSWER_TCK_CYCLES);
    check_initial_credits();
  endtask

  task automatic test_status_reset();
    logic [15:0] bist;
    logic [7:0]  value;
    int          step;
    string       record;

    // Memory BIST first, so that MBIST_STATUS shows done before the first reset
    jtag.ir_scan(MBIST);
    #(BIST_CYCLES * 2.0 * half_period + 20000.0);
    read_mbist_status(bist);
    status_requests += 2;
    jtag.idle(ANSWER_TCK_CYCLES);
    if (bist[2:1] != 2'b01) fail($sformatf("MBIST_STATUS %04h after memory BIST, expected done", bist));

    // Captures with rst_n low
    status_in_reset(MBIST_STATUS, 0);
    status_in_reset(MBIST_STATUS, 1);
    status_in_reset(STATUS, 0);
    status_in_reset(STATUS, 1);

    // Captures just after rst_n rises
    for (int level = 0; level < 2; level++) begin
      // With the toggle high the answer's reset level makes these captures stale in release 1.1
      // already, so every third offset is enough.
      step = level == 0 ? 1 : 3;
      record = "";
      for (int offset = 0; offset <= RELEASE_LAST; offset += step) begin
        status_after_release(level[0], offset, value);
        record = {record, $sformatf(" %02h", value)};
      end
      $display("STATUS after rst_n, toggle %s, captured at 0.5 to %0.1f core periods in steps of %0d:%s",
               toggle_name(level[0]), RELEASE_LAST + 0.5, step, record);
    end
  endtask

  // JTAG TESTS
  task automatic test_boundary();
    logic [63:0]  pattern;
    logic [63:0]  expected;
    logic [127:0] data_out;
    int           code;
    int           output_index;

    // Bench drivers off, pins held where they are
    boundary_inputs = boundary_from_pins();
    boundary_inputs[3] = 1'b0;
    pins_functional = 0;
    boundary_drive = 1;

    // Input cells: each pin carries its own code over six patterns and their complements
    jtag.ir_scan(SAMPLE_PRELOAD);
    for (int b = 0; b < 12; b++) begin
      pattern = '0;
      code = 0;
      for (int position = 0; position < 64; position++)
        if (INPUT_CELLS[position] && position != 3) begin
          code++;
          pattern[position] = code[b % 6] ^ (b >= 6);
        end
      boundary_inputs = pattern;
      #(30.0);
      jtag.dr_scan(72, {64'h0, 56'h0, 8'hA5}, data_out);
      expected = boundary_from_pins();
      compare_cells($sformatf("SAMPLE pattern %0d", b), data_out[63:0], expected, 64'hFFFF_FFFF_FFFF_FFFF);
      if (data_out[71:64] !== 8'hA5) fail("boundary register is not 64 bits long");
    end

    // Output cells: preloaded, then driven by EXTEST, with the core held in reset
    boundary_inputs = '0;
    for (int b = 0; b < 10; b++) begin
      pattern = '0;
      output_index = 0;
      for (int position = 0; position < 64; position++)
        if (OUTPUT_CELLS[position]) begin
          output_index++;
          pattern[position] = output_index[b % 5] ^ (b >= 5);
        end
      jtag.dr_scan(64, {64'h0, pattern}, data_out);
      if (b == 0) jtag.ir_scan(EXTEST);
      #(30.0);
      expected = boundary_from_pins();
      compare_cells($sformatf("EXTEST pattern %0d on the output pins", b), expected, pattern, OUTPUT_CELLS);
      if (b > 0) compare_cells($sformatf("EXTEST capture %0d", b), data_out[63:0], boundary_inputs, INPUT_CELLS);
    end

    // Functional outputs again once EXTEST is left
    jtag.ir_scan(BYPASS);
    #(30.0);
    expected = boundary_from_pins();
    compare_cells("outputs in reset after EXTEST", expected, '0, OUTPUT_CELLS);

    // Back to the bench's drivers through a full reset
    rst_n_source = 1'b0;
    boundary_drive = 0;
    #(200.0);
    pins_functional = 1;
    #(100.0);
    rst_n_source = 1'b1;
    jtag.reset_by_tms();
    sender.hold = 1;
    check_initial_credits();
    sender.hold = 0;
  endtask

  // STATUS while printing, against the stale rule, what the lanes showed and its own history.
  task automatic status_while_printing();
    logic [127:0] data_out;
    logic [63:0]  value;
    logic [63:0]  previous;
    bit           previous_fresh;
    bit           any_fresh;
    bit           seen_open;
    realtime      request_time;
    realtime      capture_time;
    realtime      deadline;
    int           idle_cycles;
    int           reads;
    int           open_pass;
    int           last_column;

    jtag.ir_scan(STATUS);
    previous = '0;
    previous_fresh = 0;
    any_fresh = 0;
    seen_open = 0;
    reads = 0;
    deadline = $realtime + case_budget();
    while (!(monitor.frames_complete >= expect_frames && monitor.columns_fired >= expect_columns) &&
           $realtime < deadline) begin
      idle_cycles = (reads % 3 == 0) ? 0 : (reads % 3 == 1) ? 3 : ANSWER_TCK_CYCLES;
      jtag.idle(idle_cycles);
      request_time = jtag.last_update_time;
      jtag.dr_scan(64, '0, data_out);
      capture_time = jtag.last_capture_time;
      value = data_out[63:0];
      reads++;

      if (value[0]) begin
        if (idle_cycles >= ANSWER_TCK_CYCLES)
          fail($sformatf("STATUS stale %0d tck cycles after the request", idle_cycles));
        if (previous_fresh && value[63:1] != previous[63:1])
          fail($sformatf("stale STATUS %016h differs from the snapshot before it, %016h", value, previous));
        previous_fresh = 0;
        continue;
      end

      // Counts and sticky bits never go back, the pass byte never goes backwards
      if (any_fresh) begin
        if (value[63:32] < previous[63:32])
          fail($sformatf("dropped count went back from %0d to %0d", previous[63:32], value[63:32]));
        if (value[31:16] < previous[31:16])
          fail($sformatf("underrun count went back from %0d to %0d", previous[31:16], value[31:16]));
        if ((previous[3:1] & ~value[3:1]) != '0)
          fail($sformatf("sticky STATUS bits went from %03b to %03b", previous[3:1], value[3:1]));
        if (8'(value[15:8] - previous[15:8]) >= 8'd128)
          fail($sformatf("pass byte went back from %0d to %0d", previous[15:8], value[15:8]));
      end

      // A pass whose setup frame started before the request and whose last column had not fired
      // by the capture was open for the whole snapshot window.
      open_pass = -1;
      for (int p = 0; p < monitor.setup_start_times.size(); p++)
        if (monitor.setup_start_times[p] < request_time) open_pass = p;
      if (open_pass >= 0 && open_pass < pass_columns.size()) begin
        last_column = pass_first_column[open_pass] + pass_columns[open_pass] - 1;
        if (last_column >= monitor.fire_times.size() || monitor.fire_times[last_column] > capture_time + 50.0) begin
          seen_open = 1;
          if (!value[7])
            fail($sformatf("STATUS requested at %0.1f ns shows no open pass; pass %0d set up from %0.1f ns",
                           request_time, monitor.expected_pass[setup_frame_index(open_pass)],
                           monitor.setup_start_times[open_pass]));
          else if (value[15:8] != 8'(monitor.expected_pass[setup_frame_index(open_pass)]))
            fail($sformatf("STATUS %016h requested at %0.1f ns shows pass byte %0d; pass %0d set up from %0.1f ns",
                           value, request_time, value[15:8], monitor.expected_pass[setup_frame_index(open_pass)],
                           monitor.setup_start_times[open_pass]));
        end
      end

      previous = value;
      previous_fresh = 1;
      any_fresh = 1;
    end
    if (!seen_open) fail("no STATUS read fell inside an open pass");
    $display("STATUS read %0d times while printing", reads);
  endtask

  function automatic int setup_frame_index(input int pass_index);
    int count = 0;
    for (int f = 0; f < monitor.expected_frames(); f++)
      if (monitor.expected_kind[f] == "S") begin
        if (count == pass_index) return f;
        count++;
      end
    return 0;
  endfunction

  // A snapshot must be taken after its request. The packet error bit is set or cleared between
  // two requests, and a fresh answer to the second must show the change. The second request
  // moves across a core clock period, since the answer's arrival against tck depends on it.
  task automatic snapshot_order();
    logic [127:0] data_out;
    logic [63:0]  earlier;
    bit           error_set;
    read_status(earlier);
    error_set = earlier[2];
    for (int phase = 0; phase < 8; phase++) begin
      if (error_set) begin
        sender.push(32'h1000_0001);
        sender.push(32'h0200_0000);
      end else begin
        sender.push(32'h7000_0001);
        sender.push(32'h0000_0000);
      end
      jtag.idle(30);
      jtag.dr_scan(64, '0, data_out);
      earlier = data_out[63:0];
      if (earlier[0] || earlier[2] != error_set)
        fail($sformatf("STATUS %016h answering a request made before the packet error bit changed", earlier));

      #(phase * 1.5);
      jtag.dr_scan(64, '0, data_out);
      if (!data_out[0] && data_out[2] == error_set)
        fail($sformatf("STATUS %016h read fresh after a request made once the packet error bit had changed",
                       data_out[63:0]));
      if (data_out[0] && data_out[63:1] != earlier[63:1])
        fail($sformatf("stale STATUS %016h differs from the snapshot before it, %016h", data_out[63:0], earlier));
      error_set = !error_set;
    end
  endtask

  task automatic test_jtag();
    logic [127:0] data_out;
    logic [3:0]   unlisted [9] = '{4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1011, 4'b1100, 4'b1101, 4'b1110};

    // Identification after either TAP reset
    check_idcode("after trst_n and power-up");
    jtag.ir_scan(BYPASS);
    jtag.reset_by_tms();
    check_idcode("after five cycles of tms high");
    jtag.ir_scan(BYPASS);
    jtag.reset_by_trst(TRST_LOW_TIME);
    check_idcode("after trst_n");

    // Bypass on its code and on every unlisted one
    jtag.ir_scan(BYPASS);
    check_bypass("on 1111");
    foreach (unlisted[i]) begin
      jtag.ir_scan(unlisted[i]);
      check_bypass($sformatf("on unlisted %04b", unlisted[i]));
    end

    // Register lengths
    jtag.ir_scan(STATUS);
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(72, 128'h96, data_out);
    if (data_out[71:64] !== 8'h96) fail("STATUS register is not 64 bits long");
    if (data_out[63:0] !== '0) fail($sformatf("STATUS %016h after reset, expected 0", data_out[63:0]));
    jtag.ir_scan(MBIST_STATUS);
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(24, 128'h69, data_out);
    if (data_out[23:16] !== 8'h69) fail("MBIST_STATUS register is not 16 bits long");
    if (data_out[15:0] !== '0) fail($sformatf("MBIST_STATUS %04h after reset, expected 0", data_out[15:0]));

    test_boundary();

    // STATUS while printing
    load_case("one_tile_n1");
    start_case(ENCODER_REACTIVE);
    status_while_printing();
    wait_case_done(case_budget());
    finish_case(0);

    test_tap_pause();
    snapshot_order();
  endtask

  // Scans through Pause, and updates with nothing shifted.
  task automatic test_tap_pause();
    logic [127:0] data_out;
    logic [127:0] pattern;
    logic [63:0]  value;

    // An instruction update with nothing shifted loads the captured 0101, an unlisted code
    jtag.ir_update_unshifted();
    check_bypass("after an instruction update with nothing shifted");

    // Instruction and data scans that stop in Pause
    jtag.ir_scan_paused(IDCODE, 2);
    pattern = {64'h0, 32'h0, 32'h5A0F_C396};
    jtag.dr_scan_paused(64, 13, pattern, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read through Pause-DR is %08h, expected %08h", data_out[31:0], IDCODE_VALUE));
    if (data_out[63:32] !== pattern[31:0]) fail("IDCODE register read through Pause-DR is not 32 bits long");
    jtag.ir_scan_paused(BYPASS, 3);
    pattern = 128'h2C7;
    jtag.dr_scan_paused(10, 4, pattern, data_out);
    if (data_out[9:0] !== {pattern[8:0], 1'b0})
      fail($sformatf("BYPASS through Pause-DR shifted out %03h for %03h, expected a one-bit delay", data_out[9:0],
                     pattern[9:0]));

    // A data update with nothing shifted still asks for a new snapshot
    read_status(value);
    sender.push(value[2] ? 32'h1000_0001 : 32'h7000_0001);
    sender.push(value[2] ? 32'h0200_0000 : 32'h0000_0000);
    #(5000.0);
    jtag.dr_update_unshifted();
    jtag.idle(ANSWER_TCK_CYCLES);
    jtag.dr_scan(64, '0, data_out);
    if (data_out[0] || data_out[2] == value[2])
      fail($sformatf("STATUS %016h after an update with nothing shifted, made once the packet error bit had left %0d",
                     data_out[63:0], value[2]));
  endtask

  // MBIST TESTS
  // Polls MBIST_STATUS until done; the run must take its whole length from the request.
  task automatic wait_bist_done(input string what, input realtime earliest_start);
    logic [127:0] data_out;
    logic [15:0]  value;
    realtime      deadline;
    realtime      capture_time;
    bit           seen_running;
    bit           seen_done;

    jtag.ir_scan(MBIST_STATUS);
    seen_running = 0;
    seen_done = 0;
    deadline = earliest_start + BIST_CYCLES * 2.0 * half_period + 40000.0;
    while ($realtime < deadline && !seen_done) begin
      jtag.idle(60);
      jtag.dr_scan(16, '0, data_out);
      capture_time = jtag.last_capture_time;
      value = data_out[15:0];
      if (value[0]) continue;
      if (value[15]) fail($sformatf("MBIST_STATUS bit 15 set in %s", what));
      if (value[2]) seen_running = 1;
      if (value[2] && value[1]) fail($sformatf("MBIST_STATUS shows running and done together in %s", what));
      if (seen_running && value[1] && !value[2]) begin
        seen_done = 1;
        if (capture_time < earliest_start + BIST_CYCLES * 2.0 * half_period)
          fail($sformatf("memory BIST %s done %0.1f us after it could start, shorter than %0d cycles", what,
                         (capture_time - earliest_start) / 1000.0, BIST_CYCLES));
        if (value[14:3] != '0) fail($sformatf("memory BIST %s fail bits %03h", what, value[14:3]));
      end
    end
    if (!seen_running) fail($sformatf("memory BIST %s never showed running", what));
    else if (!seen_done) fail($sformatf("memory BIST %s not done in time", what));
  endtask

  // Polls MBIST_STATUS until stop_columns have fired or stop_time has come, and fails if the run
  // shows as running before that.
  task automatic expect_bist_waiting(input string what, input int stop_columns, input realtime stop_time);
    logic [127:0] data_out;
    jtag.ir_scan(MBIST_STATUS);
    while (monitor.columns_fired < stop_columns && $realtime < stop_time) begin
      jtag.idle(60);
      jtag.dr_scan(16, '0, data_out);
      if (!data_out[0] && data_out[2] && monitor.columns_fired < stop_columns) begin
        fail($sformatf("memory BIST running %s", what));
        break;
      end
    end
  endtask

  // The link pauses after the first pass, so the second starts from an idle front end, and again
  // after the pass start of the last pass. MBIST is requested in that second pause, with the pass
  // in progress and nothing else to do; the run must wait until the pass has been printed.
  task automatic held_pass_mbist();
    int      second_start;
    int      last_pixels;
    int      last_pass;
    realtime deadline;

    load_case("one_tile_n1");
    if (pass_start_index.size() < 3) begin
      fail($sformatf("case %s has %0d passes, too few to pause between them", case_name, pass_start_index.size()));
      return;
    end
    if (case_writes_nozzle) expect_lost[0] = 0;
    if (case_writes_mask) expect_lost[1] = 0;
    last_pass = pass_columns.size() - 1;
    second_start = pass_start_index[1];
    last_pixels = pass_start_index[pass_start_index.size() - 1] + 3;

    // First pass, then the rest up to the last pass start
    start_case(ENCODER_REACTIVE, second_start);
    wait_fires(pass_columns[0], case_budget());
    #(5000.0);
    send_case_words(second_start, last_pixels);
    wait_fires(pass_first_column[last_pass], case_budget());
    #(5000.0);

    // Request with the last pass waiting for its pixels
    jtag.ir_scan(IDCODE);
    jtag.ir_scan(MBIST);
    expect_bist_waiting("while a pass waits for its pixels", expect_columns, $realtime + 30000.0);
    send_case_words(last_pixels, case_words.size());
    deadline = $realtime + case_budget();
    expect_bist_waiting("before the held pass closed", expect_columns, deadline);
    wait_case_done(case_budget());
    wait_bist_done("after the held pass",
                   monitor.fire_times.size() > 0 ? monitor.fire_times[monitor.fire_times.size() - 1] : 0.0);
    expect_lost = 2'b11;
    finish_case(0);
  endtask

  task automatic test_mbist();
    logic [127:0] data_out;
    logic [63:0]  value;
    logic [15:0]  bist;
    realtime      request_time;
    realtime      deadline;
    int           credits_before;

    // While idle
    jtag.ir_scan(MBIST);
    request_time = jtag.last_update_time;
    check_bypass("on MBIST");
    wait_bist_done("while idle", request_time);
    read_status(value);
    if (value[5:4] != 2'b11) fail($sformatf("STATUS lost bits %02b after memory BIST, expected 11", value[5:4]));
    if (value[63:6] != '0 || value[3:1] != '0) fail($sformatf("STATUS %016h after memory BIST", value));
    expect_lost = 2'b11;

    // Requested in the last pass of a case: the pass prints, then the run
    load_case("one_tile_n1");
    if (case_writes_nozzle) expect_lost[0] = 0;
    if (case_writes_mask) expect_lost[1] = 0;
    start_case(ENCODER_REACTIVE);
    deadline = $realtime + case_budget();
    while (monitor.setups_started < expect_passes && $realtime < deadline) #(500.0);
    jtag.ir_scan(IDCODE);
    jtag.ir_scan(MBIST);
    jtag.ir_scan(MBIST_STATUS);
    while (monitor.columns_fired < expect_columns && $realtime < deadline) begin
      jtag.idle(60);
      jtag.dr_scan(16, '0, data_out);
      if (!data_out[0] && data_out[2] && monitor.columns_fired < expect_columns)
        fail("memory BIST running before the pass closed");
    end
    wait_case_done(case_budget());

    // Words sent during the run stay in the FIFO until it ends
    credits_before = sender.credits_received;
    sender.push(32'h1000_0003);
    for (int i = 0; i < 3; i++) sender.push({8'h00, 16'h0, 8'(monitor.fire_width)});
    #(20000.0);
    if (sender.credits_received - credits_before > 1)
      fail($sformatf("%0d credits came back during memory BIST for 4 words", sender.credits_received - credits_before));
    wait_bist_done("after the pass", monitor.fire_times.size() > 0 ? monitor.fire_times[monitor.fire_times.size() - 1] : 0.0);
    #(5000.0);
    if (sender.credits_received - credits_before != 4)
      fail($sformatf("%0d credits back after memory BIST for 4 words", sender.credits_received - credits_before));
    expect_lost = 2'b11;
    finish_case(0);

    held_pass_mbist();

    // trst_n in the middle of a run does not stop it
    jtag.ir_scan(IDCODE);
    jtag.ir_scan(MBIST);
    request_time = jtag.last_update_time;
    read_mbist_status(bist);
    if (!bist[2]) fail("memory BIST not running after the request");
    jtag.reset_by_trst(TRST_LOW_TIME);
    check_idcode("after trst_n in memory BIST");
    wait_bist_done("across trst_n", request_time);

    // rst_n with MBIST still loaded: the run stops and no new one starts
    jtag.ir_scan(MBIST);
    jtag.idle(100);
    pulse_reset(minimum_reset());
    sender.hold = 1;
    check_initial_credits();
    sender.hold = 0;
    jtag.idle(50);
    read_mbist_status(bist);
    if (bist[2:1] != 2'b00) fail($sformatf("MBIST_STATUS %04h after rst_n with MBIST loaded, expected no run", bist));
    #(20000.0);
    read_mbist_status(bist);
    if (bist[2:1] != 2'b00) fail($sformatf("MBIST_STATUS %04h after rst_n with MBIST loaded, expected no run", bist));
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("reset_low_ns=%f", reset_low_ns));
    void'($value$plusargs("trst_low_ns=%f", trst_low_ns));
    sweep_without_reset = $test$plusargs("sweep_without_reset");
    void'($value$plusargs("strobe_delay_ns=%f", encoder.strobe_delay));
    void'($value$plusargs("stall_ns=%f", stall_ns));
    stall_encoder_free = $test$plusargs("stall_encoder_free");
    if ($test$plusargs("verilator+rand+reset+2")) begin
      if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
      $display("start state: registers and memories random, Verilator seed %0d", seed);
    end else begin
      $display("start state: registers and memories zero");
    end
    monitor.core_period = 2.0 * $floor(period_ns * 500.0) / 1000.0;
    encoder.core_period = monitor.core_period;
    sender.scramble_idle = 1;

    power_up();
    check_initial_credits();

    // Each test runs in a fork of its own, which Verilator writes as a C++ function of its own. As one
    // coroutine holding every test, it took 9.5 minutes to compile on a loaded machine, and 1.7 so.
    case (test_name)
      "full_load": begin
        fork begin
          watchdog_ns = 3.0e6;
          test_full_load();
        end join
      end
      "idle": begin
        fork begin
          watchdog_ns = 0.2e6;
          test_idle();
        end join
      end
      "two_ink": begin
        fork begin
          watchdog_ns = 3.0e6;
          test_two_ink();
        end join
      end
      "two_pages": begin
        fork begin
          watchdog_ns = 3.0e6;
          test_case_with_stalls("two_pages");
        end join
      end
      "link_errors": begin
        fork begin
          watchdog_ns = 3.0e6;
          test_case_plain("link_errors");
        end join
      end
      "failed_nozzles": begin
        fork begin
          watchdog_ns = 4.0e6;
          test_case_plain("failed_nozzles");
          test_next_case("eight_passes");
        end join
      end
      "one_tile_n1": begin
        fork begin
          watchdog_ns = 3.0e6;
          test_case_plain("one_tile_n1");
          test_next_case("n1_inks");
          test_next_case("n1_seam_word");
        end join
      end
      "pass_boundary": begin
        fork begin
          watchdog_ns = 3.0e6;
          test_case_with_underrun(test_name);
        end join
      end
      "resets": begin
        fork begin
          watchdog_ns = 6.0e6;
          test_resets();
        end join
      end
      "reset_crossings", "reset_crossings_falling": begin
        fork begin
          watchdog_ns = 1.0e6;
          test_reset_crossings(test_name == "reset_crossings_falling");
        end join
      end
      "reset_crossings_both": begin
        fork begin
          watchdog_ns = 2.0e6;
          test_reset_crossings(0);
          test_reset_crossings(1);
        end join
      end
      "status_reset": begin
        fork begin
          watchdog_ns = 2.0e6;
          test_status_reset();
        end join
      end
      "jtag": begin
        fork begin
          watchdog_ns = 4.0e6;
          test_jtag();
          // STATUS across rst_n, from a TAP reset that leaves the toggle low and answered. Sign-off takes
          // twelve runs at most, so this one shares the TAP's run.
          jtag.reset_by_trst(TRST_LOW_TIME);
          jtag.idle(ANSWER_TCK_CYCLES);
          status_requests = 0;
          test_status_reset();
        end join
      end
      "mbist": begin
        fork begin
          watchdog_ns = 3.0e6;
          test_mbist();
        end join
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
