// Batcher odd-even merge sorter on one register bank
module csw_batcher_sorter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [15:0]           held_in,
  input  csw_pkg::copy_t [15:0] element_in,
  input  logic [15:0]           win_in,
  input  logic [15:0]           lane_in,
  input  logic [15:0][2:0]      rank_in,
  input  logic [15:0]           taken,
  output logic                  sorted,
  output logic                  lanes_loaded,
  output logic                  running,
  output logic [15:0]           held,
  output csw_pkg::copy_t [15:0] element,
  output logic [15:0]           win,
  output logic [15:0]           lane
);

  localparam int INPUTS = 16;
  localparam int TRAP_STEP = 10;
  localparam int LAST_STEP = 14;

  // Steps 0 to 9 are the compare stages, step 10 takes the trap flags and steps 11 to 14 are the concentrator stages
  function automatic int stage_level(input int s);
    int level;
    level = 0;
    for (int l = 1; l < 4; l++) begin
      if (s >= l * (l + 1) / 2) begin
        level = l;
      end
    end
    return level;
  endfunction

  function automatic bit lower_input(input int a, input int s);
    int level;
    int p;
    int k;
    level = stage_level(s);
    p = 1 << level;
    k = p >> (s - level * (level + 1) / 2);
    return (a + k < INPUTS) && (a >= k % p) && (((a - k % p) % (2 * k)) < k) && ((a / (2 * p)) == ((a + k) / (2 * p)));
  endfunction

  function automatic int partner_offset(input int a, input int s);
    int k;
    if (s < TRAP_STEP) begin
      k = (1 << stage_level(s)) >> (s - stage_level(s) * (stage_level(s) + 1) / 2);
      if (lower_input(a, s)) begin
        return k;
      end else if (a >= k && lower_input(a - k, s)) begin
        return -k;
      end
      return 0;
    end else if (s > TRAP_STEP && s <= LAST_STEP) begin
      k = 1 << (s - TRAP_STEP - 1);
      return ((a & k) != 0) ? -k : k;
    end
    return 0;
  endfunction

  // Partner choice per step: paired, partner below, log2 of the distance
  function automatic logic [15:0][3:0] choice_table(input int a);
    logic [15:0][3:0] table_value;
    int offset;
    table_value = '0;
    for (int s = 0; s < 16; s++) begin
      offset = partner_offset(a, s);
      if (offset > 0) begin
        table_value[s] = {1'b1, 1'b0, 2'($clog2(offset))};
      end else if (offset < 0) begin
        table_value[s] = {1'b1, 1'b1, 2'($clog2(-offset))};
      end
    end
    return table_value;
  endfunction

  logic [3:0]  step;
  logic        sorting;
  logic        concentrating;
  logic        moving;
  logic        flags_active;
  logic [15:0] win_kept;
  logic [15:0][2:0] rank;
  logic [15:0] conflict;

  // Sequence the steps of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      running <= 1'b0;
    end else if (start) begin
      step <= '0;
      running <= 1'b1;
    end else if (running) begin
      step <= step + 4'd1;
      if (step == 4'(LAST_STEP)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_loaded <= 1'b0;
    end else begin
      lanes_loaded <= running && (step == 4'(LAST_STEP));
    end
  end

  assign sorting = running && (step < 4'(TRAP_STEP));
  assign sorted = running && (step == 4'(TRAP_STEP));
  assign concentrating = running && (step > 4'(TRAP_STEP));
  assign moving = sorting || concentrating;
  assign flags_active = running || (win != 16'h0000);

  // Drop the winners delivered this cycle
  assign win_kept = win & ~taken;

  for (genvar a = 0; a < INPUTS; a++) begin : g_position
    localparam logic [15:0][3:0] CHOICE = choice_table(a);

    logic [7:0]                 candidate_held;
    csw_pkg::copy_t [7:0]       candidate_element;
    logic [7:0]                 candidate_win;
    logic [7:0]                 candidate_lane;
    logic [7:0][2:0]            candidate_rank;
    logic [3:0]                 choice;
    logic                       partner_held;
    csw_pkg::copy_t             partner_element;
    logic                       partner_win;
    logic                       partner_lane;
    logic [2:0]                 partner_rank;
    logic                       exchange;
    logic                       route;
    logic                       take;
    csw_pkg::copy_t             next_element;
    logic                       next_lane;

    // Gather the partners at distances 1, 2, 4 and 8 above and below
    for (genvar c = 0; c < 8; c++) begin : g_candidate
      localparam int DISTANCE = (c < 4) ? (1 << c) : -(1 << (c - 4));

      if (a + DISTANCE >= 0 && a + DISTANCE < INPUTS) begin : g_used
        assign candidate_held[c] = held[a + DISTANCE];
        assign candidate_element[c] = element[a + DISTANCE];
        assign candidate_win[c] = win_kept[a + DISTANCE];
        assign candidate_lane[c] = lane[a + DISTANCE];
        assign candidate_rank[c] = rank[a + DISTANCE];
      end else begin : g_unused
        assign candidate_held[c] = held[a];
        assign candidate_element[c] = element[a];
        assign candidate_win[c] = win_kept[a];
        assign candidate_lane[c] = lane[a];
        assign candidate_rank[c] = rank[a];
      end
    end

    // Register the partner choice a step ahead. The partner select then
    // comes straight from a register rather than through the step decode.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        choice <= CHOICE[0];
      end else if (start) begin
        choice <= CHOICE[0];
      end else if (running) begin
        choice <= CHOICE[4'(step + 4'd1)];
      end
    end

    // Check the registered choice against the step
    assert property (@(posedge clk) disable iff (!rst_n) choice == CHOICE[step]);

    // Select the partner of this step
    assign partner_held = candidate_held[choice[2:0]];
    assign partner_element = candidate_element[choice[2:0]];
    assign partner_win = candidate_win[choice[2:0]];
    assign partner_lane = candidate_lane[choice[2:0]];
    assign partner_rank = candidate_rank[choice[2:0]];

    csw_compare_exchange u_exchange (
      .held_self       (held[a]),
      .element_self    (element[a]),
      .held_partner    (partner_held),
      .element_partner (partner_element),
      .self_low        (!choice[2]),
      .take_partner    (exchange)
    );

    csw_concentrator u_node (
      .request_self        (lane[a]),
      .destination_self    (rank[a]),
      .request_partner     (partner_lane),
      .destination_partner (partner_rank),
      .stage               (choice[1:0]),
      .self_low            (!choice[2]),
      .take_partner        (route),
      .conflict            (conflict[a])
    );

    assign take = choice[3] && (concentrating ? route : exchange);
    assign next_element = take ? partner_element : element[a];
    assign next_lane = take ? partner_lane : lane[a];

    // Move the element; after the last concentrator stage only lane copies stay valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[a] <= 1'b0;
        element[a] <= '0;
      end else if (start) begin
        held[a] <= held_in[a];
        element[a] <= element_in[a];
      end else if (moving) begin
        held[a] <= take ? partner_held : held[a];
        element[a] <= next_element;
        if (step == 4'(LAST_STEP)) begin
          held[a] <= 1'b0;
          element[a].valid <= next_lane;
        end
      end
    end

    // Move the trap flags with their element
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win[a] <= 1'b0;
        lane[a] <= 1'b0;
        rank[a] <= '0;
      end else if (start) begin
        win[a] <= 1'b0;
        lane[a] <= 1'b0;
        rank[a] <= '0;
      end else if (sorted) begin
        win[a] <= win_in[a];
        lane[a] <= lane_in[a];
        rank[a] <= rank_in[a];
      end else if (flags_active) begin
        win[a] <= take ? partner_win : win_kept[a];
        lane[a] <= next_lane;
        rank[a] <= take ? partner_rank : rank[a];
      end
    end
  end

  // Check the sorted list, the concentrator and the delivery of winners
  always_ff @(posedge clk) begin
    if (rst_n && sorted) begin
      for (int i = 1; i < INPUTS; i++) begin
        assert (element[i - 1].valid || !element[i].valid)
          else $error("sorter: invalid element above a valid one at %0d", i);
        assert (!(element[i].valid && held[i - 1] && !held[i]))
          else $error("sorter: held element above a free one at %0d", i);
        assert (!(element[i].valid && !held[i] && (element[i - 1].output_port > element[i].output_port)))
          else $error("sorter: rotated outputs out of order at %0d", i);
      end
      assert (win == 16'h0000)
        else $error("sorter: winners of the previous pass not delivered");
    end
    if (rst_n && concentrating) begin
      assert (conflict == 16'h0000)
        else $error("concentrator: node asked for one side twice");
    end
    if (rst_n && lanes_loaded) begin
      for (int i = 0; i < INPUTS; i++) begin
        assert (!lane[i] || (rank[i] == 3'(i) && i < 8))
          else $error("concentrator: lane copy at %0d missed its destination", i);
      end
    end
    if (rst_n && start) begin
      assert (!running && (win & ~taken) == 16'h0000)
        else $error("sorter: new pass before the last one was finished");
    end
  end

endmodule
