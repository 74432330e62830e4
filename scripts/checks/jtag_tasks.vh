  // TAP ACCESS
  localparam real TCK_HALF_PERIOD = 50.0;

  reg tdo_unknown_in_shift = 1'b0;

  // tms and tdi change just after the falling edge of tck, and tdo is taken just before the rising edge.
  task tap_step(input tms_value, input tdi_value, output tdo_value);
    begin
      tck = 1'b0;
      #1.0;
      tms = tms_value;
      tdi = tdi_value;
      #(TCK_HALF_PERIOD - 1.0);
      tdo_value = tdo;
      tck = 1'b1;
      #(TCK_HALF_PERIOD);
    end
  endtask

  task tap_move(input tms_value);
    reg unused;
    begin
      tap_step(tms_value, 1'b0, unused);
    end
  endtask

  task tap_idle(input integer cycles);
    integer index;
    begin
      for (index = 0; index < cycles; index = index + 1) tap_move(1'b0);
    end
  endtask

  task tap_reset_by_tms;
    integer index;
    begin
      for (index = 0; index < 5; index = index + 1) tap_move(1'b1);
      tap_move(1'b0);
    end
  endtask

  // Shift from Shift-IR or Shift-DR and leave with the last bit; every bit out must be 0 or 1.
  task tap_shift(input integer length, input [127:0] data_in, output [127:0] data_out);
    integer index;
    reg bit_out;
    begin
      data_out = 128'd0;
      for (index = 0; index < length; index = index + 1) begin
        tap_step(index == length - 1, data_in[index], bit_out);
        data_out[index] = bit_out;
        if (bit_out !== 1'b0 && bit_out !== 1'b1) tdo_unknown_in_shift = 1'b1;
      end
      tap_move(1'b1);
      tap_move(1'b0);
    end
  endtask

  task tap_ir_scan(input integer length, input [127:0] code, output [127:0] captured);
    begin
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_shift(length, code, captured);
    end
  endtask

  task tap_dr_scan(input integer length, input [127:0] data_in, output [127:0] data_out);
    begin
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_shift(length, data_in, data_out);
    end
  endtask
