// Arrival-order queue and oldest eligible cell selection

module csw_offer_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select_start,
  input  logic        queue_valid,
  input  logic [5:0]  queue_slot,
  input  logic [35:0] candidate,
  output logic        select_phase,
  output logic        winner_valid,
  output logic [5:0]  winner_slot,
  output logic        free_valid,
  output logic [5:0]  free_slot
);

  localparam int DEPTH = 36;

  logic [35:0][5:0] entry;
  logic [5:0]       length;
  logic [35:0]      gathered;
  logic [35:0]      marked;
  logic             marked_valid;
  logic             marked_select;
  logic             gather_enable;
  logic [35:0]      below;
  logic [35:0]      first;
  logic [35:0]      shift;
  logic [5:0]       picked;
  logic             any_marked;
  logic             remove;
  logic [35:0]      append_at;

  // Each position takes its slot's flag: eligibility one cycle after the
  // selection start, the free condition in other cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_phase <= 1'b0;
    end else begin
      select_phase <= select_start;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      gathered[i] = (6'(i) < length) && candidate[entry[i]];
    end
  end

  // Register the gathered flags. A removal moves the entries, so the flags
  // gathered in that cycle are dropped, and none are gathered at the
  // selection start, so that the eligible flags meet no removal.
  assign gather_enable = !select_start && !remove;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= '0;
      marked_valid <= 1'b0;
      marked_select <= 1'b0;
    end else begin
      marked_valid <= gather_enable;
      marked_select <= select_phase;
      if (gather_enable) begin
        marked <= gathered;
      end
    end
  end

  // find the first marked position and its slot
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      below[i] = seen;
      seen = seen || marked[i];
    end
  end

  assign first = marked & ~below;
  assign shift = marked | below;
  assign any_marked = marked != '0;

  always_comb begin
    picked = '0;
    for (int i = 0; i < DEPTH; i++) begin
      picked = picked | (first[i] ? entry[i] : 6'd0);
    end
  end

  // register the oldest eligible cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_slot <= '0;
    end else if (marked_valid && marked_select) begin
      winner_valid <= any_marked;
      winner_slot <= picked;
    end
  end

  // Remove the first done cell. A removal waits for a cycle without an
  // append, because both would move the tail.
  assign remove = marked_valid && !marked_select && any_marked && !queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= remove;
      if (remove) begin
        free_slot <= picked;
      end
    end
  end

  // close up at the removed position, or append at the tail
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      append_at[i] = queue_valid && (length == 6'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [5:0] upper;

    if (i == DEPTH - 1) begin : gen_top
      assign upper = '0;
    end else begin : gen_inner
      assign upper = entry[i + 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (remove && shift[i]) begin
        entry[i] <= upper;
      end else if (append_at[i]) begin
        entry[i] <= queue_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
    end else if (queue_valid) begin
      length <= length + 6'd1;
    end else if (remove) begin
      length <= length - 6'd1;
    end
  end

  // check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_valid && (length == 6'(DEPTH))))
        else $error("arrival queue overflow");
      assert (!(remove && (length == 6'd0)))
        else $error("arrival queue removal while empty");
      assert (!(marked_valid && ((marked & ~((36'd1 << length) - 36'd1)) != '0)))
        else $error("arrival queue flag above the tail");
    end
  end

endmodule
