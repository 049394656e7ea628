// Running adder
module csw_running_adder #(
  parameter int INPUTS = 16,
  parameter int IN_WIDTH = 1,
  parameter int SUM_WIDTH = 5
) (
  input  logic [INPUTS-1:0][IN_WIDTH-1:0]  value,
  output logic [INPUTS-1:0][SUM_WIDTH-1:0] offset,
  output logic [SUM_WIDTH-1:0]             total
);

  localparam int LEVELS = $clog2(INPUTS);

  logic [INPUTS-1:0][SUM_WIDTH-1:0] partial [LEVELS + 1];

  // Widen the inputs
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    assign partial[0][i] = SUM_WIDTH'(value[i]);
  end

  // Add at doubling distances (Kogge-Stone), giving inclusive sums
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < INPUTS; i++) begin : g_sum
      if (i >= (1 << level)) begin : g_add
        assign partial[level + 1][i] = partial[level][i] + partial[level][i - (1 << level)];
      end else begin : g_keep
        assign partial[level + 1][i] = partial[level][i];
      end
    end
  end

  // Shift by one for exclusive sums
  for (genvar i = 0; i < INPUTS; i++) begin : g_offset
    if (i == 0) begin : g_zero
      assign offset[i] = '0;
    end else begin : g_prior
      assign offset[i] = partial[LEVELS][i - 1];
    end
  end

  assign total = partial[LEVELS][INPUTS - 1];

endmodule
