// Defer-rule table
module csw_defer_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             clear,
  input  logic [15:0]      entry_defer,
  input  logic [15:0][2:0] entry_port,
  input  logic [15:0][2:0] entry_output,
  input  logic [15:0][9:0] entry_stamp,
  input  logic [7:0]       query_valid,
  input  logic [7:0][2:0]  query_port,
  input  logic [7:0][2:0]  query_output,
  input  logic [7:0][9:0]  query_stamp,
  output logic [7:0]       held,
  output logic             scanning,
  output logic             empty
);

  logic [7:0][7:0] deferred;
  logic [7:0]      oldest_valid;
  logic [7:0][9:0] oldest_stamp;
  logic [2:0]      pair;
  logic            first_defer;
  logic [2:0]      first_port;
  logic [2:0]      first_output;
  logic [9:0]      first_stamp;
  logic            second_defer;
  logic [2:0]      second_port;
  logic [2:0]      second_output;
  logic [9:0]      second_stamp;
  logic            same_port;
  logic            second_first;
  logic [9:0]      first_best;
  logic            first_before_kept;
  logic            second_before_kept;
  logic            first_write;
  logic            second_write;

  // Older means earlier modulo 1024; all live stamps lie within 512 slots
  function automatic logic older(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = b - a;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // Walk the stored returns two per cycle, eight cycles after the trap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      scanning <= 1'b0;
    end else if (start) begin
      pair <= '0;
      scanning <= 1'b1;
    end else if (scanning) begin
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
        scanning <= 1'b0;
      end
    end
  end

  assign first_defer = scanning && entry_defer[2 * pair];
  assign first_port = entry_port[2 * pair];
  assign first_output = entry_output[2 * pair];
  assign first_stamp = entry_stamp[2 * pair];
  assign second_defer = scanning && entry_defer[2 * pair + 1];
  assign second_port = entry_port[2 * pair + 1];
  assign second_output = entry_output[2 * pair + 1];
  assign second_stamp = entry_stamp[2 * pair + 1];

  // Merge a pair from one port first, then compare with the stamp kept for
  // the port. Both stamps of the pair are compared with the kept one at
  // once, and the pair's own compare only picks the result, so the three
  // subtractions run side by side.
  assign same_port = first_defer && second_defer && (first_port == second_port);
  assign second_first = same_port && older(second_stamp, first_stamp);
  assign first_best = second_first ? second_stamp : first_stamp;
  assign first_before_kept = older(first_stamp, oldest_stamp[first_port]);
  assign second_before_kept = older(second_stamp, oldest_stamp[first_port]);
  assign first_write = first_defer && (!oldest_valid[first_port] || (second_first ? second_before_kept : first_before_kept));
  assign second_write = second_defer && !same_port && (!oldest_valid[second_port] || older(second_stamp, oldest_stamp[second_port]));

  // Clear at the trap, then collect the pass's deferrals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= '0;
    end else if (start || clear) begin
      deferred <= '0;
    end else if (first_defer || second_defer) begin
      if (first_defer) begin
        deferred[first_port][first_output] <= 1'b1;
      end
      if (second_defer) begin
        deferred[second_port][second_output] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_valid <= '0;
    end else if (start || clear) begin
      oldest_valid <= '0;
    end else if (first_write || second_write) begin
      if (first_write) begin
        oldest_valid[first_port] <= 1'b1;
      end
      if (second_write) begin
        oldest_valid[second_port] <= 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_oldest
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        oldest_stamp[p] <= '0;
      end else if (first_write && first_port == 3'(p)) begin
        oldest_stamp[p] <= first_best;
      end else if (second_write && second_port == 3'(p)) begin
        oldest_stamp[p] <= second_stamp;
      end
    end
  end

  // Hold a new copy when its port and output were deferred and it is younger than the port's oldest deferral
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      held[i] = query_valid[i] && deferred[query_port[i]][query_output[i]] &&
                older(oldest_stamp[query_port[i]], query_stamp[i]);
    end
  end

  // Check that every deferral left a stamp and that the table is complete before it is read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        assert (deferred[p] == 8'h00 || oldest_valid[p] || scanning)
          else $error("defer table: port %0d deferred without a stamp", p);
      end
      if (query_valid != 8'h00) begin
        assert (!scanning)
          else $error("defer table: queried while the scan is running");
      end
    end
  end

  assign empty = (deferred == '0) && (oldest_valid == '0);

endmodule
