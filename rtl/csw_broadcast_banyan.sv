// Broadcast banyan with interval splitting
module csw_broadcast_banyan #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            in_valid,
  input  logic [7:0][2:0]       in_low,
  input  logic [7:0][2:0]       in_high,
  input  logic [7:0][WIDTH-1:0] data_in,
  output logic [7:0]            out_valid,
  output logic [7:0][WIDTH-1:0] data_out
);

  localparam int STAGES = 3;

  logic [7:0]            stage_valid [STAGES + 1];
  logic [7:0][2:0]       stage_low [STAGES + 1];
  logic [7:0][2:0]       stage_high [STAGES + 1];
  logic [7:0][WIDTH-1:0] stage_data [STAGES + 1];
  logic [STAGES-1:0][3:0] conflict;

  assign stage_valid[0] = in_valid;
  assign stage_low[0] = in_low;
  assign stage_high[0] = in_high;
  assign stage_data[0] = data_in;

  // Stage s routes on address bit 2-s, most significant first. An interval
  // whose ends differ in that bit is split at the boundary and sent both ways.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BIT = STAGES - 1 - s;
    localparam logic [2:0] BELOW = 3'((1 << BIT) - 1);

    for (genvar n = 0; n < 4; n++) begin : g_node
      localparam int LOW = ((n >> BIT) << (BIT + 1)) | (n & ((1 << BIT) - 1));
      localparam int HIGH = LOW | (1 << BIT);

      logic [1:0]       want_upper;
      logic [1:0]       want_lower;
      logic [1:0][2:0]  low_in;
      logic [1:0][2:0]  high_in;
      logic [1:0]       take;
      logic [1:0][2:0]  upper_high;
      logic [1:0][2:0]  lower_low;

      assign low_in[0] = stage_low[s][LOW];
      assign low_in[1] = stage_low[s][HIGH];
      assign high_in[0] = stage_high[s][LOW];
      assign high_in[1] = stage_high[s][HIGH];

      // Decide each input's directions and its split interval ends
      for (genvar k = 0; k < 2; k++) begin : g_input
        localparam int POSITION = (k == 0) ? LOW : HIGH;

        assign want_upper[k] = stage_valid[s][POSITION] && !low_in[k][BIT];
        assign want_lower[k] = stage_valid[s][POSITION] && high_in[k][BIT];
        assign upper_high[k] = high_in[k][BIT] ? ((high_in[k] & ~BELOW) ^ (3'(1 << BIT) | BELOW)) : high_in[k];
        assign lower_low[k] = low_in[k][BIT] ? low_in[k] : (low_in[k] & ~BELOW) | 3'(1 << BIT);
      end

      // Upper output takes the interval part with the bit clear, lower the part with it set
      assign take[0] = !want_upper[0];
      assign take[1] = !want_lower[0];
      assign conflict[s][n] = (want_upper[0] && want_upper[1]) || (want_lower[0] && want_lower[1]);

      assign stage_valid[s + 1][LOW] = want_upper[0] || want_upper[1];
      assign stage_low[s + 1][LOW] = take[0] ? low_in[1] : low_in[0];
      assign stage_high[s + 1][LOW] = take[0] ? upper_high[1] : upper_high[0];
      assign stage_data[s + 1][LOW] = take[0] ? stage_data[s][HIGH] : stage_data[s][LOW];

      assign stage_valid[s + 1][HIGH] = want_lower[0] || want_lower[1];
      assign stage_low[s + 1][HIGH] = take[1] ? lower_low[1] : lower_low[0];
      assign stage_high[s + 1][HIGH] = take[1] ? high_in[1] : high_in[0];
      assign stage_data[s + 1][HIGH] = take[1] ? stage_data[s][HIGH] : stage_data[s][LOW];
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign data_out = stage_data[STAGES];

  // Check that no node output is wanted twice and every copy ends on its own line
  assert property (@(posedge clk) disable iff (!rst_n) conflict == '0);

  for (genvar i = 0; i < 8; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !out_valid[i] || ((stage_low[STAGES][i] == 3'(i)) && (stage_high[STAGES][i] == 3'(i))));
  end

endmodule
