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
  logic [71:0]      doubled;
  logic [71:0]      doubled_below;
  logic [71:0]      doubled_first;
  logic [35:0]      first;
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

  // Slots from the pointer up come first, then the rest from slot 0, which
  // is arrival order.
  assign doubled = {eligible_held, eligible_held & from_pointer};

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 2 * SLOTS; i++) begin
      doubled_below[i] = seen;
      seen = seen || doubled[i];
    end
  end

  assign doubled_first = doubled & ~doubled_below;
  assign first = doubled_first[35:0] | doubled_first[71:36];

  always_comb begin
    picked = '0;
    for (int s = 0; s < SLOTS; s++) begin
      picked = picked | (first[s] ? 6'(s) : 6'd0);
    end
  end

  // Register the oldest eligible cell for the tag read in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_slot <= '0;
    end else if (pick_phase) begin
      winner_valid <= eligible_held != 36'd0;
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
