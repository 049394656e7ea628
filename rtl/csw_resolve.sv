// Resolve loop
module csw_resolve #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  csw_pkg::copy_t [7:0] copies,
  input  logic                 copies_valid_strobe,
  input  logic [9:0]           now,
  input  logic [2:0]           rotation,
  input  logic [3:0]           lanes_in_use,
  input  logic [7:0]           open_mask,
  input  logic [7:0]           out_of_service,
  output logic [7:0]           win_valid,
  output logic [7:0]           win_early,
  output csw_pkg::copy_t [7:0] win,
  output logic                 ret_valid,
  output logic [2:0]           ret_port,
  output logic [5:0]           ret_slot,
  output logic [2:0]           ret_output,
  output logic                 ret_defer,
  output logic [7:0]           oos_discard,
  output logic [7:0]           return_waiting,
  output logic                 lanes_busy,
  output logic                 pass_done,
  output logic                 busy
);

  localparam int LOOP_LIMIT = 18;

  logic [2:0]                 pass_rotation;
  logic                       pass_copies;
  logic [7:0]                 query_valid;
  logic [7:0][2:0]            query_port;
  logic [7:0][2:0]            query_output;
  logic [7:0][9:0]            query_stamp;
  logic [7:0]                 new_held;
  logic                       scanning;
  csw_pkg::copy_t [7:0]       lane_entry;
  csw_pkg::copy_t [LANES-1:0] lane;
  logic [15:0]                entry_held;
  csw_pkg::copy_t [15:0]      entry_element;
  logic                       sorted;
  logic                       lanes_loaded;
  logic                       running;
  logic [15:0]                bank_held;
  csw_pkg::copy_t [15:0]      bank_element;
  logic [15:0]                bank_win;
  logic [15:0]                bank_lane;
  csw_pkg::copy_t [15:0]      sorted_element;
  logic [15:0]                win_now;
  logic [15:0]                lose_now;
  logic [15:0]                hold_back_now;
  logic [15:0]                discard_now;
  logic [15:0][4:0]           rank_now;
  logic [15:0][2:0]           lane_rank;
  logic [4:0]                 losers;
  logic [4:0]                 lane_limit;
  logic [15:0]                lane_now;
  logic [15:0]                defer_now;
  logic [15:0]                taken;
  logic                       win_pending;
  logic [2:0]                 pick_port;
  logic [5:0]                 pick_slot;
  logic [2:0]                 pick_output;
  logic [8:0]                 pick_egress;
  logic [3:0]                 pick_pt_clp;
  logic [2:0]                 win_port;
  logic [5:0]                 win_slot;
  logic [8:0]                 win_egress;
  logic [3:0]                 win_pt_clp;
  logic [15:0][2:0]           element_port;
  logic [15:0][5:0]           element_slot;
  logic [15:0][2:0]           element_output;
  logic [15:0][9:0]           element_stamp;
  logic [15:0]                entry_defer;
  logic [15:0][2:0]           entry_port;
  logic [15:0][2:0]           entry_output;
  logic [15:0][9:0]           entry_stamp;
  logic [4:0]                 loop_cycles;

  // Keep the rotation of the pass in the sorter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_rotation <= '0;
    end else if (copies_valid_strobe) begin
      pass_rotation <= rotation;
    end
  end

  // Ask the defer table about the new copies
  for (genvar i = 0; i < 8; i++) begin : g_query
    assign query_valid[i] = copies_valid_strobe && copies[i].valid;
    assign query_port[i] = copies[i].port;
    assign query_output[i] = copies[i].output_port;
    assign query_stamp[i] = copies[i].stamp;
  end

  // Run the sorter only in a pass with a new copy or a lane copy. A pass
  // without either would end with no winner, loser or return, so it is
  // skipped, and the defer table is cleared as its trap would have left it.
  // No query reads the table before the next pass's copies arrive.
  logic copies_any;
  logic pass_start;
  logic pass_skip;
  logic table_empty;

  assign copies_any = copies[0].valid | copies[1].valid | copies[2].valid | copies[3].valid |
                      copies[4].valid | copies[5].valid | copies[6].valid | copies[7].valid;
  assign pass_start = copies_valid_strobe && (copies_any || lanes_busy);
  assign pass_skip = copies_valid_strobe && !pass_start;

  csw_defer_table u_defer_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (sorted),
    .clear        (pass_skip),
    .entry_defer  (entry_defer),
    .entry_port   (entry_port),
    .entry_output (entry_output),
    .entry_stamp  (entry_stamp),
    .query_valid  (query_valid),
    .query_port   (query_port),
    .query_output (query_output),
    .query_stamp  (query_stamp),
    .held         (new_held),
    .scanning     (scanning),
    .empty        (table_empty)
  );

  // Re-rotate the lane copies left in the first bank positions
  csw_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (rst_n),
    .loaded        (lanes_loaded),
    .bank          (bank_element[7:0]),
    .pass_rotation (pass_rotation),
    .rotation      (rotation),
    .entry         (lane_entry),
    .lane          (lane),
    .busy          (lanes_busy)
  );

  // Enter lanes on positions 0 to 7 and new copies, with rotated output, on 8 to 15
  always_comb begin
    entry_held = '0;
    for (int i = 0; i < 8; i++) begin
      entry_element[i] = lane_entry[i];
      entry_element[8 + i] = copies[i];
      entry_element[8 + i].output_port = copies[i].output_port - rotation;
      entry_held[8 + i] = new_held[i];
    end
  end

  csw_batcher_sorter u_sorter (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (pass_start),
    .held_in      (entry_held),
    .element_in   (entry_element),
    .win_in       (win_now),
    .lane_in      (lane_now),
    .rank_in      (lane_rank),
    .taken        (taken),
    .sorted       (sorted),
    .lanes_loaded (lanes_loaded),
    .running      (running),
    .held         (bank_held),
    .element      (bank_element),
    .win          (bank_win),
    .lane         (bank_lane)
  );

  // Restore the real output of every bank position
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sorted_element[i] = bank_element[i];
      sorted_element[i].output_port = bank_element[i].output_port + pass_rotation;
      element_port[i] = bank_element[i].port;
      element_slot[i] = bank_element[i].slot;
      element_output[i] = sorted_element[i].output_port;
      element_stamp[i] = bank_element[i].stamp;
    end
  end

  // Trap winners and losers
  csw_trap u_trap (
    .held           (bank_held),
    .element        (sorted_element),
    .open_mask      (open_mask),
    .out_of_service (out_of_service),
    .win            (win_now),
    .lose           (lose_now),
    .hold_back      (hold_back_now),
    .discard        (discard_now)
  );

  // Rank losers in sorted order
  csw_running_adder #(
    .INPUTS    (16),
    .IN_WIDTH  (1),
    .SUM_WIDTH (5)
  ) u_rank (
    .value  (lose_now),
    .offset (rank_now),
    .total  (losers)
  );

  // Send ranks below the lanes in use to the lanes and defer the rest
  assign lane_limit = (lanes_in_use > 4'(LANES)) ? 5'(LANES) : {1'b0, lanes_in_use};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_now[i] = lose_now[i] && (rank_now[i] < lane_limit);
      defer_now[i] = hold_back_now[i] || (lose_now[i] && !lane_now[i]);
      lane_rank[i] = rank_now[i][2:0];
    end
  end

  // Tell the grant unit at once which outputs win, so the next offers see them closed
  logic [7:0] win_outputs;

  always_comb begin
    win_outputs = '0;
    for (int i = 0; i < 16; i++) begin
      if (win_now[i]) begin
        win_outputs[element_output[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_early <= '0;
    end else begin
      win_early <= sorted ? win_outputs : 8'd0;
    end
  end

  // Deliver winners one per cycle, lowest bank position first
  assign win_pending = bank_win != 16'h0000;
  assign taken = bank_win & (~bank_win + 16'd1);

  always_comb begin
    pick_port = '0;
    pick_slot = '0;
    pick_output = '0;
    pick_egress = '0;
    pick_pt_clp = '0;
    for (int i = 0; i < 16; i++) begin
      pick_port = pick_port | ({3{taken[i]}} & sorted_element[i].port);
      pick_slot = pick_slot | ({6{taken[i]}} & sorted_element[i].slot);
      pick_output = pick_output | ({3{taken[i]}} & sorted_element[i].output_port);
      pick_egress = pick_egress | ({9{taken[i]}} & sorted_element[i].egress);
      pick_pt_clp = pick_pt_clp | ({4{taken[i]}} & sorted_element[i].pt_clp);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= '0;
    end else begin
      win_valid <= win_pending ? (8'd1 << pick_output) : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_port <= '0;
      win_slot <= '0;
      win_egress <= '0;
      win_pt_clp <= '0;
    end else if (win_pending) begin
      win_port <= pick_port;
      win_slot <= pick_slot;
      win_egress <= pick_egress;
      win_pt_clp <= pick_pt_clp;
    end
  end

  // The grant unit does not use the stamp, so winners carry none
  for (genvar j = 0; j < 8; j++) begin : g_win
    assign win[j].valid = win_valid[j];
    assign win[j].port = win_port;
    assign win[j].slot = win_slot;
    assign win[j].output_port = 3'(j);
    assign win[j].stamp = '0;
    assign win[j].egress = win_egress;
    assign win[j].pt_clp = win_pt_clp;
  end

  // Return deferrals and discards
  csw_return_serializer u_returns (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (sorted),
    .request      (defer_now | discard_now),
    .defer        (defer_now),
    .port         (element_port),
    .slot         (element_slot),
    .output_port  (element_output),
    .stamp        (element_stamp),
    .ret_valid    (ret_valid),
    .ret_port     (ret_port),
    .ret_slot     (ret_slot),
    .ret_output   (ret_output),
    .ret_defer    (ret_defer),
    .oos_discard  (oos_discard),
    .port_pending (return_waiting),
    .entry_defer  (entry_defer),
    .entry_port   (entry_port),
    .entry_output (entry_output),
    .entry_stamp  (entry_stamp)
  );

  // Mark passes that carry at least one copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_copies <= 1'b0;
    end else if (copies_valid_strobe) begin
      pass_copies <= copies_any | lanes_busy;
    end
  end

  assign pass_done = lanes_loaded && pass_copies;

  // Report any work of the loop still under way, so that its clock is not
  // stopped before the pass has drained and the defer table is clear
  assign busy = lanes_busy || running || sorted || lanes_loaded || win_pending || (win_valid != 8'h00)
                || (win_early != 8'h00) || (return_waiting != 8'h00) || ret_valid || (oos_discard != 8'h00)
                || scanning || !table_empty;

  // Count the loop from sorter entry to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cycles <= '0;
    end else if (copies_valid_strobe) begin
      loop_cycles <= 5'd1;
    end else if (running) begin
      loop_cycles <= loop_cycles + 5'd1;
    end
  end

  // Check the loop bound, the pass period, the lanes, the trap and the stamps
  always_ff @(posedge clk) begin
    if (rst_n && lanes_loaded) begin
      assert (loop_cycles <= 5'(LOOP_LIMIT))
        else $error("resolve: loop took %0d cycles", loop_cycles);
    end
    if (rst_n && copies_valid_strobe) begin
      assert (!running && !scanning)
        else $error("resolve: copies arrived while the last pass was running");
      for (int i = 0; i < 8; i++) begin
        assert (!copies[i].valid || !now_distance(now, copies[i].stamp))
          else $error("resolve: copy on line %0d is older than 511 slots", i);
        assert (!lane_entry[i].valid || (i < LANES && !now_distance(now, lane_entry[i].stamp)))
          else $error("resolve: lane %0d holds a copy it should not", i);
      end
    end
    if (rst_n && sorted) begin
      assert ($countones(lane_now) == ((losers < lane_limit) ? losers : lane_limit))
        else $error("resolve: lanes filled wrongly");
      assert ((win_now & lose_now) == '0 && (win_now & defer_now) == '0 && (lose_now & discard_now) == '0)
        else $error("resolve: element classified twice");
      for (int j = 0; j < 8; j++) begin
        assert (onehot_or_none(win_now & output_group(sorted_element, 3'(j))))
          else $error("resolve: two winners for output %0d", j);
      end
    end
  end

  function automatic logic now_distance(input logic [9:0] slot_now, input logic [9:0] stamp);
    logic [9:0] age;
    age = slot_now - stamp;
    return age[9];
  endfunction

  function automatic logic [15:0] output_group(input csw_pkg::copy_t [15:0] element, input logic [2:0] output_port);
    logic [15:0] group;
    for (int i = 0; i < 16; i++) begin
      group[i] = element[i].output_port == output_port;
    end
    return group;
  endfunction

  function automatic logic onehot_or_none(input logic [15:0] bits);
    return (bits & (bits - 16'd1)) == 16'h0000;
  endfunction

endmodule
