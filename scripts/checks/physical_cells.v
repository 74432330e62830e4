// Cells that the layout adds and the kit's simulation models leave out; they have no function.
module bondpad_70x70 (pad);
  inout pad;
endmodule
