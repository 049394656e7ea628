// Saturating read-to-clear event counter
module csw_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  clear,
  input  logic [15:0]           clear_value,
  output logic [15:0]           count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(step);

  // The clear value already holds the events counted since the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= clear_value;
    end else if (step != '0) begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
