// Scan clock gate model

// The kit's Liberty gives this cell no function, so the shift simulation
// models it here: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
