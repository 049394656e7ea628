// Oldest eligible cell selection

module csw_offer_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select_start,
  input  logic [7:0]       open_mask,
  input  logic [5:0]       pointer,
  input  logic [35:0][7:0] owed,
  output logic [7:0]       open_latched,
  output logic             winner_valid,
  output logic [5:0]       winner_slot
);

  localparam int SLOTS = 36;

  logic             select_phase;
  logic             pick_phase;
  logic [35:0]      eligible;
  logic [35:0]      eligible_held;
  logic [5:0]       pointer_held;
  logic [35:0]      from_pointer_next;
  logic [35:0]      from_pointer;
  logic             from_pointer_found;
  logic [5:0]       from_pointer_slot;
  logic             any_found;
  logic [5:0]       any_slot;
  logic [5:0]       picked;

  // Latch the open mask as the selection starts. The offer uses the same
  // mask, so an output that opens later cannot pass over an older cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_latched <= '0;
      select_phase <= 1'b0;
    end else begin
      select_phase <= select_start;
      if (select_start) begin
        open_latched <= open_mask;
      end
    end
  end

  // mark the slots that owe an open output
  for (genvar s = 0; s < SLOTS; s++) begin : gen_eligible
    assign eligible[s] = (owed[s] & open_latched) != 8'h00;
    assign from_pointer_next[s] = 6'(s) >= pointer;
  end

  // Hold the eligible slots and the pointer for a cycle, then search. The
  // slots from the pointer up are held as a mask, so that the search does
  // not start with a compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_phase <= 1'b0;
      eligible_held <= '0;
      pointer_held <= '0;
      from_pointer <= '1;
    end else begin
      pick_phase <= select_phase;
      if (select_phase) begin
        eligible_held <= eligible;
        pointer_held <= pointer;
        from_pointer <= from_pointer_next;
      end
    end
  end

  // Find the lowest set bit with a tree of first-one nodes, six levels deep.
  // The index is zero when no bit is set.
  function automatic logic [6:0] find_first(input logic [35:0] bits);
    logic [63:0] found;
    logic [5:0]  index [64];
    found = 64'(bits);
    for (int i = 0; i < 64; i++) begin
      index[i] = (i < 36) ? 6'(i) : 6'd0;
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2 * i] ? index[2 * i] : index[2 * i + 1];
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Slots from the pointer up come first, then the rest from slot 0, which
  // is arrival order. Both searches run side by side.
  assign {from_pointer_found, from_pointer_slot} = find_first(eligible_held & from_pointer);
  assign {any_found, any_slot} = find_first(eligible_held);
  assign picked = from_pointer_found ? from_pointer_slot : any_slot;

  // Register the oldest eligible cell for the tag read in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_slot <= '0;
    end else if (pick_phase) begin
      winner_valid <= any_found;
      winner_slot <= picked;
    end
  end

  // No eligible slot lies between the pointer and the winner
  always_ff @(posedge clk) begin
    if (rst_n && pick_phase) begin
      for (int s = 0; s < SLOTS; s++) begin
        int distance;
        int winner_distance;
        distance = (s + SLOTS - int'(pointer_held)) % SLOTS;
        winner_distance = (int'(picked) + SLOTS - int'(pointer_held)) % SLOTS;
        assert (!(eligible_held[s] && (distance < winner_distance)))
          else $error("slot %0d is older than the selected slot %0d", s, picked);
      end
      assert ((eligible_held == 36'd0) || eligible_held[picked])
        else $error("selected slot %0d is not eligible", picked);
    end
  end

endmodule
