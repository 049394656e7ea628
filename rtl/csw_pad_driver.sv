// Output pad driver wrapper
module csw_pad_driver (
  input  logic a,
  output logic y
);

  sg13g2_buf_8 u_cell (
    .A(a),
    .X(y)
  );

endmodule
