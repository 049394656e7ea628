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

  // offers in order from the start port
  logic [7:0][7:0] order_bits;
  logic [7:0][2:0] order_port;
  logic [7:0][7:0] order_count;
  logic [7:0][7:0] order_ahead;
  logic [7:0]      order_active;
  logic [7:0][2:0] order_low;
  logic [7:0][2:0] order_high;
  logic [7:0][2:0] order_rank;
  logic [7:0][7:0] order_taken;
  logic [7:0][9:0] order_token;
  logic [7:0]      order_offering;
  logic [7:0][7:0] port_taken;

  // concentrated offers
  logic [7:0]      packed_valid;
  logic [7:0][9:0] packed_token;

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
  logic [7:0][8:0] line_egress;
  csw_pkg::copy_t [7:0] line_copy;

  // Put the offers in order from the start port and count them
  for (genvar q = 0; q < 8; q++) begin : g_order
    assign order_port[q] = 3'(q) + start_port;
    assign order_bits[q] = (offer_commit && offer_valid[order_port[q]]) ? offer_bits[order_port[q]] : 8'h00;

    for (genvar x = 0; x < 8; x++) begin : g_count
      assign order_count[q][x] = $countones(order_bits[q]) > x;
    end
  end

  // Give each port its range of copy lines
  csw_copy_adder u_adder (
    .count(order_count),
    .ahead(order_ahead),
    .active(order_active),
    .low(order_low),
    .high(order_high),
    .rank(order_rank)
  );

  // Take the lowest-numbered outputs of a port whose range is cut
  for (genvar q = 0; q < 8; q++) begin : g_taken
    for (genvar i = 0; i < 8; i++) begin : g_bit
      localparam logic [7:0] BELOW = 8'((1 << i) - 1);

      logic [2:0] rank_in_port;

      assign rank_in_port = 3'($countones(order_bits[q] & BELOW));
      assign order_taken[q][i] = order_bits[q][i] && !order_ahead[q][3'd7 - rank_in_port];
    end
  end

  // Return the taken bits in port order
  for (genvar p = 0; p < 8; p++) begin : g_port_taken
    assign port_taken[p] = order_taken[3'(p) - start_port];
  end

  // Pack every offering port onto the first inputs. Routing on the rank of
  // all offering ports, rather than of those that got lines, lets the
  // concentrator settle before the adder; ports past the cut are dropped
  // at the banyan.
  for (genvar q = 0; q < 8; q++) begin : g_token
    assign order_offering[q] = order_count[q][0];
    assign order_token[q] = {order_active[q], order_port[q], order_low[q], order_high[q]};
  end

  csw_copy_concentrator #(
    .WIDTH(10)
  ) u_concentrator (
    .clk(clk),
    .rst_n(rst_n),
    .request(order_offering),
    .destination(order_rank),
    .data_in(order_token),
    .out_valid(packed_valid),
    .data_out(packed_token)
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
        pass_valid_input[q] <= packed_valid[q] && packed_token[q][9];
        pass_port[q] <= packed_token[q][8:6];
        pass_low[q] <= packed_token[q][5:3];
        pass_high[q] <= packed_token[q][2:0];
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

  // Translate each line's copy index into its output and egress address.
  // The offer fields other than the bits are read here, a cycle after the
  // commit, so the ports hold them until their next offer.
  for (genvar l = 0; l < 8; l++) begin : g_line
    assign line_port[l] = line_data[l][5:3];
    assign line_index[l] = 3'(l) - line_data[l][2:0];

    csw_copy_translator u_translator (
      .index(line_index[l]),
      .taken(offer_taken[line_port[l]]),
      .fanout(offer_fanout[line_port[l]]),
      .base(offer_base[line_port[l]]),
      .output_port(line_output[l]),
      .egress(line_egress[l])
    );

    assign line_copy[l].valid = line_valid[l];
    assign line_copy[l].port = line_port[l];
    assign line_copy[l].slot = offer_slot[line_port[l]];
    assign line_copy[l].output_port = line_output[l];
    assign line_copy[l].stamp = offer_stamp[line_port[l]];
    assign line_copy[l].egress = line_egress[l];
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
        copies[l] <= '0;
      end else if (pass_valid) begin
        copies[l] <= line_copy[l];
      end else if (copies_valid_strobe) begin
        copies[l].valid <= 1'b0;
      end
    end
  end

  assign busy = (|offer_valid) || pass_valid || copies_valid_strobe;

  // Check the taken bits against the offers and the lines against the taken bits
  always_ff @(posedge clk) begin
    if (rst_n && offer_commit) begin
      for (int p = 0; p < 8; p++) begin
        assert ((port_taken[p] & ~(offer_valid[p] ? offer_bits[p] : 8'h00)) == 8'h00)
          else $error("copy network took bits that port %0d did not offer", p);
      end
    end
    if (rst_n && pass_valid) begin
      assert ($countones(line_valid) == $countones(offer_taken))
        else $error("copy lines do not match the taken bits");
    end
  end

endmodule
