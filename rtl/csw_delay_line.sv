// Delay line wrapper
module csw_delay_line #(
  parameter int STAGES = 4,
  parameter int TRIM_STAGES = 0
) (
  input  logic a,
  output logic y
);

  logic [STAGES+TRIM_STAGES:0] tap;

  assign tap[0] = a;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_stage (
      .A(tap[i]),
      .X(tap[i+1])
    );
  end

  // Trim with the kit's shortest delay cell, which gives about 0.3 ns at
  // slow and 0.1 ns at fast against 0.7 and 0.25 ns for a full stage
  for (genvar i = STAGES; i < STAGES + TRIM_STAGES; i++) begin : g_trim
    sg13g2_dlygate4sd1_1 u_stage (
      .A(tap[i]),
      .X(tap[i+1])
    );
  end

  assign y = tap[STAGES+TRIM_STAGES];

endmodule
