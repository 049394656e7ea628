// Payload crossbar
module csw_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][31:0] rd_data,
  input  logic [7:0]       rd_data_valid,
  input  logic [7:0][2:0]  rd_data_output,
  output logic [7:0]       xbar_valid,
  output logic [7:0][31:0] xbar_data
);

  logic [7:0][7:0] hit;

  // Steer each buffer's read word to the output that asked for it
  for (genvar j = 0; j < 8; j++) begin : g_output
    for (genvar i = 0; i < 8; i++) begin : g_input
      assign hit[j][i] = rd_data_valid[i] && (rd_data_output[i] == 3'(j));
    end

    always_comb begin
      xbar_data[j] = '0;
      for (int i = 0; i < 8; i++) begin
        xbar_data[j] = xbar_data[j] | (hit[j][i] ? rd_data[i] : 32'h0);
      end
    end

    assign xbar_valid[j] = hit[j] != 8'h00;
  end

  // Check that one output is served by one buffer at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 8; j++) begin
        assert ((hit[j] & (hit[j] - 8'd1)) == 8'h00)
          else $error("output %0d read from two buffers at once", j);
      end
    end
  end

endmodule
