// Nozzle table of 256 entries of 48 bits: failure flags for the mask unit, trims for the setup frame.
module nozzle_table (
  input         core_clk,
  input         core_rst_n,
  input         scan_en,

  // decoder writes
  input         nozzle_write_valid,
  input  [7:0]  nozzle_write_address,
  input  [47:0] nozzle_write_data,

  // mask unit lookups, always served in their own cycle
  input         mask_active,
  input         lookup_read,
  input  [4:0]  lookup_address,

  // setup frame reads
  input         setup_read_request,
  input  [7:0]  setup_read_address,
  output        setup_read_grant,

  output [47:0] read_data,

  // memory BIST
  input         bist_run,
  output        bist_done,
  output        bist_fail
);

  // WRITE STAGE
  reg        write_valid;
  reg [7:0]  write_address;
  reg [47:0] write_data;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= nozzle_write_valid;
  end

  always @(posedge core_clk) begin
    if (nozzle_write_valid) begin
      write_address <= nozzle_write_address;
      write_data <= nozzle_write_data;
    end
  end

  // UNIT CLOCK GATE
  wire table_clk;
  reg  table_enable;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      table_enable <= 1'b0;
    else
      table_enable <= nozzle_write_valid | write_valid | mask_active | setup_read_request | bist_run;
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // PORT
  assign setup_read_grant = table_enable & setup_read_request & ~write_valid & ~lookup_read;

  wire [7:0] address = write_valid ? write_address :
                       lookup_read ? {3'd0, lookup_address} : setup_read_address;

  sram_256x48 u_memory (
    .clk        (table_clk),
    .rst_n      (core_rst_n),
    .select     (write_valid | lookup_read | setup_read_grant),
    .write      (write_valid),
    .address    (address),
    .write_data (write_data),
    .write_mask ({48{1'b1}}),
    .read_data  (read_data),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Table writes arrive only while no job is in flight.
  always @(posedge table_clk) begin
    assert (!(write_valid && lookup_read));
  end

endmodule
