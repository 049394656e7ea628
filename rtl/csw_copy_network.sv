// Copy network
module csw_copy_network (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           offer_valid,
  input  logic [7:0][7:0]      offer_bits,
  input  logic [7:0][5:0]      offer_slot,
  input  logic [7:0][9:0]      offer_stamp,
  input  logic [7:0][7:0]      offer_fanout,
  input  logic [7:0][8:0]      offer_base,
  input  logic [7:0][3:0]      offer_pt_clp,
  input  logic                 offer_commit,
  input  logic [2:0]           start_port,
  output logic [7:0][7:0]      offer_taken,
  output csw_pkg::copy_t [7:0] copies,
  output logic                 copies_valid_strobe,
  output logic                 busy
);

  // offers in port order
  logic [7:0][7:0] port_bits;
  logic [7:0][7:0] port_count;
  logic [7:0]      port_offering;
  logic [7:0]      port_start;
  logic [7:0][7:0] port_ahead;
  logic [7:0]      port_active;
  logic [7:0][2:0] port_low;
  logic [7:0][2:0] port_high;
  logic [7:0][7:0] port_taken;

  // offering ports in order from the start port
  logic [7:0][2:0] order_port;
  logic [7:0]      order_offering;
  logic [7:0][2:0] order_rank;
  logic [2:0]      order_total;

  // concentrated offers
  logic [7:0]      packed_valid;
  logic [7:0][2:0] packed_port;

  // registered pass
  logic            pass_valid;
  logic [7:0]      pass_valid_input;
  logic [7:0][2:0] pass_port;
  logic [7:0][2:0] pass_low;
  logic [7:0][2:0] pass_high;
  logic [7:0][5:0] pass_data;

  // copy lines
  logic [7:0]      line_valid;
  logic [7:0][5:0] line_data;
  logic [7:0][2:0] line_port;
  logic [7:0][2:0] line_index;
  logic [7:0][2:0] line_output;
  logic [7:0][2:0] line_offset;
  csw_pkg::copy_t [7:0] line_copy;

  // registered lines, each address still without its offset
  csw_pkg::copy_t [7:0] line_held;
  logic [7:0][2:0]      offset_held;

  // Count each offer as a thermometer code by sorting its bits, ones
  // first, through an odd-even merge network of AND and OR gates. Each
  // entry is a compared pair of bit positions in octal, the first entry
  // lowest.
  localparam int SORT_PAIRS = 19;
  localparam logic [SORT_PAIRS-1:0][5:0] SORT_PAIR = {
    6'o56, 6'o34, 6'o12, 6'o35, 6'o24, 6'o37, 6'o26, 6'o15, 6'o04, 6'o56, 6'o12, 6'o57, 6'o46, 6'o13, 6'o02, 6'o67, 6'o45, 6'o23, 6'o01
  };

  function automatic logic [7:0] count_code(input logic [7:0] bits);
    logic [7:0] code;
    logic       upper;
    code = bits;
    for (int c = 0; c < SORT_PAIRS; c++) begin
      upper = code[SORT_PAIR[c][5:3]] | code[SORT_PAIR[c][2:0]];
      code[SORT_PAIR[c][2:0]] = code[SORT_PAIR[c][5:3]] & code[SORT_PAIR[c][2:0]];
      code[SORT_PAIR[c][5:3]] = upper;
    end
    return code;
  endfunction

  // A port raises its valid flag only with an offered bit and clears the
  // bits without an offer. The flag alone then says which ports offer, and
  // the bits need no gating by it, which spares both paths a wait on the
  // other across the core.
  for (genvar p = 0; p < 8; p++) begin : g_count
    assign port_bits[p] = offer_bits[p];
    assign port_count[p] = count_code(port_bits[p]);
    assign port_offering[p] = offer_valid[p];
    assign port_start[p] = start_port == 3'(p);
  end

  // Give each port its range of copy lines
  csw_copy_adder u_adder (
    .count(port_count),
    .start(port_start),
    .ahead(port_ahead),
    .active(port_active),
    .low(port_low),
    .high(port_high)
  );

  // Take the lowest-numbered outputs of a port whose range is cut
  for (genvar p = 0; p < 8; p++) begin : g_taken
    for (genvar i = 0; i < 8; i++) begin : g_bit
      localparam logic [7:0] BELOW = 8'((1 << i) - 1);

      logic [2:0] rank_in_port;

      assign rank_in_port = 3'($countones(port_bits[p] & BELOW));
      assign port_taken[p][i] = port_bits[p][i] && !port_ahead[p][3'd7 - rank_in_port];
    end
  end

  // Rank the offering ports from the start port. This needs only which
  // ports offer, so the concentrator settles while the adder works.
  for (genvar q = 0; q < 8; q++) begin : g_order
    assign order_port[q] = 3'(q) + start_port;
    assign order_offering[q] = port_offering[order_port[q]];
  end

  csw_running_adder #(
    .INPUTS(8),
    .IN_WIDTH(1),
    .SUM_WIDTH(3)
  ) u_rank (
    .value(order_offering),
    .offset(order_rank),
    .total(order_total)
  );

  // Pack the numbers of the offering ports onto the first inputs; ports
  // past the cut are dropped at the banyan
  csw_copy_concentrator #(
    .WIDTH(3)
  ) u_concentrator (
    .clk(clk),
    .rst_n(rst_n),
    .request(order_offering),
    .destination(order_rank),
    .data_in(order_port),
    .out_valid(packed_valid),
    .data_out(packed_port)
  );

  // Register the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= offer_commit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_taken <= '0;
      pass_valid_input <= '0;
      pass_port <= '0;
      pass_low <= '0;
      pass_high <= '0;
    end else if (offer_commit) begin
      offer_taken <= port_taken;
      for (int q = 0; q < 8; q++) begin
        pass_valid_input[q] <= packed_valid[q] && port_active[packed_port[q]];
        pass_port[q] <= packed_port[q];
        pass_low[q] <= port_low[packed_port[q]];
        pass_high[q] <= port_high[packed_port[q]];
      end
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_pass_data
    assign pass_data[q] = {pass_port[q], pass_low[q]};
  end

  // Copy each offer onto its range of lines. The inputs keep their last
  // pass between commits, and the lines are only registered after a commit.
  csw_broadcast_banyan #(
    .WIDTH(6)
  ) u_banyan (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pass_valid_input),
    .in_low(pass_low),
    .in_high(pass_high),
    .data_in(pass_data),
    .out_valid(line_valid),
    .data_out(line_data)
  );

  // Translate each line's copy index into its output and the offset of its
  // egress address. The offer fields other than the bits are read here, a
  // cycle after the commit, so the ports hold them until their next offer.
  for (genvar l = 0; l < 8; l++) begin : g_line
    assign line_port[l] = line_data[l][5:3];
    assign line_index[l] = 3'(l) - line_data[l][2:0];

    csw_copy_translator u_translator (
      .index(line_index[l]),
      .taken(offer_taken[line_port[l]]),
      .fanout(offer_fanout[line_port[l]]),
      .output_port(line_output[l]),
      .offset(line_offset[l])
    );

    assign line_copy[l].valid = line_valid[l];
    assign line_copy[l].port = line_port[l];
    assign line_copy[l].slot = offer_slot[line_port[l]];
    assign line_copy[l].output_port = line_output[l];
    assign line_copy[l].stamp = offer_stamp[line_port[l]];
    assign line_copy[l].egress = offer_base[line_port[l]];
    assign line_copy[l].pt_clp = offer_pt_clp[line_port[l]];
  end

  // Register the copy lines, valid for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copies_valid_strobe <= 1'b0;
    end else begin
      copies_valid_strobe <= pass_valid;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_held[l] <= '0;
        offset_held[l] <= '0;
      end else if (pass_valid) begin
        line_held[l] <= line_copy[l];
        offset_held[l] <= line_offset[l];
      end else if (copies_valid_strobe) begin
        line_held[l].valid <= 1'b0;
      end
    end

    // Add the offset to the copy base behind the register. Only the sorter
    // load reads the copies in the next cycle, and it does not compare the
    // address, so the add leaves the banyan's cycle for a short one.
    always_comb begin
      copies[l] = line_held[l];
      copies[l].egress = line_held[l].egress + 9'(offset_held[l]);
    end
  end

  assign busy = (|offer_valid) || pass_valid || copies_valid_strobe;

  // Check the offers, the taken bits and the lines
  always_ff @(posedge clk) begin
    if (rst_n && offer_commit) begin
      for (int p = 0; p < 8; p++) begin
        assert ((port_taken[p] & ~(offer_valid[p] ? offer_bits[p] : 8'h00)) == 8'h00)
          else $error("copy network took bits that port %0d did not offer", p);
      end
    end
    if (rst_n && offer_commit) begin
      for (int p = 0; p < 8; p++) begin
        assert (offer_valid[p] == (offer_bits[p] != 8'h00))
          else $error("port %0d offer flag does not match its bits", p);
      end
    end
    if (rst_n && !offer_commit) begin
      assert (offer_valid == 8'h00)
        else $error("offer outside the commit");
    end
    if (rst_n && pass_valid) begin
      assert ($countones(line_valid) == $countones(offer_taken))
        else $error("copy lines do not match the taken bits");
    end
  end

endmodule
