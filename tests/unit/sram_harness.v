// Drives one SRAM wrapper against a reference array and runs its collar.
module sram_harness #(
  parameter ADDR_WIDTH = 9,
  parameter DATA_WIDTH = 64
) (
  input clk,
  input rst_n
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  reg                   select;
  reg                   write;
  reg  [ADDR_WIDTH-1:0] address;
  reg  [DATA_WIDTH-1:0] write_data;
  reg  [DATA_WIDTH-1:0] write_mask;
  reg                   bist_run;
  wire [DATA_WIDTH-1:0] read_data;
  wire                  bist_done;
  wire                  bist_fail;

  reg  [DATA_WIDTH-1:0] reference [0:DEPTH-1];
  reg  [DATA_WIDTH-1:0] expected_pipe [0:1];
  reg                   pending_pipe [0:1];
  reg  [DATA_WIDTH-1:0] expected_hold;
  reg                   hold_known;
  integer               checks;
  integer               errors;

  generate
    if (ADDR_WIDTH == 11) begin : g_2048x64
      sram_2048x64 u_sram (
        .clk (clk), .rst_n (rst_n), .select (select), .write (write), .address (address),
        .write_data (write_data), .write_mask (write_mask), .read_data (read_data),
        .bist_run (bist_run), .bist_done (bist_done), .bist_fail (bist_fail)
      );
    end else if (ADDR_WIDTH == 9) begin : g_512x64
      sram_512x64 u_sram (
        .clk (clk), .rst_n (rst_n), .select (select), .write (write), .address (address),
        .write_data (write_data), .write_mask (write_mask), .read_data (read_data),
        .bist_run (bist_run), .bist_done (bist_done), .bist_fail (bist_fail)
      );
    end else begin : g_256x48
      sram_256x48 u_sram (
        .clk (clk), .rst_n (rst_n), .select (select), .write (write), .address (address),
        .write_data (write_data), .write_mask (write_mask), .read_data (read_data),
        .bist_run (bist_run), .bist_done (bist_done), .bist_fail (bist_fail)
      );
    end
  endgenerate

  initial begin
    select = 1'b0;
    write = 1'b0;
    address = {ADDR_WIDTH{1'b0}};
    write_data = {DATA_WIDTH{1'b0}};
    write_mask = {DATA_WIDTH{1'b0}};
    bist_run = 1'b0;
    pending_pipe[0] = 1'b0;
    pending_pipe[1] = 1'b0;
    hold_known = 1'b0;
    checks = 0;
    errors = 0;
  end

  function [DATA_WIDTH-1:0] random_word;
    input dummy;
    integer i;
    begin
      for (i = 0; i < DATA_WIDTH; i = i + 32) begin
        random_word = {random_word, $random};
      end
    end
  endfunction

  task check;
    input condition;
    input [8*64-1:0] what;
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("FAIL %0dx%0d %0s at %0t", DEPTH, DATA_WIDTH, what, $time);
        end
      end
    end
  endtask

  // One access per cycle, driven and checked on the falling edge
  task cycle;
    input                  do_select;
    input                  do_write;
    input [ADDR_WIDTH-1:0] addr;
    input [DATA_WIDTH-1:0] data;
    input [DATA_WIDTH-1:0] mask;
    input                  track;
    begin
      @(negedge clk);
      if (track && pending_pipe[1]) begin
        expected_hold = expected_pipe[1];
        hold_known = 1'b1;
      end
      if (track && hold_known) begin
        check(read_data === expected_hold, "read data");
      end
      pending_pipe[1] = pending_pipe[0];
      expected_pipe[1] = expected_pipe[0];
      pending_pipe[0] = track && do_select && !do_write;
      expected_pipe[0] = reference[addr];
      if (track && do_select && do_write) begin
        reference[addr] = (reference[addr] & ~mask) | (data & mask);
      end
      select = do_select;
      write = do_write;
      address = addr;
      write_data = data;
      write_mask = mask;
    end
  endtask

  task run_functional;
    input integer count;
    integer i;
    begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        cycle(1'b1, 1'b1, i, random_word(0), {DATA_WIDTH{1'b1}}, 1'b1);
      end
      for (i = 0; i < count; i = i + 1) begin
        cycle($random, $random, $random, random_word(0), random_word(0), 1'b1);
      end
      for (i = 0; i < 3; i = i + 1) begin
        cycle(1'b0, 1'b0, 0, 0, 0, 1'b1);
      end
    end
  endtask

  // Functional requests keep arriving during the run and must be ignored
  task run_bist;
    input   expect_fail;
    integer cycles;
    integer i;
    begin
      @(negedge clk);
      bist_run = 1'b1;
      cycles = 0;
      while (!bist_done && cycles < 12 * DEPTH) begin
        cycle($random, $random, $random, random_word(0), random_word(0), 1'b0);
        cycles = cycles + 1;
      end
      check(bist_done === 1'b1, "run finished");
      check(cycles >= 10 * DEPTH && cycles <= 10 * DEPTH + 8, "run length");
      check(bist_fail === expect_fail, "run result");
      $display("BIST %0dx%0d: %0d cycles, fail %b", DEPTH, DATA_WIDTH, cycles, bist_fail);
      select = 1'b0;
      bist_run = 1'b0;
      cycle(1'b0, 1'b0, 0, 0, 0, 1'b0);
      check(bist_done === 1'b0, "done cleared");
      check(bist_fail === expect_fail, "result held");
      if (!expect_fail) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
          reference[i] = {DATA_WIDTH{1'b0}};
        end
        hold_known = 1'b0;
        pending_pipe[0] = 1'b0;
        pending_pipe[1] = 1'b0;
        for (i = 0; i < 64; i = i + 1) begin
          cycle(1'b1, 1'b0, $random, 0, 0, 1'b1);
        end
        run_functional(256);
      end
    end
  endtask

endmodule
