// Tantalite-CSW core
module csw_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        tx_clk,
  input  logic        rst_n,
  input  logic [31:0] rx_data,
  output logic [31:0] tx_data,
  output logic        tx_clk_forward,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en
);

  import csw_pkg::*;

  // Clock roots
  logic rx_clk_root;
  logic tx_clk_root;
  logic switch_clk;
  logic resolve_clk;

  // Resets, one synchronizer per domain
  logic core_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;

  // Slot timer
  logic [6:0] cycle;
  logic [9:0] now;
  logic       slot_start;
  logic       slot_end;
  logic [2:0] pass;
  logic       pass_last;
  logic       select_soon;
  logic       select_start;
  logic       tag_read;
  logic       offer_commit;
  logic [2:0] rotation;
  logic [2:0] start_port;

  // Registers
  logic            enable;
  logic [7:0]      rx_soft_reset;
  logic [7:0]      tx_soft_reset;
  logic [3:0]      lanes_in_use;
  logic [7:0][5:0] threshold;
  logic            bist_start;
  logic [9:0]      bist_done;
  logic [9:0]      bist_fail;
  logic            reg_req;
  logic            reg_we;
  logic [15:0]     reg_addr;
  logic [31:0]     reg_wdata;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic            reg_read_used;

  // Receive ports to ingress
  logic [7:0]       rx_reset_ack;
  logic [7:0]       rx_reset_busy;
  logic [7:0]       port_clk;
  logic [7:0]       word_valid;
  logic [7:0][31:0] word_data;
  logic [7:0]       word_soc;
  logic [7:0]       word_pop;
  logic [7:0]       in_sync;
  logic [7:0]       hec_error;
  logic [7:0]       lost_delineation;

  // Lookup
  logic [7:0]       lookup_req;
  logic [7:0][7:0]  lookup_vpi;
  logic [7:0][15:0] lookup_vci;
  logic [7:0]       lookup_grant;
  logic [7:0]       lookup_done;
  logic             lookup_known;
  logic [7:0]       lookup_fanout;
  logic [8:0]       lookup_base;
  logic             lookup_high_priority;
  logic             lookup_tbl_req;
  logic             lookup_tbl_we;
  logic [7:0]       lookup_tbl_addr;
  logic [31:0]      lookup_tbl_wdata;
  logic             lookup_tbl_ack;
  logic [31:0]      lookup_tbl_rdata;

  // Offers and copies
  logic [7:0]       offer_valid;
  logic [7:0][7:0]  offer_bits;
  logic [7:0][5:0]  offer_slot;
  logic [7:0][9:0]  offer_stamp;
  logic [7:0][7:0]  offer_fanout;
  logic [7:0][8:0]  offer_base;
  logic [7:0][3:0]  offer_pt_clp;
  logic [7:0][7:0]  offer_taken;
  copy_t [7:0]      copies;
  logic             copies_valid_strobe;
  logic             copy_busy;

  // Resolve
  logic [7:0]  win_valid;
  logic [7:0]  win_early;
  copy_t [7:0] win;
  logic        ret_valid;
  logic [2:0]  ret_port;
  logic [5:0]  ret_slot;
  logic [2:0]  ret_output;
  logic        ret_defer;
  logic [7:0]  oos_discard;
  logic [7:0]  return_waiting;
  logic        lanes_busy;
  logic        pass_done;
  logic        resolve_busy;

  // Grant, crossbar and buffers
  logic [7:0]            open_mask;
  logic [7:0]            out_of_service;
  logic [7:0]            fifo_ready;
  logic [7:0]            fifo_push;
  logic [7:0][31:0]      fifo_data;
  logic [7:0]            fifo_soc;
  logic [7:0][7:0]       rd_req_to;
  logic [7:0]            read_waiting;
  logic [7:0]            release_waiting;
  logic [7:0][8:0]       rd_address;
  logic [7:0][7:0]       rd_ack_from;
  logic [7:0][31:0]      rd_data;
  logic [7:0]            rd_data_valid;
  logic [7:0][2:0]       rd_data_output;
  logic [7:0]            xbar_valid;
  logic [7:0][31:0]      xbar_data;
  logic                  rel_valid;
  logic [2:0]            rel_port;
  logic [5:0]            rel_slot;
  logic [7:0]            oos_flush;
  logic [7:0]            tx_cell;
  logic                  grant_busy;
  logic                  egress_tbl_req;
  logic                  egress_tbl_we;
  logic [8:0]            egress_tbl_addr;
  logic [31:0]           egress_tbl_wdata;
  logic                  egress_tbl_ack;
  logic [31:0]           egress_tbl_rdata;

  // Ingress events
  logic [7:0]      cell_accepted;
  logic [7:0]      drop_full;
  logic [7:0]      drop_unknown;
  logic [7:0]      drop_threshold;
  logic [7:0][5:0] occupancy;
  logic [7:0]      port_owes;
  logic [7:0][7:0] purge_bits;
  logic [7:0][3:0] oos_discard_count;
  logic            oos_discard_any;

  // Transmit ports
  logic [7:0] tx_reset_ack;
  logic [7:0] tx_reset_busy;
  logic [7:0] underrun;

  // Select core_clk at the port clock roots in test mode
  csw_clock_mux u_rx_clock_mux (
    .clk_func(rx_clk),
    .clk_test(core_clk),
    .select(test_mode),
    .clk_out(rx_clk_root)
  );

  csw_clock_mux u_tx_clock_mux (
    .clk_func(tx_clk),
    .clk_test(core_clk),
    .select(test_mode),
    .clk_out(tx_clk_root)
  );

  // Forward the transmit clock from behind its mux. The flow hangs the pad's
  // driver on the tree leaf of the transmit launch registers.
  assign tx_clk_forward = tx_clk_root;

  csw_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  csw_reset_sync u_rx_reset_sync (
    .clk(rx_clk_root),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n)
  );

  csw_reset_sync u_tx_reset_sync (
    .clk(tx_clk_root),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(tx_rst_n)
  );

  csw_slot_timer u_slot_timer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cycle(cycle),
    .now(now),
    .slot_start(slot_start),
    .pass(pass),
    .pass_last(pass_last),
    .select_soon(select_soon),
    .select_start(select_start),
    .tag_read(tag_read),
    .offer_commit(offer_commit),
    .rotation(rotation),
    .start_port(start_port)
  );

  // Gate the switching units for whole slots in which no cell is stored and
  // nothing is in flight. The decision is taken at the last cycle of a slot,
  // where an empty pass pipeline is at rest, so no unit stops in mid-pass. A
  // table access or the BIST opens the gate at once, until the next decision.
  logic switch_clock_on;
  logic switch_work;
  logic any_cells;
  logic bist_running;

  always_comb begin
    any_cells = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      any_cells = any_cells | (occupancy[p] != 6'd0);
    end
  end

  // Delay the BIST start to the gated units and the port buffers by a
  // cycle, so that their clock is already running when it arrives
  logic bist_start_switch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_start_switch <= 1'b0;
    end else begin
      bist_start_switch <= bist_start;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_running <= 1'b0;
    end else if (bist_start) begin
      bist_running <= 1'b1;
    end else if (&bist_done) begin
      bist_running <= 1'b0;
    end
  end

  // Flag a switch that holds no cell, for a BIST start that waits for it
  logic switch_empty;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      switch_empty <= 1'b0;
    end else begin
      switch_empty <= !(any_cells || lanes_busy || copy_busy || grant_busy);
    end
  end

  // The transmit ports' core side runs on this clock too, so a soft reset
  // handshake of a transmit port opens the gate at once and holds it open
  logic tx_reset_work;

  assign tx_reset_work = (tx_soft_reset != 8'h00) || (tx_reset_busy != 8'h00);
  assign switch_work = any_cells | lanes_busy | copy_busy | grant_busy | egress_tbl_req | bist_running | bist_start
                       | tx_reset_work;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      switch_clock_on <= 1'b1;
    end else if (cycle == 7'd119) begin
      switch_clock_on <= switch_work;
    end else if (egress_tbl_req || bist_start || bist_running || tx_reset_work) begin
      switch_clock_on <= 1'b1;
    end
  end

  csw_clock_gate u_switch_clock_gate (
    .clk(core_clk),
    .enable(switch_clock_on),
    .scan_en(scan_en),
    .gclk(switch_clk)
  );

  // Clock the copy network and the resolve loop pass by pass. The decision
  // for a pass is loaded in the last cycle of the pass before it, from the
  // ports' owed flags (registered in each port and again here) and from the
  // loop's own work, which covers the winners, returns and defer-table walk
  // of the pass before, which run on into the next one.
  logic resolve_clock_on;
  logic owes_any;
  logic cluster_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owes_any <= 1'b1;
      cluster_busy <= 1'b1;
    end else begin
      owes_any <= port_owes != 8'h00;
      cluster_busy <= copy_busy || resolve_busy;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resolve_clock_on <= 1'b1;
    end else if (pass_last) begin
      resolve_clock_on <= owes_any || cluster_busy;
    end
  end

  csw_clock_gate u_resolve_clock_gate (
    .clk(core_clk),
    .enable(resolve_clock_on),
    .scan_en(scan_en),
    .gclk(resolve_clk)
  );

  // Register the taken bits halfway between the copy network in the centre
  // and the port strips along the west edge. The copy network loads them only
  // at an offer commit, so they are copied here in the next cycle alone, and
  // as zero when the copy network was not clocked at that commit.
  logic [7:0][7:0] offer_taken_held;
  logic [7:0][7:0] offer_taken_next;
  logic            offer_taken_load;
  logic            commit_clocked;

  // Note whether the copy network was clocked at the last commit. A register
  // of its own leaves the enable register driving the gate alone: with the
  // taken bits' 64 multiplexers on it as well, the clock tree script no
  // longer found the register behind the buffers on the gate's enable.
  // These registers stay on the free clock: they sit by the port strips,
  // and on the switch gate's tree they were the latest core_clk registers
  // (3.551 ns of insertion).
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_clocked <= 1'b1;
    end else if (offer_commit) begin
      commit_clocked <= resolve_clock_on;
    end
  end

  assign offer_taken_next = commit_clocked ? offer_taken : '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offer_taken_load <= 1'b0;
    end else begin
      offer_taken_load <= offer_commit;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offer_taken_held <= '0;
    end else if (offer_taken_load) begin
      offer_taken_held <= offer_taken_next;
    end
  end

  // Check the pass gate: offers find the loop clocked, the held taken bits
  // stay within the offers, and the loop's outputs rest while it is stopped
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(offer_commit && (offer_valid != 8'h00)) || resolve_clock_on)
        else $error("offers committed while the resolve cluster is stopped");
      for (int p = 0; p < PORTS; p++) begin
        assert (!offer_taken_load || ((offer_taken_next[p] & ~offer_bits[p]) == 8'h00))
          else $error("taken bits of port %0d outside its offer", p);
      end
      assert (resolve_clock_on || !(resolve_busy || copy_busy || copies_valid_strobe || pass_done))
        else $error("resolve cluster stopped with work under way");
    end
  end

  // Check that the loop ends at most one pass with copies in each pass
  logic pass_done_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_done_seen <= 1'b0;
    end else if (offer_commit) begin
      pass_done_seen <= 1'b0;
    end else if (pass_done) begin
      pass_done_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(pass_done && pass_done_seen));

  // Outputs are out of service from the reset request until the port is back.
  // The bits and their OR come from registers, because they start long paths
  // into the buffer addresses and the grant queues. The transmit ports take
  // the reset bits through a register of their own, so that an output is out
  // of service in every cycle in which its port sees the reset. An output
  // stays out of service for a cycle after the acknowledge drops, which is
  // the first cycle in which its port can be ready again.
  logic [7:0] tx_port_reset;
  logic       any_out_of_service;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_port_reset <= '0;
      out_of_service <= '0;
      any_out_of_service <= 1'b0;
    end else begin
      tx_port_reset <= tx_soft_reset;
      out_of_service <= tx_soft_reset | tx_reset_ack;
      any_out_of_service <= (tx_soft_reset | tx_reset_ack) != 8'h00;
    end
  end

  // Check the alignment with the ports
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (tx_port_reset & ~out_of_service) == 8'h00);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) any_out_of_service == (out_of_service != 8'h00));

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    csw_rx_port u_rx_port (
      .rx_clk(rx_clk_root),
      .rx_rst_n(rx_rst_n),
      .rx_nibble(rx_data[4*p +: 4]),
      .core_clk(core_clk),
      .port_clk(port_clk[p]),
      .core_rst_n(core_rst_n),
      .soft_reset(rx_soft_reset[p]),
      .soft_reset_ack(rx_reset_ack[p]),
      .reset_busy(rx_reset_busy[p]),
      .word_valid(word_valid[p]),
      .word_data(word_data[p]),
      .word_soc(word_soc[p]),
      .word_pop(word_pop[p]),
      .in_sync(in_sync[p]),
      .hec_error_event(hec_error[p]),
      .lost_delineation_event(lost_delineation[p])
    );

    csw_ingress #(
      .PORT(p)
    ) u_ingress (
      .clk(core_clk),
      .port_clk(port_clk[p]),
      .rst_n(core_rst_n),
      .port_reset(rx_soft_reset[p] | rx_reset_ack[p]),
      .line_reset_busy(rx_reset_busy[p]),
      .enable(enable),
      .threshold(threshold[p]),
      .word_valid(word_valid[p]),
      .word_data(word_data[p]),
      .word_soc(word_soc[p]),
      .word_pop(word_pop[p]),
      .lookup_req(lookup_req[p]),
      .lookup_vpi(lookup_vpi[p]),
      .lookup_vci(lookup_vci[p]),
      .lookup_grant(lookup_grant[p]),
      .lookup_done(lookup_done[p]),
      .lookup_known(lookup_known),
      .lookup_fanout(lookup_fanout),
      .lookup_base(lookup_base),
      .lookup_high_priority(lookup_high_priority),
      .now(now),
      .slot_start(slot_start),
      .slot_end(slot_end),
      .select_soon(select_soon),
      .select_start(select_start),
      .tag_read(tag_read),
      .offer_commit(offer_commit),
      .open_mask(open_mask),
      .offer_valid(offer_valid[p]),
      .offer_bits(offer_bits[p]),
      .offer_slot(offer_slot[p]),
      .offer_stamp(offer_stamp[p]),
      .offer_fanout(offer_fanout[p]),
      .offer_base(offer_base[p]),
      .offer_pt_clp(offer_pt_clp[p]),
      .offer_taken(offer_taken_held[p]),
      .ret_valid(ret_valid),
      .ret_port(ret_port),
      .ret_slot(ret_slot),
      .ret_output(ret_output),
      .ret_defer(ret_defer),
      .return_waiting(return_waiting[p]),
      .rel_valid(rel_valid),
      .rel_port(rel_port),
      .rel_slot(rel_slot),
      .release_waiting(release_waiting[p]),
      .rd_req(rd_req_to[p]),
      .read_waiting(read_waiting[p]),
      .rd_address(rd_address),
      .rd_ack(rd_ack_from[p]),
      .rd_data(rd_data[p]),
      .rd_data_valid(rd_data_valid[p]),
      .rd_data_output(rd_data_output[p]),
      .out_of_service(out_of_service),
      .any_out_of_service(any_out_of_service),
      .purge_bits(purge_bits[p]),
      .cell_accepted(cell_accepted[p]),
      .drop_full(drop_full[p]),
      .drop_unknown(drop_unknown[p]),
      .drop_threshold(drop_threshold[p]),
      .occupancy(occupancy[p]),
      .owes(port_owes[p]),
      .bist_start(bist_start_switch),
      .bist_wake(bist_start | bist_running),
      .bist_done(bist_done[p]),
      .bist_fail(bist_fail[p]),
      .scan_en(scan_en)
    );

    csw_tx_port u_tx_port (
      .tx_clk(tx_clk_root),
      .tx_rst_n(tx_rst_n),
      .core_clk(switch_clk),
      .core_rst_n(core_rst_n),
      .soft_reset(tx_port_reset[p]),
      .soft_reset_ack(tx_reset_ack[p]),
      .reset_busy(tx_reset_busy[p]),
      .push(fifo_push[p]),
      .data(fifo_data[p]),
      .soc(fifo_soc[p]),
      .ready(fifo_ready[p]),
      .tx_nibble(tx_data[4*p +: 4]),
      .underrun_event(underrun[p])
    );

  end

  csw_lookup u_lookup (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lookup_req(lookup_req),
    .lookup_vpi(lookup_vpi),
    .lookup_vci(lookup_vci),
    .lookup_grant(lookup_grant),
    .lookup_done(lookup_done),
    .lookup_known(lookup_known),
    .lookup_fanout(lookup_fanout),
    .lookup_base(lookup_base),
    .lookup_high_priority(lookup_high_priority),
    .tbl_req(lookup_tbl_req),
    .tbl_we(lookup_tbl_we),
    .tbl_addr(lookup_tbl_addr),
    .tbl_wdata(lookup_tbl_wdata),
    .tbl_ack(lookup_tbl_ack),
    .tbl_rdata(lookup_tbl_rdata),
    .bist_start(bist_start),
    .bist_done(bist_done[9]),
    .bist_fail(bist_fail[9]),
    .scan_en(scan_en)
  );

  csw_copy_network u_copy_network (
    .clk(resolve_clk),
    .rst_n(core_rst_n),
    .offer_valid(offer_valid),
    .offer_bits(offer_bits),
    .offer_slot(offer_slot),
    .offer_stamp(offer_stamp),
    .offer_fanout(offer_fanout),
    .offer_base(offer_base),
    .offer_pt_clp(offer_pt_clp),
    .offer_commit(offer_commit),
    .start_port(start_port),
    .offer_taken(offer_taken),
    .copies(copies),
    .copies_valid_strobe(copies_valid_strobe),
    .busy(copy_busy)
  );

  csw_resolve #(
    .LANES(LANES)
  ) u_resolve (
    .clk(resolve_clk),
    .rst_n(core_rst_n),
    .copies(copies),
    .copies_valid_strobe(copies_valid_strobe),
    .now(now),
    .rotation(rotation),
    .lanes_in_use(lanes_in_use),
    .open_mask(open_mask),
    .out_of_service(out_of_service),
    .win_valid(win_valid),
    .win_early(win_early),
    .win(win),
    .ret_valid(ret_valid),
    .ret_port(ret_port),
    .ret_slot(ret_slot),
    .ret_output(ret_output),
    .ret_defer(ret_defer),
    .oos_discard(oos_discard),
    .return_waiting(return_waiting),
    .lanes_busy(lanes_busy),
    .pass_done(pass_done),
    .busy(resolve_busy)
  );

  // Register the end-of-slot flag a cycle ahead. It clears the closed
  // outputs in the open mask, which the trap reads in the same cycle, so it
  // must not start with a compare on the cycle count.

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_end <= 1'b1;
    end else begin
      slot_end <= (cycle >= 7'd113) && (cycle != 7'd119);
    end
  end

  // Check it against the cycle count
  assert property (@(posedge core_clk) disable iff (!core_rst_n) slot_end == (cycle >= 7'd114));

  csw_grant u_grant (
    .clk(switch_clk),
    .rst_n(core_rst_n),
    .slot_start(slot_start),
    .slot_end(slot_end),
    .late_window(cycle <= 7'd3),
    .win_valid(win_valid),
    .win_early(win_early),
    .win(win),
    .out_of_service(out_of_service),
    .open_mask(open_mask),
    .fifo_ready(fifo_ready),
    .fifo_push(fifo_push),
    .fifo_data(fifo_data),
    .fifo_soc(fifo_soc),
    .rd_req_to(rd_req_to),
    .read_waiting(read_waiting),
    .rd_address(rd_address),
    .rd_ack_from(rd_ack_from),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data),
    .rel_valid(rel_valid),
    .rel_port(rel_port),
    .rel_slot(rel_slot),
    .release_waiting(release_waiting),
    .oos_flush(oos_flush),
    .tx_cells(tx_cell),
    .busy(grant_busy),
    .tbl_req(egress_tbl_req),
    .tbl_we(egress_tbl_we),
    .tbl_addr(egress_tbl_addr),
    .tbl_wdata(egress_tbl_wdata),
    .tbl_ack(egress_tbl_ack),
    .tbl_rdata(egress_tbl_rdata),
    .bist_start(bist_start_switch),
    .bist_done(bist_done[8]),
    .bist_fail(bist_fail[8]),
    .scan_en(scan_en)
  );

  csw_crossbar u_crossbar (
    .clk(switch_clk),
    .rst_n(core_rst_n),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .rd_data_output(rd_data_output),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data)
  );

  // Count discards for out-of-service outputs from all sources. The ports'
  // purged bits are registered first: they come from the eight port strips,
  // and the sum feeds the counters in the north band.
  // A port purges only for an output out of service, so the enable is taken
  // from the local out-of-service bits rather than from the far purged bits.
  logic [7:0][7:0] purge_bits_held;
  logic            purge_load;

  assign purge_load = any_out_of_service || (purge_bits_held != '0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      purge_bits_held <= '0;
    end else if (purge_load) begin
      purge_bits_held <= purge_bits;
    end
  end

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      oos_discard_count[j] = {3'b000, oos_discard[j]} + {3'b000, oos_flush[j]};
      for (int p = 0; p < PORTS; p++) begin
        oos_discard_count[j] = oos_discard_count[j] + {3'b000, purge_bits_held[p][j]};
      end
    end
  end

  // Flag a discard from the registered bits rather than from the sums, so
  // that the register unit's event gate sees no adder
  assign oos_discard_any = (oos_discard != 8'h00) || (oos_flush != 8'h00) || (purge_bits_held != '0);

  assert property (@(posedge core_clk) disable iff (!core_rst_n) oos_discard_any == (oos_discard_count != '0));

  // Check that the grant unit's registered events are clear whenever its
  // clock is about to stop, since they would be held and counted again
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !switch_clock_on |-> (tx_cell == 8'h00) && (oos_flush == 8'h00));

  csw_spi u_spi (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_read_used(reg_read_used)
  );

  csw_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_read_used(reg_read_used),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .enable(enable),
    .rx_soft_reset(rx_soft_reset),
    .tx_soft_reset(tx_soft_reset),
    .lanes_in_use(lanes_in_use),
    .threshold(threshold),
    .bist_start(bist_start),
    .switch_empty(switch_empty),
    .in_sync(in_sync),
    .rx_reset_ack(rx_reset_ack),
    .tx_reset_ack(tx_reset_ack),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .slot_start(slot_start),
    .pass_with_copies(pass_done),
    .rx_cell_accepted(cell_accepted),
    .drop_full(drop_full),
    .drop_unknown(drop_unknown),
    .drop_threshold(drop_threshold),
    .hec_error(hec_error),
    .lost_delineation(lost_delineation),
    .tx_cell(tx_cell),
    .oos_discard_count(oos_discard_count),
    .oos_discard_any(oos_discard_any),
    .lookup_tbl_req(lookup_tbl_req),
    .lookup_tbl_we(lookup_tbl_we),
    .lookup_tbl_addr(lookup_tbl_addr),
    .lookup_tbl_wdata(lookup_tbl_wdata),
    .lookup_tbl_ack(lookup_tbl_ack),
    .lookup_tbl_rdata(lookup_tbl_rdata),
    .egress_tbl_req(egress_tbl_req),
    .egress_tbl_we(egress_tbl_we),
    .egress_tbl_addr(egress_tbl_addr),
    .egress_tbl_wdata(egress_tbl_wdata),
    .egress_tbl_ack(egress_tbl_ack),
    .egress_tbl_rdata(egress_tbl_rdata),
    .irq(irq)
  );

endmodule
