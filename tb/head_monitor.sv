// Print head model: rebuilds frames from the lanes, compares them and checks the fire strobes.
`timescale 1ns/1ps
`ifndef PHDP_TB_HEAD_MONITOR
`define PHDP_TB_HEAD_MONITOR

module head_monitor (
  input  logic        head_clk,
  input  logic [19:0] head_data,
  input  logic [3:0]  head_fire,
  input  logic        rst_n,
  input  logic        enable
);

  localparam int LANES = 20;
  localparam int COLUMN_BITS = 3072;
  localparam int SETUP_BITS = 10752;
  localparam int COLUMN_CYCLES = 154;
  localparam int SETUP_CYCLES = 538;
  localparam int MAX_BITS = SETUP_CYCLES * LANES;
  localparam realtime OUTPUT_VALID = 10.0;

  typedef enum logic [1:0] {
    LANES_IDLE,
    FRAME_TYPE,
    FRAME_PAYLOAD
  } frame_state_t;

  int      failures = 0;
  int      max_reports = 20;
  realtime core_period = 11.7647;
  int      fire_width = 4;
  int      fire_spacing = 8;

  // Expected frames
  byte     expected_kind [$];
  int      expected_pass [$];
  int      expected_column [$];
  string   expected_hex [$];
  int      frame_inks [$];

  // Progress
  int      next_frame = 0;
  int      frames_complete = 0;
  int      columns_complete = 0;
  int      setups_started = 0;
  int      columns_fired = 0;
  bit      in_setup_frame = 0;
  bit      frame_active = 0;
  realtime setup_start_times [$];
  realtime fire_times [$];

  frame_state_t state = LANES_IDLE;
  bit      setup_frame = 0;
  int      payload_cycle = 0;
  bit      stream [MAX_BITS];
  realtime last_rise = 0.0;
  realtime previous_rise = 0.0;
  int      sample_index = 0;
  int      strobe_starts [$];
  int      strobe_widths [$];
  int      strobe_spacings [$];
  bit      strobe_unsure [$];
  bit      fire_registers_unsure = 0;
  logic    previous_fire0 = 1'b0;

  task automatic fail(input string what);
    failures++;
    if (failures <= max_reports) $display("BENCH FAIL: %s (at %0.1f ns)", what, $realtime);
  endtask

  // CASE LOADING
  task automatic load_frames(input string path);
    int    fd;
    string line;
    string kind;
    string hex;
    int    pass_number;
    int    column;
    int    fields;

    expected_kind.delete();
    expected_pass.delete();
    expected_column.delete();
    expected_hex.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%s", kind);
      if (fields != 1) continue;
      if (kind == "S") begin
        fields = $sscanf(line, "%s %d %s", kind, pass_number, hex);
        column = -1;
        if (fields != 3 || hex.len() != SETUP_BITS / 4) begin
          fail($sformatf("bad setup frame line %0d in %s", expected_kind.size() + 1, path));
          continue;
        end
      end else if (kind == "C") begin
        fields = $sscanf(line, "%s %d %d %s", kind, pass_number, column, hex);
        if (fields != 4 || hex.len() != COLUMN_BITS / 4) begin
          fail($sformatf("bad column frame line %0d in %s", expected_kind.size() + 1, path));
          continue;
        end
      end else begin
        fail($sformatf("unknown frame kind %s in %s", kind, path));
        continue;
      end
      expected_kind.push_back(kind[0]);
      expected_pass.push_back(pass_number);
      expected_column.push_back(column);
      expected_hex.push_back(hex);
    end
    $fclose(fd);
  endtask

  task automatic restart();
    next_frame = 0;
    frames_complete = 0;
    columns_complete = 0;
    setups_started = 0;
    columns_fired = 0;
    state = LANES_IDLE;
    in_setup_frame = 0;
    frame_active = 0;
    clear_strobes();
    setup_start_times.delete();
    fire_times.delete();
  endtask

  task automatic clear_strobes();
    strobe_starts.delete();
    strobe_widths.delete();
    strobe_spacings.delete();
    strobe_unsure.delete();
  endtask

  function automatic int expected_frames();
    return expected_kind.size();
  endfunction

  function automatic int expected_columns();
    int count = 0;
    foreach (expected_kind[i])
      if (expected_kind[i] == "C") count++;
    return count;
  endfunction

  function automatic string frame_name(input int index);
    if (index >= expected_kind.size()) return $sformatf("frame %0d", index);
    if (expected_kind[index] == "S") return $sformatf("frame %0d (setup, pass %0d)", index, expected_pass[index]);
    return $sformatf("frame %0d (pass %0d column %0d)", index, expected_pass[index], expected_column[index]);
  endfunction

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return int'(character) - "0";
    if (character >= "a" && character <= "f") return int'(character) - "a" + 10;
    if (character >= "A" && character <= "F") return int'(character) - "A" + 10;
    return -1;
  endfunction

  // FRAME COMPARE
  task automatic compare_frame();
    int    stream_bits;
    int    differences;
    int    first_difference;
    bit    expected_bit;
    bit    first_expected;
    int    nibble;
    string where;

    stream_bits = setup_frame ? SETUP_BITS : COLUMN_BITS;
    if (next_frame >= expected_kind.size()) begin
      fail($sformatf("%s frame arrived after the %0d expected frames", setup_frame ? "setup" : "column",
                     expected_kind.size()));
      return;
    end
    if ((expected_kind[next_frame] == "S") != setup_frame) begin
      fail($sformatf("%s: a %s frame arrived instead", frame_name(next_frame), setup_frame ? "setup" : "column"));
      next_frame++;
      return;
    end

    differences = 0;
    first_difference = -1;
    first_expected = 0;
    for (int s = 0; s < MAX_BITS; s++) begin
      if (!setup_frame && s >= COLUMN_CYCLES * LANES) break;
      if (s < stream_bits) begin
        nibble = hex_value(expected_hex[next_frame][s / 4]);
        if (nibble < 0) begin
          fail($sformatf("%s: bad hex digit in the expected frame", frame_name(next_frame)));
          next_frame++;
          return;
        end
        expected_bit = nibble[3 - (s % 4)];
      end else begin
        expected_bit = 1'b0;
      end
      if (stream[s] != expected_bit) begin
        if (differences == 0) begin
          first_difference = s;
          first_expected = expected_bit;
        end
        differences++;
      end
    end
    if (differences > 0) begin
      if (first_difference >= stream_bits)
        where = "past the end of the stream";
      else if (setup_frame)
        where = $sformatf("entry %0d bit %0d", 32 + first_difference / 48, 47 - first_difference % 48);
      else
        where = $sformatf("ink %0d nozzle %0d code bit %0d", first_difference / 512, (first_difference / 2) % 256,
                          1 - first_difference % 2);
      fail($sformatf("%s: %0d stream bits differ, first at bit %0d (%s, lane %0d cycle %0d): got %0d expected %0d",
                     frame_name(next_frame), differences, first_difference, where, first_difference % LANES,
                     first_difference / LANES, !first_expected, first_expected));
    end

    // Disabled inks
    if (!setup_frame && next_frame < frame_inks.size())
      for (int ink = 0; ink < 6; ink++)
        if (!frame_inks[next_frame][ink])
          for (int s = 512 * ink; s < 512 * ink + 512; s++)
            if (stream[s]) begin
              fail($sformatf("%s: disabled ink %0d carries a nonzero code at nozzle %0d", frame_name(next_frame),
                             ink, (s / 2) % 256));
              break;
            end

    next_frame++;
  endtask

  // LANE SAMPLING
  task automatic sample_lanes();
    case (state)
      LANES_IDLE: begin
        if (head_data == '1) begin
          state = FRAME_TYPE;
          frame_active = 1;
        end else if (head_data != '0) begin
          fail($sformatf("lanes %05h between frames, expected 0 or a start bit on all lanes", head_data));
        end
      end
      FRAME_TYPE: begin
        if (head_data != '0 && head_data != '1)
          fail($sformatf("type bit differs across lanes: %05h", head_data));
        setup_frame = head_data[0];
        payload_cycle = 0;
        state = FRAME_PAYLOAD;
        if (setup_frame) begin
          in_setup_frame = 1;
          setups_started++;
          setup_start_times.push_back($realtime);
        end
      end
      FRAME_PAYLOAD: begin
        for (int l = 0; l < LANES; l++) stream[payload_cycle * LANES + l] = head_data[l];
        payload_cycle++;
        if (payload_cycle == (setup_frame ? SETUP_CYCLES : COLUMN_CYCLES)) begin
          compare_frame();
          frames_complete++;
          if (!setup_frame) columns_complete++;
          in_setup_frame = 0;
          frame_active = 0;
          state = LANES_IDLE;
        end
      end
      default: state = LANES_IDLE;
    endcase
  endtask

  always @(negedge rst_n) begin
    state = LANES_IDLE;
    in_setup_frame = 0;
    frame_active = 0;
    clear_strobes();
    previous_fire0 = 1'b0;
  end

  // STROBE SHAPE
  // Each strobe keeps the width and spacing in force when it started. While a register write
  // may or may not have reached the chip, its strobes are counted but not timed.
  localparam int STROBE_SPAN = 4 * 255;

  task automatic check_strobes();
    logic expected;
    bit   unsure;
    int   offset;
    if (head_fire[0] && !previous_fire0) begin
      strobe_starts.push_back(sample_index);
      strobe_widths.push_back((fire_width == 0) ? 1 : fire_width);
      strobe_spacings.push_back(fire_spacing);
      strobe_unsure.push_back(fire_registers_unsure);
    end
    previous_fire0 = head_fire[0];
    if (strobe_starts.size() == 0 && head_fire == '0) return;
    for (int k = 0; k < 4; k++) begin
      expected = 1'b0;
      unsure = 0;
      foreach (strobe_starts[i]) begin
        offset = sample_index - strobe_starts[i] - k * strobe_spacings[i];
        if (strobe_unsure[i]) unsure = 1;
        if (offset >= 0 && offset < strobe_widths[i]) expected = 1'b1;
      end
      if (!unsure && head_fire[k] !== expected)
        fail($sformatf("head_fire[%0d] is %0d, expected %0d (width %0d, spacing %0d)", k, head_fire[k], expected,
                       fire_width == 0 ? 1 : fire_width, fire_spacing));
    end
    while (strobe_starts.size() > 0 && sample_index - strobe_starts[0] > STROBE_SPAN) begin
      void'(strobe_starts.pop_front());
      void'(strobe_widths.pop_front());
      void'(strobe_spacings.pop_front());
      void'(strobe_unsure.pop_front());
    end
  endtask

  // HEAD CLOCK
  // The lanes and strobes are taken on the falling edge of head_clk, which sees the value
  // launched on the rising edge before it, as the head's next rising edge would.
  always @(head_clk) begin
    if (head_clk) begin
      previous_rise = last_rise;
      last_rise = $realtime;
      if (enable && !rst_n) fail("head_clk rose while rst_n is low");
      if (enable && rst_n && frame_active && previous_rise > 0.0 &&
          (last_rise - previous_rise < 2.0 * core_period - 0.01 || last_rise - previous_rise > 2.0 * core_period + 0.01))
        fail($sformatf("head_clk period %0.3f ns inside a frame, expected %0.3f ns", last_rise - previous_rise,
                       2.0 * core_period));
    end else begin
      if (enable && rst_n) begin
        sample_lanes();
        check_strobes();
      end
      sample_index++;
    end
  end

  // FIRE RECORD
  always @(posedge head_fire[0]) begin
    if (enable && rst_n) begin
      if (columns_fired >= columns_complete)
        fail("head_fire[0] rose with no complete column frame on the lanes");
      fire_times.push_back($realtime);
      columns_fired++;
    end
  end

  // OUTPUT TIMING
  always @(head_data or head_fire) begin
    if (enable && rst_n && $realtime - last_rise > OUTPUT_VALID)
      fail($sformatf("head outputs changed %0.3f ns after the head_clk rise", $realtime - last_rise));
    if (enable && !rst_n && $realtime > 0.0 && (head_data !== '0 || head_fire !== '0))
      fail("head outputs changed while rst_n is low");
  end

  // Outputs are cleared at once by the reset, so they are checked a moment after it falls.
  always @(negedge rst_n) begin
    #0.5;
    if (enable && !rst_n && (head_clk !== 1'b0 || head_data !== '0 || head_fire !== '0))
      fail("head outputs not 0 in reset");
  end

endmodule

`endif
