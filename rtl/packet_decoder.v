// Packet decoder: pass accounting, job contexts, table and register writes.
module packet_decoder (
  input         core_clk,
  input         core_rst_n,
  input         scan_en,
  output        core_ready,

  input         read_valid,
  input  [35:0] read_word,
  input         read_active,
  output        read_ready,
  output        read_held,           // the word at the FIFO output stays there next cycle

  input         bist_hold,
  input         job_done,
  input         setup_done,
  output        pass_in_progress,
  output        decoder_idle,

  output        pixel_valid,
  output [31:0] pixel_data,
  input         pixel_ready,
  input         pixel_blocked,
  output        pixel_job_first,
  output [2:0]  job_ink,
  output [9:0]  job_tile,
  output        job_first_of_tile,
  output        job_last_of_tile,
  output        job_first_of_pass,
  output        job_last_of_pass,
  output [15:0] pass_number,
  output [15:0] pass_base,
  output [1:0]  pass_log2n,
  output [5:0]  pass_inks,
  output [10:0] pass_width,
  output        pass_first,

  output        nozzle_write_valid,
  output [7:0]  nozzle_write_address,
  output [47:0] nozzle_write_data,
  output        mask_write_valid,
  output [8:0]  mask_write_address,
  output [63:0] mask_write_data,

  output        register_write_valid,
  output [7:0]  register_write_address,
  output [7:0]  register_write_data,

  output        packet_error_event,
  output        rejected_event
);

  localparam [2:0] TAG_DISCARD  = 3'd0;
  localparam [2:0] TAG_REGISTER = 3'd1;
  localparam [2:0] TAG_NOZZLE   = 3'd2;
  localparam [2:0] TAG_MASK     = 3'd3;
  localparam [2:0] TAG_PASS     = 3'd4;
  localparam [2:0] TAG_PIXEL    = 3'd5;

  // FREE-RUNNING CONTROL
  reg         ready;
  reg         decoder_clock_enable;
  reg         job_done_seen;
  reg         setup_done_seen;

  // PACKET STATE
  reg         packet_rejected;     // table write or pass start that met a pass in progress
  reg         table_high;          // next entry word is the high one
  reg         table_entry_seen;    // an entry of this packet has gone by
  reg         table_past_end;
  reg  [8:0]  table_address;
  reg  [31:0] table_low;
  reg  [31:0] table_high_data;
  reg         nozzle_write;
  reg         mask_write;

  reg         register_write;
  reg  [7:0]  register_address;
  reg  [7:0]  register_data;
  reg         error_event;
  reg         reject_event;

  // PASS AND JOB STATE
  reg         pass_active;
  reg  [15:0] number;
  reg  [15:0] base;
  reg  [1:0]  log2n;
  reg  [5:0]  inks;
  reg  [10:0] width;
  reg         first_pass;
  reg  [9:0]  last_tile;           // width - 1
  reg  [9:0]  word_in_job;
  reg  [2:0]  ink;
  reg  [9:0]  tile;
  reg         first_of_tile;
  reg         last_of_tile;
  reg         first_of_pass;
  reg         last_of_pass;
  reg  [3:0]  jobs_in_flight;
  reg  [2:0]  passes_waiting_setup;

  reg         pixel_out_valid;
  reg  [31:0] pixel_out_data;
  reg         pixel_out_first;

  wire        decoder_clk;
  wire        word_first;
  wire [2:0]  word_tag;
  wire [31:0] word_data;
  wire        tag_register;
  wire        tag_table;
  wire        tag_nozzle;
  wire        tag_pass;
  wire        tag_pixel;
  wire        tag_discard;
  wire        word_rejected;
  wire        tables_quiet;
  wire        output_free;
  wire        hold_new;
  reg         word_ready;
  wire        take;
  wire        take_pixel;
  wire        take_table_first;
  wire        take_table_entry;
  wire        take_pass_first;
  wire        take_pass_second;
  wire        table_at_end;
  wire [10:0] start_width;
  wire [5:0]  start_inks;
  wire        start_valid;
  wire        pass_accept;
  wire        job_end;
  wire [2:0]  lowest_ink;
  wire        single_ink;
  wire [5:0]  inks_above;
  wire [2:0]  next_ink;
  wire        next_ink_last;
  wire [9:0]  next_tile;
  wire        job_handed_over;

  // INK ORDER
  function [2:0] lowest_set;
    input [5:0] bits;
    begin
      casez (bits)
        6'b?????1: lowest_set = 3'd0;
        6'b????10: lowest_set = 3'd1;
        6'b???100: lowest_set = 3'd2;
        6'b??1000: lowest_set = 3'd3;
        6'b?10000: lowest_set = 3'd4;
        default:   lowest_set = 3'd5;
      endcase
    end
  endfunction

  function [5:0] above;
    input [2:0] index;
    begin
      above = 6'b111110 << index;
    end
  endfunction

  // FREE-RUNNING CONTROL
  // The decoder clock runs whenever the FIFO may present a word, a pixel word waits, or a done pulse has
  // to be counted; each of these is known a cycle before the edge that acts on it. It stops while a pixel
  // word waits at the FIFO behind a held pixel output and the halftone buffers stay full through the next
  // cycle, since neither word can move before the edge after that.
  assign read_held = read_valid && word_tag == TAG_PIXEL && pass_active && pixel_out_valid && pixel_blocked;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      decoder_clock_enable <= 1'b0;
      job_done_seen <= 1'b0;
      setup_done_seen <= 1'b0;
    end else begin
      ready <= 1'b1;
      decoder_clock_enable <= ((read_active || pixel_out_valid) && !read_held) || job_done || setup_done;
      job_done_seen <= job_done;
      setup_done_seen <= setup_done;
    end
  end

  clock_gate u_decoder_gate (
    .clk         (core_clk),
    .enable      (decoder_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  // WORD FIELDS
  assign word_first = read_word[35];
  assign word_tag = read_word[34:32];
  assign word_data = read_word[31:0];
  assign tag_register = (word_tag == TAG_REGISTER);
  assign tag_nozzle = (word_tag == TAG_NOZZLE);
  assign tag_table = tag_nozzle || (word_tag == TAG_MASK);
  assign tag_pass = (word_tag == TAG_PASS);
  assign tag_pixel = (word_tag == TAG_PIXEL);
  assign tag_discard = (word_tag == TAG_DISCARD);

  // TAKE DECISION
  assign word_rejected = word_first ? pass_active : packet_rejected;
  assign tables_quiet = (jobs_in_flight == 4'd0) && (passes_waiting_setup == 3'd0);
  assign output_free = !pixel_out_valid || pixel_ready;
  assign hold_new = bist_hold && !pass_active && word_first;

  always @(*) begin
    if (tag_pixel && pass_active) begin
      word_ready = output_free;
    end else if (tag_table && !word_rejected) begin
      word_ready = tables_quiet;
    end else begin
      word_ready = 1'b1;
    end
  end

  assign read_ready = word_ready && !hold_new;
  assign take = read_valid && read_ready;
  assign take_pixel = take && tag_pixel && pass_active;
  assign take_table_first = take && tag_table && word_first;
  assign take_table_entry = take && tag_table && !word_first && !packet_rejected;
  assign take_pass_first = take && tag_pass && word_first;
  assign take_pass_second = take && tag_pass && !word_first && !packet_rejected;

  // PASS START CHECK
  assign start_width = word_data[10:0];
  assign start_inks = word_data[21:16];
  assign start_valid = (start_width != 11'd0) && !(start_width[10] && (start_width[9:0] != 10'd0)) &&
                       (start_inks != 6'd0);
  assign pass_accept = take_pass_second && start_valid;

  // NEXT JOB
  assign job_end = take_pixel && (word_in_job == 10'd1023);
  assign lowest_ink = lowest_set(inks);
  assign single_ink = ((inks & (inks - 6'd1)) == 6'd0);
  assign inks_above = inks & above(ink);
  assign next_ink = lowest_set(inks_above);
  assign next_ink_last = ((inks & above(next_ink)) == 6'd0);
  assign next_tile = tile + 10'd1;

  // PACKET STATE
  always @(posedge decoder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_rejected <= 1'b0;
      table_high <= 1'b0;
      table_entry_seen <= 1'b0;
      table_past_end <= 1'b0;
      nozzle_write <= 1'b0;
      mask_write <= 1'b0;
      register_write <= 1'b0;
      error_event <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      if (take_table_first || take_pass_first) begin
        packet_rejected <= pass_active;
      end

      if (take_table_first) begin
        table_high <= 1'b0;
        table_entry_seen <= 1'b0;
        table_past_end <= 1'b0;
      end else if (take_table_entry) begin
        table_high <= !table_high;
        if (!table_high) begin
          table_entry_seen <= 1'b1;
          if (table_entry_seen && table_at_end) begin
            table_past_end <= 1'b1;
          end
        end
      end

      nozzle_write <= take_table_entry && table_high && !table_past_end && tag_nozzle;
      mask_write <= take_table_entry && table_high && !table_past_end && !tag_nozzle;
      register_write <= take && tag_register;

      error_event <= (take && tag_discard && word_first) ||
                     (take && tag_pixel && !pass_active) ||
                     (take_table_entry && table_high && table_past_end) ||
                     (take_pass_second && !start_valid);
      reject_event <= (take_table_first || take_pass_first) && pass_active;
    end
  end

  // TABLE ENTRIES
  // The address steps when the low word of the next entry arrives, so it still holds during the write pulse.
  assign table_at_end = (table_address[7:0] == 8'hff) && (tag_nozzle || table_address[8]);

  always @(posedge decoder_clk) begin
    if (take_table_first) begin
      table_address <= {word_data[8] && !tag_nozzle, word_data[7:0]};
    end else if (take_table_entry) begin
      if (!table_high) begin
        table_low <= word_data;
        if (table_entry_seen) begin
          table_address <= table_address + 9'd1;
        end
      end else begin
        table_high_data <= word_data;
      end
    end
  end

  // REGISTER WRITES
  always @(posedge decoder_clk) begin
    if (take && tag_register) begin
      register_address <= word_data[31:24];
      register_data <= word_data[7:0];
    end
  end

  // PASS CONTEXT
  always @(posedge decoder_clk) begin
    if (take_pass_first && !pass_active) begin
      number <= word_data[15:0];
      base <= word_data[31:16];
    end

    if (pass_accept) begin
      width <= start_width;
      inks <= start_inks;
      log2n <= word_data[25:24];
      first_pass <= word_data[31];
      last_tile <= start_width[9:0] - 10'd1;
    end
  end

  // JOB SEQUENCE
  always @(posedge decoder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_active <= 1'b0;
    end else if (pass_accept) begin
      pass_active <= 1'b1;
    end else if (job_end && last_of_pass) begin
      pass_active <= 1'b0;
    end
  end

  always @(posedge decoder_clk) begin
    if (pass_accept) begin
      word_in_job <= 10'd0;
      ink <= lowest_set(start_inks);
      tile <= 10'd0;
      first_of_tile <= 1'b1;
      last_of_tile <= ((start_inks & (start_inks - 6'd1)) == 6'd0);
      first_of_pass <= 1'b1;
      last_of_pass <= ((start_inks & (start_inks - 6'd1)) == 6'd0) && (start_width == 11'd1);
    end else if (take_pixel) begin
      word_in_job <= word_in_job + 10'd1;
      if (job_end) begin
        first_of_pass <= 1'b0;
        if (last_of_tile) begin
          ink <= lowest_ink;
          tile <= next_tile;
          first_of_tile <= 1'b1;
          last_of_tile <= single_ink;
          last_of_pass <= single_ink && (next_tile == last_tile);
        end else begin
          ink <= next_ink;
          first_of_tile <= 1'b0;
          last_of_tile <= next_ink_last;
          last_of_pass <= next_ink_last && (tile == last_tile);
        end
      end
    end
  end

  // PIXEL OUTPUT
  always @(posedge decoder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_out_valid <= 1'b0;
    end else begin
      pixel_out_valid <= take_pixel || (pixel_out_valid && !pixel_ready);
    end
  end

  always @(posedge decoder_clk) begin
    if (take_pixel) begin
      pixel_out_data <= word_data;
      pixel_out_first <= (word_in_job == 10'd0);
    end
  end

  // JOBS AND SETUP FRAMES OUTSTANDING
  assign job_handed_over = pixel_out_valid && pixel_ready && pixel_out_first;

  always @(posedge decoder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      jobs_in_flight <= 4'd0;
      passes_waiting_setup <= 3'd0;
    end else begin
      jobs_in_flight <= jobs_in_flight + {3'd0, job_handed_over} - {3'd0, job_done_seen};
      passes_waiting_setup <= passes_waiting_setup + {2'd0, pass_accept} - {2'd0, setup_done_seen};
    end
  end

  // OUTPUTS
  assign core_ready = ready;
  assign pass_in_progress = pass_active;
  // A packet already begun is finished under BIST hold, so the core is not idle while its next word waits.
  assign decoder_idle = !pass_active && (jobs_in_flight == 4'd0) && !(read_valid && !word_first);

  assign pixel_valid = pixel_out_valid;
  assign pixel_data = pixel_out_data;
  assign pixel_job_first = pixel_out_first;
  assign job_ink = ink;
  assign job_tile = tile;
  assign job_first_of_tile = first_of_tile;
  assign job_last_of_tile = last_of_tile;
  assign job_first_of_pass = first_of_pass;
  assign job_last_of_pass = last_of_pass;
  assign pass_number = number;
  assign pass_base = base;
  assign pass_log2n = log2n;
  assign pass_inks = inks;
  assign pass_width = width;
  assign pass_first = first_pass;

  assign nozzle_write_valid = nozzle_write;
  assign nozzle_write_address = table_address[7:0];
  assign nozzle_write_data = {table_high_data[15:0], table_low};
  assign mask_write_valid = mask_write;
  assign mask_write_address = table_address;
  assign mask_write_data = {table_high_data, table_low};

  assign register_write_valid = register_write;
  assign register_write_address = register_address;
  assign register_write_data = register_data;

  assign packet_error_event = error_event;
  assign rejected_event = reject_event;

endmodule
