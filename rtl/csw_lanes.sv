// Recirculation lanes
module csw_lanes #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       loaded,
  input  csw_pkg::copy_t [7:0]       bank,
  input  logic [2:0]                 pass_rotation,
  input  logic [2:0]                 rotation,
  output csw_pkg::copy_t [7:0]       entry,
  output csw_pkg::copy_t [LANES-1:0] lane,
  output logic                       busy
);

  logic [2:0]       shift;
  logic [LANES-1:0] lane_valid;

  // Lanes live in the first bank positions with their output rotated for the pass that left them there
  assign shift = pass_rotation - rotation;

  // Re-rotate lane copies for the new pass; positions beyond LANES never hold a lane copy
  always_comb begin
    entry = '0;
    for (int l = 0; l < LANES; l++) begin
      entry[l] = bank[l];
      entry[l].output_port = bank[l].output_port + shift;
    end
  end

  // Show lane copies with their real output
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      lane[l] = bank[l];
      lane[l].output_port = bank[l].output_port + pass_rotation;
    end

    assign lane_valid[l] = bank[l].valid;
  end

  // Flag occupied lanes from the end of the pass that fills them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (loaded) begin
      busy <= |lane_valid;
    end
  end

endmodule
