// Copy offer concentrator
module csw_copy_concentrator #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            request,
  input  logic [7:0][2:0]       destination,
  input  logic [7:0][WIDTH-1:0] data_in,
  output logic [7:0]            out_valid,
  output logic [7:0][WIDTH-1:0] data_out
);

  localparam int STAGES = 3;

  logic [7:0]            stage_valid [STAGES + 1];
  logic [7:0][2:0]       stage_destination [STAGES + 1];
  logic [7:0][WIDTH-1:0] stage_data [STAGES + 1];
  logic [STAGES-1:0][3:0] conflict;

  assign stage_valid[0] = request;
  assign stage_destination[0] = destination;
  assign stage_data[0] = data_in;

  // Stage s sets bit s of the position to bit s of the destination, lowest bit first
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    for (genvar n = 0; n < 4; n++) begin : g_node
      localparam int LOW = ((n >> s) << (s + 1)) | (n & ((1 << s) - 1));
      localparam int HIGH = LOW | (1 << s);

      logic low_valid;
      logic high_valid;
      logic swap;

      assign low_valid = stage_valid[s][LOW];
      assign high_valid = stage_valid[s][HIGH];
      assign swap = low_valid ? stage_destination[s][LOW][s] : (high_valid && !stage_destination[s][HIGH][s]);
      assign conflict[s][n] = low_valid && high_valid && (stage_destination[s][LOW][s] == stage_destination[s][HIGH][s]);

      assign stage_valid[s + 1][LOW] = swap ? high_valid : low_valid;
      assign stage_valid[s + 1][HIGH] = swap ? low_valid : high_valid;
      assign stage_destination[s + 1][LOW] = swap ? stage_destination[s][HIGH] : stage_destination[s][LOW];
      assign stage_destination[s + 1][HIGH] = swap ? stage_destination[s][LOW] : stage_destination[s][HIGH];
      assign stage_data[s + 1][LOW] = swap ? stage_data[s][HIGH] : stage_data[s][LOW];
      assign stage_data[s + 1][HIGH] = swap ? stage_data[s][LOW] : stage_data[s][HIGH];
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign data_out = stage_data[STAGES];

  // Check that no node is asked for one side twice and every offer reaches its destination
  assert property (@(posedge clk) disable iff (!rst_n) conflict == '0);

  for (genvar i = 0; i < 8; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !out_valid[i] || (stage_destination[STAGES][i] == 3'(i)));
  end

endmodule
