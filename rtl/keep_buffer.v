// Kept buffer that holds a net open for later stitching.
module keep_buffer (
  input  in,
  output out
);

  (* keep *)
  sg13g2_buf_1 u_cell (
    .A (in),
    .X (out)
  );

endmodule
