// Register map
module csw_regs #(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            reg_req,
  input  logic            reg_we,
  input  logic            reg_read_used,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  output logic            enable,
  output logic [7:0]      rx_soft_reset,
  output logic [7:0]      tx_soft_reset,
  output logic [3:0]      lanes_in_use,
  output logic [7:0][5:0] threshold,
  output logic            bist_start,
  input  logic            switch_empty,

  input  logic [7:0]      in_sync,
  input  logic [7:0]      rx_reset_ack,
  input  logic [7:0]      tx_reset_ack,
  input  logic [9:0]      bist_done,
  input  logic [9:0]      bist_fail,
  input  logic            slot_start,
  input  logic            pass_with_copies,

  input  logic [7:0]      rx_cell_accepted,
  input  logic [7:0]      drop_full,
  input  logic [7:0]      drop_unknown,
  input  logic [7:0]      drop_threshold,
  input  logic [7:0]      hec_error,
  input  logic [7:0]      lost_delineation,
  input  logic [7:0]      tx_cell,
  input  logic [7:0][3:0] oos_discard_count,
  input  logic            oos_discard_any,

  output logic            lookup_tbl_req,
  output logic            lookup_tbl_we,
  output logic [7:0]      lookup_tbl_addr,
  output logic [31:0]     lookup_tbl_wdata,
  input  logic            lookup_tbl_ack,
  input  logic [31:0]     lookup_tbl_rdata,

  output logic            egress_tbl_req,
  output logic            egress_tbl_we,
  output logic [8:0]      egress_tbl_addr,
  output logic [31:0]     egress_tbl_wdata,
  input  logic            egress_tbl_ack,
  input  logic [31:0]     egress_tbl_rdata,

  output logic            irq
);

  localparam logic [31:0] CHIP_ID = 32'h4353_5701;
  localparam logic [5:0]  THRESHOLD_RESET = 6'd36;
  localparam logic [3:0]  LANES_MIN = 4'd4;
  localparam logic [3:0]  LANES_MAX = 4'(LANES);
  localparam int          COUNTER_KINDS = 7;
  localparam int          OOS_KIND = 6;
  localparam int          COUNTERS = 8 * COUNTER_KINDS;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_RX_RESET = 8'h02;
  localparam logic [7:0] ADDR_TX_RESET = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h05;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] ADDR_LANES = 8'h07;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h09;
  localparam logic [7:0] ADDR_SLOT_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h0B;

  logic                             access_valid;
  logic                             register_space;
  logic                             lookup_space;
  logic                             egress_space;
  logic                             register_write;
  logic                             register_read;
  logic                             threshold_hit;
  logic                             counter_hit;
  logic [2:0]                       counter_kind;
  logic [2:0]                       counter_port;
  logic [31:0]                      read_value;
  logic                             lookup_pending;
  logic                             egress_pending;

  logic                             control_enable;
  logic [7:0]                       rx_reset_bits;
  logic [7:0]                       tx_reset_bits;
  logic [24:0]                      irq_enable_bits;
  logic [24:0]                      irq_status_bits;
  logic [24:0]                      irq_events;
  logic [3:0]                       lanes_bits;
  logic [3:0]                       lanes_written;
  logic                             bist_running;
  logic                             bist_waiting;
  logic                             bist_busy;
  logic                             bist_launch;
  logic                             bist_finished;
  logic                             bist_request;
  logic                             bist_accept;
  logic [31:0]                      slot_count;
  logic [31:0]                      pass_count;

  logic [7:0]                       rx_cell_event;
  logic [7:0]                       drop_full_event;
  logic [7:0]                       drop_unknown_event;
  logic [7:0]                       drop_threshold_event;
  logic [7:0]                       hec_error_event;
  logic [7:0]                       lost_delineation_event;
  logic [7:0]                       tx_cell_event;
  logic [7:0][3:0]                  oos_discard_step;
  logic                             slot_event;
  logic                             pass_event;
  logic                             event_arriving;
  logic                             event_held;

  logic [COUNTERS-1:0]              counter_clear;
  logic [COUNTERS-1:0][15:0]        counter_value;
  logic [COUNTERS-1:0][3:0]         counter_step;
  logic [COUNTER_KINDS-2:0][7:0]    counter_event;
  logic [5:0]                       counter_index;
  logic [5:0]                       capture_index;
  logic                             capture_pending;
  logic [2:0]                       capture_kind;
  logic [2:0]                       capture_port;
  logic [3:0]                       capture_step;
  logic [15:0]                      since_capture;
  logic [16:0]                      since_sum;
  logic [15:0]                      since_next;
  logic                             counter_commit;
  logic                             read_access;
  logic                             counter_read;

  // Register the event inputs, they come from across the core. Events are
  // rare, so the group loads only while one is arriving or leaving, which
  // puts it behind one clock gate. That gate is clocked well ahead of the
  // group, so every input of its enable must come straight from a register
  // in its unit (oos_discard_any stands in for the discard sums).
  assign event_arriving = (rx_cell_accepted != '0) || (drop_full != '0) || (drop_unknown != '0) ||
                          (drop_threshold != '0) || (hec_error != '0) || (lost_delineation != '0) ||
                          (tx_cell != '0) || oos_discard_any || slot_start || pass_with_copies;
  assign event_held = (rx_cell_event != '0) || (drop_full_event != '0) || (drop_unknown_event != '0) ||
                      (drop_threshold_event != '0) || (hec_error_event != '0) || (lost_delineation_event != '0) ||
                      (tx_cell_event != '0) || (oos_discard_step != '0) || slot_event || pass_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cell_event <= '0;
      drop_full_event <= '0;
      drop_unknown_event <= '0;
      drop_threshold_event <= '0;
      hec_error_event <= '0;
      lost_delineation_event <= '0;
      tx_cell_event <= '0;
      oos_discard_step <= '0;
      slot_event <= 1'b0;
      pass_event <= 1'b0;
    end else if (event_arriving || event_held) begin
      rx_cell_event <= rx_cell_accepted;
      drop_full_event <= drop_full;
      drop_unknown_event <= drop_unknown;
      drop_threshold_event <= drop_threshold;
      hec_error_event <= hec_error;
      lost_delineation_event <= lost_delineation;
      tx_cell_event <= tx_cell;
      oos_discard_step <= oos_discard_count;
      slot_event <= slot_start;
      pass_event <= pass_with_copies;
    end
  end

  // Decode the access, the bus holds address and data until the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_req;
    end
  end

  assign register_space = reg_addr[15:8] == 8'h00;
  assign lookup_space = reg_addr[15:8] == 8'h10;
  assign egress_space = reg_addr[15:9] == 7'b0010_000;
  assign register_write = access_valid && register_space && reg_we;
  assign register_read = access_valid && register_space && !reg_we;
  assign threshold_hit = reg_addr[7:3] == 5'b0001_0;
  assign counter_kind = reg_addr[5:3] + 3'd4;
  assign counter_port = reg_addr[2:0];
  assign counter_hit = !reg_addr[7] && (reg_addr[6:3] >= 4'd4) && (reg_addr[6:3] <= 4'd10);

  // Control registers
  always_comb begin
    if (reg_wdata[3:0] < LANES_MIN) begin
      lanes_written = LANES_MIN;
    end else if (reg_wdata[3:0] > LANES_MAX) begin
      lanes_written = LANES_MAX;
    end else begin
      lanes_written = reg_wdata[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      tx_reset_bits <= '0;
      irq_enable_bits <= '0;
      lanes_bits <= LANES_MAX;
    end else if (register_write) begin
      if (reg_addr[7:0] == ADDR_CONTROL) begin
        control_enable <= reg_wdata[0];
      end
      if (reg_addr[7:0] == ADDR_TX_RESET) begin
        tx_reset_bits <= reg_wdata[7:0];
      end
      if (reg_addr[7:0] == ADDR_IRQ_ENABLE) begin
        irq_enable_bits <= reg_wdata[24:0];
      end
      if (reg_addr[7:0] == ADDR_LANES) begin
        lanes_bits <= lanes_written;
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_threshold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold[p] <= THRESHOLD_RESET;
      end else if (register_write && threshold_hit && (reg_addr[2:0] == 3'(p))) begin
        threshold[p] <= reg_wdata[5:0];
      end
    end
  end

  // BIST start and completion. An accepted start waits until the switch
  // holds no cell, because the engines rewrite the buffers and the egress
  // table that stored cells and their copies still use. The engines clear
  // their done flags on the edge after the start pulse, so completion is
  // looked at only after it.
  assign bist_busy = bist_waiting || bist_running;
  assign bist_request = register_write && (reg_addr[7:0] == ADDR_BIST_CONTROL) && reg_wdata[0];
  assign bist_accept = bist_request && !control_enable && !bist_busy;
  assign bist_launch = bist_waiting && switch_empty;
  assign bist_finished = bist_running && !bist_start && (bist_done == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_waiting <= 1'b0;
      bist_start <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      bist_start <= bist_launch;
      if (bist_accept) begin
        bist_waiting <= 1'b1;
      end else if (bist_launch) begin
        bist_waiting <= 1'b0;
      end
      if (bist_launch) begin
        bist_running <= 1'b1;
      end else if (bist_finished) begin
        bist_running <= 1'b0;
      end
    end
  end

  // Hold every receive port in soft reset after chip reset and from a BIST
  // start, because the connection table then holds random data or test
  // patterns until software rewrites it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reset_bits <= '1;
    end else if (bist_accept) begin
      rx_reset_bits <= '1;
    end else if (register_write && (reg_addr[7:0] == ADDR_RX_RESET)) begin
      rx_reset_bits <= reg_wdata[7:0];
    end
  end

  // Slot and pass counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_event) begin
      slot_count <= slot_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else if (pass_event) begin
      pass_count <= pass_count + 32'd1;
    end
  end

  // Event counters
  assign counter_event[0] = rx_cell_event;
  assign counter_event[1] = drop_full_event;
  assign counter_event[2] = drop_unknown_event;
  assign counter_event[3] = drop_threshold_event;
  assign counter_event[4] = hec_error_event;
  assign counter_event[5] = tx_cell_event;

  // Number the counters by address, kind times 8 plus port
  assign counter_index = {counter_kind, counter_port};
  assign capture_index = {capture_kind, capture_port};

  // A read word is captured before the SPI master shows that it wants it,
  // and the last capture of a burst is never sent. So a captured counter is
  // not cleared at once. Its events since the capture are tracked here, and
  // only when the word is clocked out is the counter loaded with them.
  assign capture_step = counter_step[capture_index];
  assign since_sum = {1'b0, since_capture} + 17'(capture_step);
  assign since_next = since_sum[16] ? 16'hFFFF : since_sum[15:0];
  assign counter_commit = capture_pending && reg_read_used;

  // Every read replaces the pending capture, so a counter captured ahead at
  // the end of a frame is dropped by the next frame's first read.
  assign read_access = access_valid && !reg_we;
  assign counter_read = register_read && counter_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_kind <= '0;
      capture_port <= '0;
      since_capture <= '0;
    end else if (read_access) begin
      capture_pending <= counter_read;
      capture_kind <= counter_kind;
      capture_port <= counter_port;
      since_capture <= 16'(counter_step[counter_index]);
    end else if (counter_commit) begin
      capture_pending <= 1'b0;
    end else if (capture_pending) begin
      since_capture <= since_next;
    end
  end

  for (genvar k = 0; k < COUNTER_KINDS; k++) begin : g_kind
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign counter_clear[8*k+p] = counter_commit && (capture_index == 6'(8 * k + p));

      if (k == OOS_KIND) begin : g_multiple
        assign counter_step[8*k+p] = oos_discard_step[p];

        csw_counter #(
          .STEP_WIDTH(4)
        ) u_counter (
          .clk(clk),
          .rst_n(rst_n),
          .step(oos_discard_step[p]),
          .clear(counter_clear[8*k+p]),
          .clear_value(since_next),
          .count(counter_value[8*k+p])
        );
      end else begin : g_single
        assign counter_step[8*k+p] = {3'd0, counter_event[k][p]};

        csw_counter #(
          .STEP_WIDTH(1)
        ) u_counter (
          .clk(clk),
          .rst_n(rst_n),
          .step(counter_event[k][p]),
          .clear(counter_clear[8*k+p]),
          .clear_value(since_next),
          .count(counter_value[8*k+p])
        );
      end
    end
  end

  // Interrupt
  always_comb begin
    irq_events[7:0] = lost_delineation_event;
    irq_events[15:8] = drop_full_event | drop_unknown_event | drop_threshold_event | hec_error_event;
    for (int p = 0; p < 8; p++) begin
      irq_events[16+p] = oos_discard_step[p] != 4'd0;
    end
    irq_events[24] = bist_finished;
  end

  csw_irq #(
    .WIDTH(25)
  ) u_irq (
    .clk(clk),
    .rst_n(rst_n),
    .events(irq_events),
    .clear(register_write && (reg_addr[7:0] == ADDR_IRQ_STATUS)),
    .clear_bits(reg_wdata[24:0]),
    .enable_bits(irq_enable_bits),
    .status(irq_status_bits),
    .irq(irq)
  );

  // Read data
  always_comb begin
    read_value = '0;
    if (counter_hit) begin
      read_value[15:0] = counter_value[counter_index];
    end else if (threshold_hit) begin
      read_value[5:0] = threshold[reg_addr[2:0]];
    end else begin
      case (reg_addr[7:0])
        ADDR_ID: read_value = CHIP_ID;
        ADDR_CONTROL: read_value[0] = control_enable;
        ADDR_RX_RESET: read_value[7:0] = rx_reset_bits;
        ADDR_TX_RESET: read_value[7:0] = tx_reset_bits;
        ADDR_STATUS: read_value[24:0] = {bist_busy, tx_reset_ack, rx_reset_ack, in_sync};
        ADDR_IRQ_STATUS: read_value[24:0] = irq_status_bits;
        ADDR_IRQ_ENABLE: read_value[24:0] = irq_enable_bits;
        ADDR_LANES: read_value[3:0] = lanes_bits;
        ADDR_BIST_STATUS: read_value[11:0] = {bist_fail[9], bist_fail[8], bist_fail[7:0], bist_busy, !bist_busy && (bist_done == '1)};
        ADDR_SLOT_COUNT: read_value = slot_count;
        ADDR_PASS_COUNT: read_value = pass_count;
        default: read_value = '0;
      endcase
    end
  end

  // Table accesses, ignored while the BIST owns the memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      egress_pending <= 1'b0;
    end else begin
      if (access_valid && lookup_space && !bist_busy) begin
        lookup_pending <= 1'b1;
      end else if (lookup_tbl_ack) begin
        lookup_pending <= 1'b0;
      end
      if (access_valid && egress_space && !bist_busy) begin
        egress_pending <= 1'b1;
      end else if (egress_tbl_ack) begin
        egress_pending <= 1'b0;
      end
    end
  end

  // Drop the request in the cycle of the acknowledge, so that a unit with
  // a registered acknowledge never sees it twice
  assign lookup_tbl_req = lookup_pending && !lookup_tbl_ack;
  assign lookup_tbl_we = reg_we;
  assign lookup_tbl_addr = reg_addr[7:0];
  assign lookup_tbl_wdata = reg_wdata;
  assign egress_tbl_req = egress_pending && !egress_tbl_ack;
  assign egress_tbl_we = reg_we;
  assign egress_tbl_addr = reg_addr[8:0];
  assign egress_tbl_wdata = reg_wdata;

  // Acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (access_valid && !((lookup_space || egress_space) && !bist_busy)) || (lookup_pending && lookup_tbl_ack) || (egress_pending && egress_tbl_ack);
      if (register_read) begin
        reg_rdata <= read_value;
      end else if (access_valid) begin
        reg_rdata <= '0;
      end else if (lookup_pending && lookup_tbl_ack) begin
        reg_rdata <= reg_we ? '0 : lookup_tbl_rdata;
      end else if (egress_pending && egress_tbl_ack) begin
        reg_rdata <= reg_we ? '0 : egress_tbl_rdata;
      end
    end
  end

  assign enable = control_enable && !bist_busy;
  assign rx_soft_reset = rx_reset_bits;
  assign tx_soft_reset = tx_reset_bits;
  assign lanes_in_use = lanes_bits;

  // Table units answer only what was asked
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_tbl_ack && !lookup_pending))
        else $error("connection table acknowledge without a request");
      assert (!(egress_tbl_ack && !egress_pending))
        else $error("egress table acknowledge without a request");
      assert (!(reg_req && (access_valid || lookup_pending || egress_pending)))
        else $error("register access while one is outstanding");
    end
  end

endmodule
