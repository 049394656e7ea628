// Reset synchronizer
module csw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once, release after two edges of the domain's clock
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Pass rst_n straight through in test mode
  // The tester then controls every domain's reset from the pin, and the two
  // flops above can shift on a scan chain without resetting the domain.
  sg13g2_mux2_2 u_bypass (
    .A0(sync_stage2),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
