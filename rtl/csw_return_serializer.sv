// Return bus serializer
module csw_return_serializer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [15:0]       request,
  input  logic [15:0]       defer,
  input  logic [15:0][2:0]  port,
  input  logic [15:0][5:0]  slot,
  input  logic [15:0][2:0]  output_port,
  input  logic [15:0][9:0]  stamp,
  output logic              ret_valid,
  output logic [2:0]        ret_port,
  output logic [5:0]        ret_slot,
  output logic [2:0]        ret_output,
  output logic              ret_defer,
  output logic [7:0]        oos_discard,
  output logic [7:0]        port_pending,
  output logic [15:0]       entry_defer,
  output logic [15:0][2:0]  entry_port,
  output logic [15:0][2:0]  entry_output,
  output logic [15:0][9:0]  entry_stamp
);

  logic [15:0]      pending;
  logic [15:0][5:0] entry_slot;
  logic [15:0]      pick;
  logic [2:0]       pick_port;
  logic [5:0]       pick_slot;
  logic [2:0]       pick_output;
  logic             pick_defer;
  logic [4:0]       elapsed;
  logic             busy;

  // Keep the pass's returns; the defer table reads the deferrals from here as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_defer <= '0;
      entry_port <= '0;
      entry_slot <= '0;
      entry_output <= '0;
      entry_stamp <= '0;
    end else if (load) begin
      entry_defer <= defer;
      entry_port <= port;
      entry_slot <= slot;
      entry_output <= output_port;
      entry_stamp <= stamp;
    end
  end

  // Pick the lowest pending element
  assign pick = pending & (~pending + 16'd1);

  always_comb begin
    pick_port = '0;
    pick_slot = '0;
    pick_output = '0;
    pick_defer = 1'b0;
    for (int i = 0; i < 16; i++) begin
      pick_port = pick_port | ({3{pick[i]}} & entry_port[i]);
      pick_slot = pick_slot | ({6{pick[i]}} & entry_slot[i]);
      pick_output = pick_output | ({3{pick[i]}} & entry_output[i]);
      pick_defer = pick_defer | (pick[i] & entry_defer[i]);
    end
  end

  // Take a new pass or drain one element per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      elapsed <= '0;
    end else if (load) begin
      pending <= request;
      elapsed <= '0;
    end else if (busy) begin
      pending <= pending & ~pick;
      elapsed <= elapsed + 5'd1;
    end
  end

  assign busy = |pending;

  // Tell each port that a return for it waits, a cycle before it is on the bus
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_pending[p] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        port_pending[p] = port_pending[p] | (pending[i] && (entry_port[i] == 3'(p)));
      end
    end
  end

  // Register the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      oos_discard <= '0;
    end else begin
      ret_valid <= busy;
      oos_discard <= '0;
      if (busy) begin
        oos_discard[pick_output] <= !pick_defer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_port <= '0;
      ret_slot <= '0;
      ret_output <= '0;
      ret_defer <= 1'b0;
    end else if (busy) begin
      ret_port <= pick_port;
      ret_slot <= pick_slot;
      ret_output <= pick_output;
      ret_defer <= pick_defer;
    end
  end

  // Check that a pass is drained before the next and within 16 cycles
  assert property (@(posedge clk) disable iff (!rst_n) !(load && busy));
  assert property (@(posedge clk) disable iff (!rst_n) !busy || (elapsed < 5'd16));

endmodule
