// Copy line adder
module csw_copy_adder (
  input  logic [7:0][7:0] count,
  output logic [7:0][7:0] ahead,
  output logic [7:0]      active,
  output logic [7:0][2:0] low,
  output logic [7:0][2:0] high,
  output logic [7:0][2:0] rank
);

  logic [7:0][7:0] partial [4];
  logic [7:0]      offering;
  logic [2:0]      rank_total;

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

  // Sum the counts of the ports ahead of each one, starting port first
  assign partial[0] = count;

  for (genvar level = 0; level < 3; level++) begin : g_level
    for (genvar q = 0; q < 8; q++) begin : g_sum
      if (q >= (1 << level)) begin : g_add
        assign partial[level + 1][q] = add_saturated(partial[level][q], partial[level][q - (1 << level)]);
      end else begin : g_keep
        assign partial[level + 1][q] = partial[level][q];
      end
    end
  end

  // Give each port the lines after those ahead of it, cut at line 7
  for (genvar q = 0; q < 8; q++) begin : g_range
    if (q == 0) begin : g_first
      assign ahead[q] = '0;
    end else begin : g_rest
      assign ahead[q] = partial[3][q - 1];
    end

    assign offering[q] = count[q][0];
    assign active[q] = count[q][0] && !ahead[q][7];
    assign low[q] = to_binary(ahead[q]);
    assign high[q] = partial[3][q][7] ? 3'd7 : to_binary(partial[3][q]) - 3'd1;
  end

  // Rank the offering ports. Every offering port ahead of an active one is
  // active too, so this is also the rank among the active ports.
  csw_running_adder #(
    .INPUTS(8),
    .IN_WIDTH(1),
    .SUM_WIDTH(3)
  ) u_rank (
    .value(offering),
    .offset(rank),
    .total(rank_total)
  );

endmodule
