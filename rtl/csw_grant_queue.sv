// Grant queue of one output
module csw_grant_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_start,
  input  logic       push,
  input  logic       push_ready,
  input  logic [2:0] push_port,
  input  logic [5:0] push_slot,
  input  logic [8:0] push_egress,
  input  logic [3:0] push_pt_clp,
  input  logic       pop,
  output logic       head_valid,
  output logic       head_ready,
  output logic [2:0] head_port,
  output logic [5:0] head_slot,
  output logic [8:0] head_egress,
  output logic [3:0] head_pt_clp,
  output logic       full
);

  typedef struct packed {
    logic [2:0] port;
    logic [5:0] slot;
    logic [8:0] egress;
    logic [3:0] pt_clp;
  } grant_t;

  logic [1:0]   valid;
  logic [1:0]   ready;
  grant_t [1:0] entry;
  grant_t       incoming;
  logic         shift;

  assign incoming = '{port: push_port, slot: push_slot, egress: push_egress, pt_clp: push_pt_clp};
  assign shift = pop && valid[1];

  // Entry 0 is the head; a pop moves entry 1 up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (push || pop) begin
      valid[0] <= (valid[0] && !pop) || valid[1] || push;
      valid[1] <= (valid[1] && !pop) || (push && valid[0] && !(pop && !valid[1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
    end else if (shift) begin
      entry[0] <= entry[1];
    end else if (push && (!valid[0] || pop)) begin
      entry[0] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[1] <= '0;
    end else if (push && valid[0] && (valid[1] == pop)) begin
      entry[1] <= incoming;
    end
  end

  // Grants of earlier slots may start; a slot boundary readies every stored
  // grant. The last pass's winners reach the queue in the first cycles of the
  // next slot, and push_ready marks them as grants of the slot before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else if (slot_start || push || pop) begin
      if (shift) begin
        ready[0] <= slot_start || ready[1];
      end else if (push && (!valid[0] || pop)) begin
        ready[0] <= push_ready || slot_start;
      end else if (pop) begin
        ready[0] <= 1'b0;
      end else if (slot_start) begin
        ready[0] <= valid[0];
      end
      if (push && valid[0] && (valid[1] == pop)) begin
        ready[1] <= push_ready || slot_start;
      end else if (pop) begin
        ready[1] <= 1'b0;
      end else if (slot_start) begin
        ready[1] <= valid[1];
      end
    end
  end

  assign head_valid = valid[0];
  assign head_ready = valid[0] && ready[0];
  assign head_port = entry[0].port;
  assign head_slot = entry[0].slot;
  assign head_egress = entry[0].egress;
  assign head_pt_clp = entry[0].pt_clp;
  assign full = valid[1];

  // Check that a grant never arrives at a full queue and that pops find a grant
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && valid[1] && !pop))
        else $error("grant pushed into a full queue");
      assert (!(pop && !valid[0]))
        else $error("grant popped from an empty queue");
    end
  end

endmodule
