// Lint views of the kit's pads, since an inout pad pin on a top-level input port is an error in lint.
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadTriOut4mA (
  output pad,
  input  c2p,
  input  c2p_en
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
