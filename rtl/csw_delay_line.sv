// Delay line wrapper
module csw_delay_line #(
  parameter int STAGES = 4
) (
  input  logic a,
  output logic y
);

  logic [STAGES:0] tap;

  assign tap[0] = a;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_stage (
      .A(tap[i]),
      .X(tap[i+1])
    );
  end

  assign y = tap[STAGES];

endmodule
