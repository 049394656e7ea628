// Copy line adder
module csw_copy_adder (
  input  logic [7:0][7:0] count,
  input  logic [7:0]      start,
  output logic [7:0][7:0] ahead,
  output logic [7:0]      active,
  output logic [7:0][2:0] low,
  output logic [7:0][2:0] high
);

  logic [7:0][7:0] partial [4];
  logic [7:0]      head [4];
  logic [7:0][7:0] through;

  // Counts are thermometer codes (bit x set when the count exceeds x), so a
  // sum held at eight lines is a small AND-OR and the adder stays shallow.
  function automatic logic [7:0] add_saturated(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] a_ext;
    logic [8:0] b_ext;
    logic [7:0] sum;
    a_ext = {a, 1'b1};
    b_ext = {b, 1'b1};
    for (int x = 0; x < 8; x++) begin
      sum[x] = 1'b0;
      for (int u = 0; u <= x + 1; u++) begin
        sum[x] = sum[x] | (a_ext[u] & b_ext[x + 1 - u]);
      end
    end
    return sum;
  endfunction

  // Convert a thermometer code of 0 to 7 to binary
  function automatic logic [2:0] to_binary(input logic [7:0] code);
    logic [2:0] value;
    value[2] = code[3];
    value[1] = (code[1] && !code[3]) || code[5];
    value[0] = (code[0] && !code[1]) || (code[2] && !code[3]) || (code[4] && !code[5]) || code[6];
    return value;
  endfunction

  // Sum the counts from the start port round to each port, in port order.
  // The scan is circular and restarts at the start port: a sum whose span
  // already holds the start port takes nothing from further back. The
  // start port is known a cycle ahead, so the masks are ready before the
  // counts and the offers need no rotation.
  assign partial[0] = count;
  assign head[0] = start;

  for (genvar level = 0; level < 3; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar p = 0; p < 8; p++) begin : g_sum
      localparam int BEHIND = (p + 8 - DISTANCE) % 8;

      assign partial[level + 1][p] = add_saturated(partial[level][p], head[level][p] ? 8'h00 : partial[level][BEHIND]);
      assign head[level + 1][p] = head[level][p] | head[level][BEHIND];
    end
  end

  assign through = partial[3];

  // Give each port the lines after those ahead of it, cut at line 7
  for (genvar p = 0; p < 8; p++) begin : g_range
    localparam int BEFORE = (p + 7) % 8;

    assign ahead[p] = start[p] ? 8'h00 : through[BEFORE];
    assign active[p] = count[p][0] && !ahead[p][7];
    assign low[p] = to_binary(ahead[p]);
    assign high[p] = to_binary({1'b0, through[p][7:1]});
  end

endmodule
