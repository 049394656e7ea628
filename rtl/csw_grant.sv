// Grants and transfers
module csw_grant (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 slot_start,
  input  logic                 slot_end,
  input  logic                 late_window,
  input  logic [7:0]           win_valid,
  input  logic [7:0]           win_early,
  input  csw_pkg::copy_t [7:0] win,
  input  logic [7:0]           out_of_service,
  output logic [7:0]           open_mask,
  input  logic [7:0]           fifo_ready,
  output logic [7:0]           fifo_push,
  output logic [7:0][31:0]     fifo_data,
  output logic [7:0]           fifo_soc,
  output logic [7:0][7:0]      rd_req_to,
  output logic [7:0]           read_waiting,
  output logic [7:0][8:0]      rd_address,
  input  logic [7:0][7:0]      rd_ack_from,
  input  logic [7:0]           xbar_valid,
  input  logic [7:0][31:0]     xbar_data,
  output logic                 rel_valid,
  output logic [2:0]           rel_port,
  output logic [5:0]           rel_slot,
  output logic [7:0]           release_waiting,
  output logic [7:0]           oos_flush,
  output logic [7:0]           tx_cells,
  output logic                 busy,
  input  logic                 tbl_req,
  input  logic                 tbl_we,
  input  logic [8:0]           tbl_addr,
  input  logic [31:0]          tbl_wdata,
  output logic                 tbl_ack,
  output logic [31:0]          tbl_rdata,
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_fail,
  input  logic                 scan_en
);

  // grant queues
  logic [7:0]      granted;
  logic [7:0]      full;
  logic [7:0]      pop;
  logic [7:0]      head_valid;
  logic [7:0]      head_ready;
  logic [7:0][2:0] head_port;
  logic [7:0][5:0] head_slot;
  logic [7:0][8:0] head_egress;
  logic [7:0][3:0] head_pt_clp;

  // transfer engines
  logic [7:0]      header_req;
  logic [7:0]      header_grant;
  logic [7:0]      header_valid;
  logic [7:0]      rd_req;
  logic [7:0]      rd_soon;
  logic [7:0]      rd_ack;
  logic [7:0]      done;
  logic [7:0]      engine_busy;

  // releases
  logic [7:0]      flush;
  logic [7:0]      release_pending;
  logic [7:0][2:0] release_port;
  logic [7:0][5:0] release_slot;
  logic [7:0]      release_grant;

  // egress table
  logic            ram_ren;
  logic            ram_wen;
  logic [8:0]      ram_address;
  logic [31:0]     ram_wdata;
  logic [31:0]     ram_rdata;
  logic            table_busy;

  // Close an output for the slot once it is granted. Winners close it in the
  // cycle the trap reports them, which is when the ports latch the mask for
  // the next pass. After the slot's last trap (slot_end, from cycle 114) the
  // mask shows the next slot, whose first offers are selected then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
    end else if (slot_start || (win_early != 8'h00)) begin
      granted <= (slot_start ? 8'h00 : granted) | win_early;
    end
  end

  // Count a winner on its way to the queue as an entry
  logic [7:0] win_pending;
  logic [7:0] full_soon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pending <= '0;
    end else if ((win_early != 8'h00) || (win_valid != 8'h00)) begin
      win_pending <= (win_pending | win_early) & ~win_valid;
    end
  end

  assign full_soon = full | ((win_pending | win_early) & head_valid);
  assign open_mask = ~(((slot_start || slot_end) ? 8'h00 : (granted | win_early)) | full_soon | out_of_service);

  for (genvar j = 0; j < 8; j++) begin : g_output

    csw_grant_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .slot_start(slot_start),
      .push(win_valid[j]),
      .push_ready(late_window),
      .push_port(win[j].port),
      .push_slot(win[j].slot),
      .push_egress(win[j].egress),
      .push_pt_clp(win[j].pt_clp),
      .pop(pop[j]),
      .head_valid(head_valid[j]),
      .head_ready(head_ready[j]),
      .head_port(head_port[j]),
      .head_slot(head_slot[j]),
      .head_egress(head_egress[j]),
      .head_pt_clp(head_pt_clp[j]),
      .full(full[j])
    );

    // Route the payload reads to the grant's input buffer
    for (genvar i = 0; i < 8; i++) begin : g_input
      assign rd_req_to[i][j] = rd_req[j] && (head_port[j] == 3'(i));
    end

    assign rd_ack[j] = rd_ack_from[head_port[j]][j];

    csw_transfer_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .out_of_service(out_of_service[j]),
      .grant_ready(head_ready[j]),
      .grant_slot(head_slot[j]),
      .grant_pt_clp(head_pt_clp[j]),
      .release_free(!release_pending[j]),
      .header_req(header_req[j]),
      .header_grant(header_grant[j]),
      .header_valid(header_valid[j]),
      .header_entry(ram_rdata),
      .rd_req(rd_req[j]),
      .rd_soon(rd_soon[j]),
      .rd_address(rd_address[j]),
      .rd_ack(rd_ack[j]),
      .xbar_valid(xbar_valid[j]),
      .xbar_data(xbar_data[j]),
      .fifo_ready(fifo_ready[j]),
      .fifo_push(fifo_push[j]),
      .fifo_data(fifo_data[j]),
      .fifo_soc(fifo_soc[j]),
      .done(done[j]),
      .busy(engine_busy[j])
    );

    // Flush the queue of an output out of service, one grant a cycle, and
    // release each grant whether read out or flushed
    assign flush[j] = out_of_service[j] && head_valid[j] && !release_pending[j];
    assign pop[j] = done[j] || flush[j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_pending[j] <= 1'b0;
        release_port[j] <= '0;
        release_slot[j] <= '0;
      end else if (pop[j]) begin
        release_pending[j] <= 1'b1;
        release_port[j] <= head_port[j];
        release_slot[j] <= head_slot[j];
      end else if (release_grant[j]) begin
        release_pending[j] <= 1'b0;
      end
    end
  end

  // Tell each input port of reads and releases a cycle ahead
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_waiting[i] = 1'b0;
      release_waiting[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        read_waiting[i] = read_waiting[i] | (rd_soon[j] && (head_port[j] == 3'(i)));
        release_waiting[i] = release_waiting[i] | (release_pending[j] && (release_port[j] == 3'(i)));
      end
    end
  end

  // Register the counter events
  // The register unit's event clock gate takes its enable from these, and
  // its gate is clocked well ahead of the registers, so the enable must not
  // run through the queues and the transfer engines as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oos_flush <= '0;
      tx_cells <= '0;
    end else begin
      oos_flush <= flush;
      tx_cells <= done;
    end
  end

  csw_release_arbiter u_release_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .pending(release_pending),
    .pending_port(release_port),
    .pending_slot(release_slot),
    .grant(release_grant),
    .rel_valid(rel_valid),
    .rel_port(rel_port),
    .rel_slot(rel_slot)
  );

  // Egress table, transfer engines first, then table accesses
  csw_egress_arbiter u_egress_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .header_req(header_req),
    .header_address(head_egress),
    .header_grant(header_grant),
    .header_valid(header_valid),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .ram_ren(ram_ren),
    .ram_wen(ram_wen),
    .ram_address(ram_address),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .busy(table_busy)
  );

  csw_sram_512x32 u_egress_table (
    .clk(clk),
    .rst_n(rst_n),
    .ren(ram_ren),
    .wen(ram_wen),
    .addr(ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  assign busy = (head_valid != 8'h00) || (win_pending != 8'h00) || (engine_busy != 8'h00) || (release_pending != 8'h00) || rel_valid || (granted != 8'h00) || table_busy;

  // Check that a release is never lost and that closed outputs get no grant
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 8; j++) begin
        assert (!(pop[j] && release_pending[j] && !release_grant[j]))
          else $error("output %0d released while its last release waits", j);
        assert (!(win_valid[j] && (full[j] || !win_pending[j])))
          else $error("output %0d granted while closed or unannounced", j);
        assert (!(win_valid[j] && (win[j].output_port != 3'(j))))
          else $error("winner for output %0d carries another output", j);
      end
    end
  end

endmodule
