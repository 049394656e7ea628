// Slot scanner for purge and free

module csw_oos_scanner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       any_out_of_service,
  input  logic       free_waiting,
  input  logic       hold_next,
  output logic       scan_valid,
  output logic [5:0] scan_slot
);

  // visit one slot per cycle while a slot can be freed or an output is out of service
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

  // Register the visit flag a cycle ahead, because it steers the access
  // slot that starts the longest path of the cell state. The scanner rests
  // while an offer is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= (any_out_of_service || free_waiting) && !hold_next;
    end
  end

endmodule
