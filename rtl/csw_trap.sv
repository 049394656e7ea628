// Trap after the sorter
module csw_trap (
  input  logic [15:0]           held,
  input  csw_pkg::copy_t [15:0] element,
  input  logic [7:0]            open_mask,
  input  logic [7:0]            out_of_service,
  output logic [15:0]           win,
  output logic [15:0]           lose,
  output logic [15:0]           hold_back,
  output logic [15:0]           discard
);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic first;
      logic ready;

      // Find the head of each output group by comparing with the neighbour above
      if (i == 0) begin
        first = 1'b1;
      end else begin
        first = (element[i - 1].output_port != element[i].output_port) || held[i - 1] || !element[i - 1].valid;
      end
      ready = element[i].valid && !out_of_service[element[i].output_port];

      // Classify; out-of-service outputs discard even held copies
      discard[i] = element[i].valid && out_of_service[element[i].output_port];
      hold_back[i] = ready && held[i];
      win[i] = ready && !held[i] && first && open_mask[element[i].output_port];
      lose[i] = ready && !held[i] && !(first && open_mask[element[i].output_port]);
    end
  end

endmodule
