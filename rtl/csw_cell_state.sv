// Cell slot state

module csw_cell_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             alloc_valid,
  input  logic [35:0]      alloc_select,
  input  logic             discard_valid,
  input  logic [5:0]       discard_slot,
  input  logic             queue_valid,
  input  logic [5:0]       queue_slot,
  input  logic [7:0]       queue_fanout,
  input  logic             offer_live,
  input  logic [5:0]       offer_slot,
  input  logic             taken_valid,
  input  logic [7:0]       taken_bits,
  input  logic             ret_valid,
  input  logic [5:0]       ret_slot,
  input  logic [2:0]       ret_output,
  input  logic             ret_defer,
  input  logic             rel_valid,
  input  logic [5:0]       rel_slot,
  input  logic             scan_valid,
  input  logic [5:0]       scan_slot,
  input  logic [7:0]       out_of_service,
  input  logic             free_valid,
  input  logic [5:0]       free_slot,
  input  logic             select_phase,
  input  logic [7:0]       open_mask,
  output logic [35:0]      candidate,
  output logic [7:0]       purge_bits,
  output logic [35:0]      alloc,
  output logic [35:0]      queued,
  output logic [35:0][7:0] owed
);

  localparam int SLOTS = 36;

  logic [35:0][3:0] count;
  logic [3:0]       taken_total;
  logic [3:0]       offered_total;
  logic [7:0]       clear_bits;
  logic [7:0]       defer_bit;
  logic [7:0]       owing_mask;
  logic [35:0]      discard_hit;
  logic [35:0]      queue_hit;
  logic [35:0]      offer_hit;
  logic [35:0]      taken_hit;
  logic [35:0]      ret_hit;
  logic [35:0]      rel_hit;
  logic [35:0]      scan_hit;
  logic [35:0]      free_hit;

  // decode each event's slot once
  function automatic logic [35:0] decode(logic valid, logic [5:0] slot);
    logic [35:0] hit;
    hit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      hit[s] = valid && (slot == 6'(s));
    end
    return hit;
  endfunction

  assign discard_hit = decode(discard_valid, discard_slot);
  assign queue_hit = decode(queue_valid, queue_slot);
  assign offer_hit = decode(1'b1, offer_slot);
  assign taken_hit = taken_valid ? offer_hit : 36'd0;
  assign ret_hit = decode(ret_valid, ret_slot);
  assign rel_hit = decode(rel_valid, rel_slot);
  assign scan_hit = decode(scan_valid, scan_slot);
  assign free_hit = decode(free_valid, free_slot);

  // count the copies taken in this pass
  always_comb begin
    taken_total = '0;
    for (int j = 0; j < 8; j++) begin
      taken_total = taken_total + 4'(taken_bits[j]);
    end
  end

  assign defer_bit = ret_defer ? (8'h01 << ret_output) : 8'h00;

  // The scanner rests in the taken cycle, so one clear mask serves both
  assign clear_bits = taken_valid ? taken_bits : out_of_service;

  // add the taken copies once, at the offered slot
  assign offered_total = count[offer_slot] + taken_total;

  // pick the owed bits the scanner clears
  assign purge_bits = scan_valid ? (owed[scan_slot] & out_of_service) : 8'h00;

  // An eligible slot owes an open output while selecting, and a slot is
  // done when it owes nothing and has no copy out. An offer between commit
  // and its taken bits keeps the slot, because owed can be purged under it.
  assign owing_mask = select_phase ? open_mask : 8'hff;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_candidate
    logic owing;

    assign owing = (owed[s] & owing_mask) != 8'h00;
    assign candidate[s] = select_phase ? owing
                                       : (!owing && (count[s] == 4'd0) && !(offer_live && offer_hit[s]));
  end

  // update each slot
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic       owed_enable;
    logic [7:0] owed_next;
    logic       count_enable;
    logic [3:0] count_delta;

    // allocation flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc[s] <= 1'b0;
      end else if (alloc_select[s] && alloc_valid) begin
        alloc[s] <= 1'b1;
      end else if (discard_hit[s] || free_hit[s]) begin
        alloc[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queued[s] <= 1'b0;
      end else if (queue_hit[s]) begin
        queued[s] <= 1'b1;
      end else if (free_hit[s]) begin
        queued[s] <= 1'b0;
      end
    end

    // owed bitmap: empty before the queue event, so the fanout is merged in
    assign owed_enable = queue_hit[s] || taken_hit[s] || ret_hit[s] || scan_hit[s];
    assign owed_next = (owed[s] & ~((taken_hit[s] || scan_hit[s]) ? clear_bits : 8'h00))
                       | (ret_hit[s] ? defer_bit : 8'h00)
                       | (queue_hit[s] ? queue_fanout : 8'h00);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed[s] <= '0;
      end else if (owed_enable) begin
        owed[s] <= owed_next;
      end
    end

    // one adder per slot takes returns and releases out as a two's complement
    assign count_enable = taken_hit[s] || ret_hit[s] || rel_hit[s];
    assign count_delta = {{3{ret_hit[s] || rel_hit[s]}}, ret_hit[s] ^ rel_hit[s]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[s] <= '0;
      end else if (count_enable) begin
        count[s] <= (taken_hit[s] ? offered_total : count[s]) + count_delta;
      end
    end

    // check the slot rules
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(alloc_select[s] && alloc_valid && alloc[s]))
          else $error("slot %0d allocated twice", s);
        assert (!(discard_hit[s] && (!alloc[s] || queued[s])))
          else $error("slot %0d discarded while not assembling", s);
        assert (!(queue_hit[s] && (!alloc[s] || queued[s] || (owed[s] != 8'h00) || (count[s] != 4'd0))))
          else $error("slot %0d queued while not assembling", s);
        assert (!(free_hit[s] && (!queued[s] || (count[s] != 4'd0) || (owed[s] != 8'h00))))
          else $error("slot %0d freed with copies outstanding", s);
        assert (!((ret_hit[s] || rel_hit[s] || taken_hit[s]) && !(alloc[s] && queued[s])))
          else $error("slot %0d event on a slot without a queued cell", s);
        assert (!((ret_hit[s] || rel_hit[s])
                  && ({1'b0, count[s]} + {1'b0, taken_hit[s] ? taken_total : 4'd0}
                      < 5'(ret_hit[s]) + 5'(rel_hit[s]))))
          else $error("slot %0d count underflow", s);
        assert (({1'b0, count[s]} + {1'b0, taken_hit[s] ? taken_total : 4'd0}) <= 5'd8)
          else $error("slot %0d count overflow", s);
        assert (!(ret_hit[s] && ret_defer && owed[s][ret_output]))
          else $error("slot %0d deferral for an output still owed", s);
        assert (!(taken_hit[s] && scan_hit[s]))
          else $error("slot %0d scanned in the taken cycle", s);
        assert (!((owed[s] != 8'h00) && !queued[s]))
          else $error("slot %0d owes copies while not queued", s);
      end
    end
  end

endmodule
