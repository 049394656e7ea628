// Cell slot state

module csw_cell_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             alloc_valid,
  input  logic             discard_valid,
  input  logic             queue_valid,
  input  logic [5:0]       queue_slot,
  input  logic [7:0]       queue_fanout,
  input  logic [5:0]       winner_slot,
  input  logic [5:0]       scan_slot,
  input  logic             taken_valid,
  input  logic [7:0]       taken_bits,
  input  logic             scan_valid,
  input  logic [7:0]       out_of_service,
  input  logic             ret_valid,
  input  logic [5:0]       ret_slot,
  input  logic [2:0]       ret_output,
  input  logic             ret_defer,
  input  logic             rel_valid,
  input  logic [5:0]       rel_slot,
  output logic [5:0]       pointer,
  output logic             pointer_free,
  output logic             free_valid,
  output logic             free_waiting,
  output logic [7:0]       owed_read,
  output logic [35:0]      alloc,
  output logic [35:0][7:0] owed
);

  localparam int SLOTS = 36;

  logic [35:0]      queued;
  logic [35:0][3:0] count;
  logic [35:0]      pointer_hit;
  logic [35:0]      discard_hit;
  logic [35:0]      access_hit;
  logic [35:0]      winner_hit;
  logic [35:0]      ret_hit;
  logic [35:0]      rel_hit;
  logic             queued_read;
  logic             free_access;
  logic [7:0]       clear_bits;
  logic [7:0]       set_bits;
  logic [35:0]      set_hit;
  logic [7:0]       defer_bit;
  logic [3:0]       taken_total;
  logic [3:0]       count_read;
  logic [3:0]       count_offered;
  logic             ret_on_taken;
  logic             rel_on_taken;
  logic [3:0]       taken_next;

  // decode each event's slot once
  function automatic logic [35:0] decode(logic valid, logic [5:0] slot);
    logic [35:0] hit;
    hit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      hit[s] = valid && (slot == 6'(s));
    end
    return hit;
  endfunction

  assign pointer_hit = decode(1'b1, pointer);

  // The scanner and the offer share one access port. Both slots are
  // decoded from their registers and the visit flag picks one after the
  // decode, because the flag starts the longest paths of the cell state.
  assign winner_hit = decode(1'b1, winner_slot);
  assign access_hit = scan_valid ? decode(1'b1, scan_slot) : winner_hit;
  assign rel_hit = decode(rel_valid, rel_slot);

  // The queue load shares the decoder and the set path of the returns
  assign set_hit = decode(ret_valid || queue_valid, queue_valid ? queue_slot : ret_slot);
  assign ret_hit = ret_valid ? set_hit : 36'd0;

  // The assembling cell always sits just behind the pointer
  assign discard_hit = discard_valid ? {pointer_hit[0], pointer_hit[35:1]} : 36'd0;

  // take slots in circular order
  assign pointer_free = (alloc & pointer_hit) == 36'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (alloc_valid) begin
      if (pointer == 6'(SLOTS - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 6'd1;
      end
    end
  end

  // read the state of the access slot
  always_comb begin
    owed_read = '0;
    count_read = '0;
    queued_read = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      owed_read = owed_read | (access_hit[s] ? owed[s] : 8'h00);
      count_read = count_read | (access_hit[s] ? count[s] : 4'd0);
      queued_read = queued_read | (access_hit[s] && queued[s]);
    end
  end

  // The scanner rests while an offer is open, so one clear mask serves both
  assign clear_bits = taken_valid ? taken_bits : (scan_valid ? out_of_service : 8'h00);
  assign defer_bit = ret_defer ? (8'h01 << ret_output) : 8'h00;
  assign set_bits = queue_valid ? queue_fanout : defer_bit;

  // add the taken copies at the offered slot
  always_comb begin
    taken_total = '0;
    for (int j = 0; j < 8; j++) begin
      taken_total = taken_total + 4'(taken_bits[j]);
    end
  end

  // Read the count of the offered slot on its own, from the winner's decode.
  // The scanner rests in the taken cycle, so the taken update need not wait
  // for the visit flag.
  always_comb begin
    count_offered = '0;
    for (int s = 0; s < SLOTS; s++) begin
      count_offered = count_offered | (winner_hit[s] ? count[s] : 4'd0);
    end
  end

  // A return or release on the offered slot in the taken cycle is merged
  // into its written value.
  assign ret_on_taken = ret_valid && (ret_slot == winner_slot);
  assign rel_on_taken = rel_valid && (rel_slot == winner_slot);
  assign taken_next = count_offered + taken_total - 4'(ret_on_taken) - 4'(rel_on_taken);

  // Free the scanned slot when it is queued, owes nothing and has no copy
  // out. No event can reach such a slot, so the check needs no merging.
  assign free_access = scan_valid && queued_read && ((owed_read & ~clear_bits) == 8'h00) && (count_read == 4'd0);
  assign free_valid = free_access;

  // Find a slot for the scanner to free
  always_comb begin
    free_waiting = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      free_waiting = free_waiting | (queued[s] && (owed[s] == 8'h00) && (count[s] == 4'd0));
    end
  end

  // update each slot
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic taken_hit;
    logic queue_hit;
    logic free_hit;

    assign taken_hit = taken_valid && winner_hit[s];
    assign queue_hit = queue_valid && set_hit[s];
    assign free_hit = free_access && access_hit[s];

    // Load the slot's registers together, only in cycles with an event on
    // the slot, so that one clock gate serves them. The enable takes the scan
    // visit from the scan slot and queued bit rather than from the free check,
    // which ends the longest paths of this unit. A scan visit changes only a
    // queued slot.
    logic slot_load;
    logic alloc_next;
    logic queued_next;
    logic [7:0] owed_next;
    logic [3:0] count_next;

    assign slot_load = (alloc_valid && pointer_hit[s]) || discard_hit[s] || set_hit[s] || rel_hit[s]
                       || (taken_valid && winner_hit[s]) || (scan_valid && queued[s] && (scan_slot == 6'(s)));

    // next state of the slot
    assign alloc_next = (alloc_valid && pointer_hit[s]) || (alloc[s] && !(discard_hit[s] || free_hit));
    assign queued_next = queue_hit || (queued[s] && !free_hit);

    // owed is empty before the queue event, so the fanout is merged in
    assign owed_next = (owed[s] & ~(access_hit[s] ? clear_bits : 8'h00)) | (set_hit[s] ? set_bits : 8'h00);
    assign count_next = taken_hit ? taken_next : count[s] - 4'(ret_hit[s]) - 4'(rel_hit[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc[s] <= 1'b0;
        queued[s] <= 1'b0;
        owed[s] <= '0;
        count[s] <= '0;
      end else if (slot_load) begin
        alloc[s] <= alloc_next;
        queued[s] <= queued_next;
        owed[s] <= owed_next;
        count[s] <= count_next;
      end
    end

    // check the slot rules
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(alloc_valid && pointer_hit[s] && alloc[s]))
          else $error("slot %0d allocated twice", s);
        assert (!(discard_hit[s] && (!alloc[s] || queued[s])))
          else $error("slot %0d discarded while not assembling", s);
        assert (!(queue_hit && (!alloc[s] || queued[s] || (owed[s] != 8'h00) || (count[s] != 4'd0))))
          else $error("slot %0d queued while not assembling", s);
        assert (!(free_hit && !(alloc[s] && queued[s] && (count[s] == 4'd0) && ((owed[s] & ~clear_bits) == 8'h00))))
          else $error("slot %0d freed with copies outstanding", s);
        assert (!(free_hit && (ret_hit[s] || rel_hit[s])))
          else $error("slot %0d freed under a return or release", s);
        assert (!((ret_hit[s] || rel_hit[s] || taken_hit) && !(alloc[s] && queued[s])))
          else $error("slot %0d event on a slot without a queued cell", s);
        assert (!((ret_hit[s] || rel_hit[s])
                  && ({1'b0, count[s]} + {1'b0, taken_hit ? taken_total : 4'd0}
                      < 5'(ret_hit[s]) + 5'(rel_hit[s]))))
          else $error("slot %0d count underflow", s);
        assert (({1'b0, count[s]} + {1'b0, taken_hit ? taken_total : 4'd0}) <= 5'd8)
          else $error("slot %0d count overflow", s);
        assert (!(ret_hit[s] && ret_defer && owed[s][ret_output]))
          else $error("slot %0d deferral for an output still owed", s);
        assert (!(taken_hit && scan_valid))
          else $error("slot %0d scanned in the taken cycle", s);
        assert (!((owed[s] != 8'h00) && !queued[s]))
          else $error("slot %0d owes copies while not queued", s);
      end
    end
  end

  // The pointer moves by one, and only past the slot it has just taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pointer < 6'(SLOTS))
        else $error("allocation pointer %0d out of range", pointer);
      assert (!alloc_valid || pointer_free)
        else $error("allocation pointer skipped allocated slot %0d", pointer);
      assert (!(discard_valid && alloc_valid))
        else $error("discard and allocation in one cycle");
      assert (!(queue_valid && ret_valid))
        else $error("queue load and return in one cycle");
    end
  end

endmodule
