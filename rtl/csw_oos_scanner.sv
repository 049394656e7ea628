// Out-of-service owed bit scanner

module csw_oos_scanner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] out_of_service,
  input  logic       hold,
  output logic       scan_valid,
  output logic [5:0] scan_slot
);

  // visit one slot per cycle while any output is out of service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= '0;
    end else if (scan_valid) begin
      if (scan_slot == 6'd35) begin
        scan_slot <= '0;
      end else begin
        scan_slot <= scan_slot + 6'd1;
      end
    end
  end

  // Rest in the cycle of the taken bits, which clear owed bits too
  assign scan_valid = (out_of_service != 8'h00) && !hold;

endmodule
