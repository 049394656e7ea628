// Cell header HEC

module csw_hec (
  input  logic [31:0] header,
  output logic [7:0]  hec
);

  logic [7:0] crc;

  // divide by x^8 + x^2 + x + 1, first header bit first
  always_comb begin
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ header[i]) ? 8'h07 : 8'h00);
    end
  end

  // add the coset
  assign hec = crc ^ 8'h55;

endmodule
