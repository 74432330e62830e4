// Link FIFO of 32 tagged words from link_clk to core_clk with Gray pointers.
module link_fifo (
  input         link_clk,
  input         link_rst_n,
  input         core_clk,
  input         core_rst_n,
  input         scan_en,
  input         write_valid,
  input  [35:0] write_word,
  output [5:0]  taken_pointer_link,  // words taken by the core, Gray, in link_clk
  output        read_valid,
  output [35:0] read_word,
  input         read_ready,
  output        read_active,         // read side clocked next cycle
  input         read_held            // the output word is not taken next cycle
);

  reg  [35:0] storage [0:31];
  reg  [5:0]  write_pointer;
  reg  [5:0]  write_gray;

  reg         read_clock_enable;
  reg  [5:0]  read_pointer;
  reg  [5:0]  taken_gray;
  reg         word_valid;
  reg  [35:0] word;

  wire        write_clk;
  wire        read_clk;
  wire        full;
  wire        write_enable;
  wire [5:0]  write_pointer_next;
  wire [5:0]  write_pointer_core;    // Gray, in core_clk
  wire [5:0]  write_pointer_binary;
  wire        empty;
  wire        fetch;
  wire        word_valid_next;
  wire [5:0]  read_pointer_next;
  wire [5:0]  taken_next;

  // WRITE SIDE
  clock_gate u_write_gate (
    .clk         (link_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // A word sent without a credit is dropped here rather than let the write pointer pass the read pointer.
  assign full = (write_gray == {~taken_pointer_link[5:4], taken_pointer_link[3:0]});
  assign write_enable = write_valid && !full;
  assign write_pointer_next = write_pointer + 6'd1;

  always @(posedge write_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer <= 6'd0;
      write_gray <= 6'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[5:1]};
    end
  end

  always @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[4:0]] <= write_word;
    end
  end

  // POINTER CROSSINGS
  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_pointer_sync
      sync_2ff u_write_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (write_gray[i]),
        .data_out (write_pointer_core[i])
      );

      sync_2ff u_taken_sync (
        .clk      (link_clk),
        .rst_n    (link_rst_n),
        .data_in  (taken_gray[i]),
        .data_out (taken_pointer_link[i])
      );
    end
  endgenerate

  // READ SIDE
  // The gate opens a cycle after the synchronised write pointer moves, which delays the first word by a
  // cycle but never a word behind it.
  assign write_pointer_binary = {
    write_pointer_core[5],
    ^write_pointer_core[5:4],
    ^write_pointer_core[5:3],
    ^write_pointer_core[5:2],
    ^write_pointer_core[5:1],
    ^write_pointer_core[5:0]
  };
  assign empty = (read_pointer == write_pointer_binary);
  assign fetch = !empty && (!word_valid || read_ready);
  assign word_valid_next = fetch || (word_valid && !read_ready);
  assign read_pointer_next = fetch ? read_pointer + 6'd1 : read_pointer;

  // A word counts as taken, and its credit goes back, only when the decoder takes it from the output
  // register, so a word held there under BIST hold keeps its credit.
  assign taken_next = read_pointer_next - {5'd0, word_valid_next};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_clock_enable <= 1'b0;
    end else begin
      read_clock_enable <= (!empty || word_valid) && !read_held;
    end
  end

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 6'd0;
      taken_gray <= 6'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      read_pointer <= read_pointer_next;
      taken_gray <= taken_next ^ {1'b0, taken_next[5:1]};
    end
  end

  always @(posedge read_clk) begin
    if (fetch) begin
      word <= storage[read_pointer[4:0]];
    end
  end

  assign read_valid = word_valid;
  assign read_word = word;
  assign read_active = read_clock_enable;

endmodule
