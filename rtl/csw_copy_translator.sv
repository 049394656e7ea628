// Copy trunk number translator
module csw_copy_translator (
  input  logic [2:0] index,
  input  logic [7:0] taken,
  input  logic [7:0] fanout,
  output logic [2:0] output_port,
  output logic [2:0] offset
);

  logic [7:0][2:0] taken_below;
  logic [7:0][2:0] fanout_below;
  logic [7:0]      hit;

  // Count the taken and fanout bits below each output
  for (genvar i = 0; i < 8; i++) begin : g_below
    assign taken_below[i] = 3'($countones(taken & 8'((1 << i) - 1)));
    assign fanout_below[i] = 3'($countones(fanout & 8'((1 << i) - 1)));
  end

  // Pick the taken bit whose rank is the copy index
  for (genvar i = 0; i < 8; i++) begin : g_hit
    assign hit[i] = taken[i] && (taken_below[i] == index);
  end

  always_comb begin
    output_port = '0;
    offset = '0;
    for (int i = 0; i < 8; i++) begin
      output_port = output_port | (hit[i] ? 3'(i) : 3'd0);
      offset = offset | (hit[i] ? fanout_below[i] : 3'd0);
    end
  end

endmodule
