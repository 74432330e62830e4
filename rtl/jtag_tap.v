// IEEE 1149.1 test access port with IDCODE, boundary, BIST request and status snapshots.
module jtag_tap (
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,
  output        tdo_enable,
  output        boundary_capture,
  output        boundary_shift,
  output        boundary_update,      // used on the falling edge of tck
  output        extest,
  input         boundary_serial_out,  // cell 0
  output        mbist_request,
  output        snapshot_request,
  input         snapshot_answer,
  input         snapshot_fresh,
  input  [62:0] status_snapshot,
  input  [14:0] mbist_snapshot
);

  // CONTROLLER STATES
  localparam [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam [3:0] RUN_TEST_IDLE    = 4'hc;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'he;
  localparam [3:0] SHIFT_IR         = 4'ha;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hb;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hd;

  // INSTRUCTIONS
  localparam [3:0] OPCODE_EXTEST       = 4'b0000;
  localparam [3:0] OPCODE_SAMPLE       = 4'b0001;
  localparam [3:0] OPCODE_IDCODE       = 4'b0010;
  localparam [3:0] OPCODE_MBIST        = 4'b1000;
  localparam [3:0] OPCODE_MBIST_STATUS = 4'b1001;
  localparam [3:0] OPCODE_STATUS       = 4'b1010;

  localparam [3:0]  IR_CAPTURE = 4'b0101;
  localparam [31:0] IDCODE     = 32'h15048001;   // version 1, part 0x5048, manufacturer 0

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction_shift;
  reg  [3:0]  instruction;
  reg         mbist_selected;
  reg         extest_selected;
  reg         bypass;
  reg  [63:0] data_shift;
  reg  [62:0] status_hold;
  reg  [14:0] mbist_hold;
  reg         request;
  reg         request_again;
  wire        update_snapshot;
  wire        outstanding;
  wire        answer;
  wire        fresh;
  wire        stale;
  reg         tdo_value;
  reg         tdo_drive;
  reg         shift_out;

  wire        select_boundary;
  wire        select_idcode;
  wire        select_status;
  wire        select_mbist_status;
  wire        select_snapshot;
  wire        next_snapshot;

  // STATE MACHINE
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The BIST request crosses into core_clk and EXTEST switches the pads, so both come from flops
  // rather than from a decode that can glitch while the instruction changes.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= OPCODE_IDCODE;
      mbist_selected <= 1'b0;
      extest_selected <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= OPCODE_IDCODE;
      mbist_selected <= 1'b0;
      extest_selected <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      mbist_selected <= (instruction_shift == OPCODE_MBIST);
      extest_selected <= (instruction_shift == OPCODE_EXTEST);
    end
  end

  assign select_boundary = (instruction == OPCODE_EXTEST) || (instruction == OPCODE_SAMPLE);
  assign select_idcode = (instruction == OPCODE_IDCODE);
  assign select_status = (instruction == OPCODE_STATUS);
  assign select_mbist_status = (instruction == OPCODE_MBIST_STATUS);
  assign select_snapshot = select_status || select_mbist_status;
  assign next_snapshot = (instruction_shift == OPCODE_STATUS) || (instruction_shift == OPCODE_MBIST_STATUS);

  assign extest = extest_selected;
  assign mbist_request = mbist_selected;

  // SNAPSHOT HANDSHAKE
  // The request toggles at Update-IR into a status instruction and at each Update-DR while one is
  // current. An update while a request is outstanding is kept and sent once the answer is in,
  // because a second toggle would cancel the first before the core has seen it.
  assign update_snapshot = (state == UPDATE_IR && next_snapshot) || (state == UPDATE_DR && select_snapshot);

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
      request_again <= 1'b0;
    end else if (update_snapshot && !outstanding) begin
      request <= !request;
    end else if (update_snapshot) begin
      request_again <= 1'b1;
    end else if (request_again && !outstanding) begin
      request <= !request;
      request_again <= 1'b0;
    end
  end

  sync_2ff u_answer_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (snapshot_answer),
    .data_out (answer)
  );

  // The core's fresh level clears both stages at once when rst_n falls and passes its rise on the
  // second tck edge, so every capture from the reset until that edge is stale. The answer alone can't
  // show it, because it resets low and a request level of 0 then reads as answered.
  sync_2ff u_fresh_sync (
    .clk      (tck),
    .rst_n    (snapshot_fresh),
    .data_in  (1'b1),
    .data_out (fresh)
  );

  assign outstanding = (request != answer);
  assign stale = outstanding || request_again || !fresh;
  assign snapshot_request = request;

  // The core holds both snapshots from its answer until it sees the next request, so they are
  // copied only while no request is outstanding.
  always @(posedge tck) begin
    if (!stale) begin
      status_hold <= status_snapshot;
      mbist_hold <= mbist_snapshot;
    end
  end

  // DATA REGISTERS
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // IDCODE, STATUS and MBIST_STATUS share one shift register, entered at bit 31, 63 or 15.
  // The hold registers lag the answer by one edge, so a fresh capture takes the core's held
  // snapshot itself, which is stable from the answer until the next request.
  always @(posedge tck) begin
    if (state == CAPTURE_DR && select_status) begin
      data_shift <= {stale ? status_hold : status_snapshot, stale};
    end else if (state == CAPTURE_DR && select_mbist_status) begin
      data_shift <= {48'd0, stale ? mbist_hold : mbist_snapshot, stale};
    end else if (state == CAPTURE_DR && select_idcode) begin
      data_shift <= {32'd0, IDCODE};
    end else if (state == SHIFT_DR && (select_idcode || select_snapshot)) begin
      data_shift[63] <= tdi;
      data_shift[62:32] <= data_shift[63:33];
      data_shift[31] <= select_idcode ? tdi : data_shift[32];
      data_shift[30:16] <= data_shift[31:17];
      data_shift[15] <= select_mbist_status ? tdi : data_shift[16];
      data_shift[14:0] <= data_shift[15:1];
    end
  end

  // BOUNDARY CONTROL
  assign boundary_capture = (state == CAPTURE_DR) && select_boundary;
  assign boundary_shift = (state == SHIFT_DR) && select_boundary;
  assign boundary_update = (state == UPDATE_DR) && select_boundary;

  // TDO
  always @(*) begin
    if (state == SHIFT_IR) begin
      shift_out = instruction_shift[0];
    end else if (select_boundary) begin
      shift_out = boundary_serial_out;
    end else if (select_idcode || select_snapshot) begin
      shift_out = data_shift[0];
    end else begin
      shift_out = bypass;
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_value <= 1'b0;
      tdo_drive <= 1'b0;
    end else begin
      tdo_value <= shift_out;
      tdo_drive <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  assign tdo = tdo_value;
  assign tdo_enable = tdo_drive;

endmodule
