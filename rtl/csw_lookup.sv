// Connection table lookup

module csw_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       lookup_req,
  input  logic [7:0][7:0]  lookup_vpi,
  input  logic [7:0][15:0] lookup_vci,
  output logic [7:0]       lookup_grant,
  output logic [7:0]       lookup_done,
  output logic             lookup_known,
  output logic [7:0]       lookup_fanout,
  output logic [8:0]       lookup_base,
  output logic             lookup_high_priority,
  input  logic             tbl_req,
  input  logic             tbl_we,
  input  logic [7:0]       tbl_addr,
  input  logic [31:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [31:0]      tbl_rdata,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail,
  input  logic             scan_en
);

  logic [7:0]  waiting;
  logic        any_waiting;
  logic [2:0]  pointer;
  logic [15:0] doubled;
  logic [7:0]  rotated_first;
  logic [2:0]  chosen_index;
  logic [7:0]  chosen;
  logic [15:0] chosen_vci;
  logic        any_grant;
  logic        spi_serve;
  logic        spi_busy;
  logic        ack_delay;
  logic [7:0]  ram_address;
  logic        ram_ren;
  logic        ram_wen;
  logic [31:0] ram_rdata;

  // pipeline
  logic        issue_lookup;
  logic        issue_spi;
  logic        issue_we;
  logic [7:0]  issue_address;
  logic [2:0]  issue_port;
  logic [7:0]  issue_vpi;
  logic [4:0]  issue_vci_high;
  logic        issue_vci_outside;
  logic        lookup_stage1;
  logic [2:0]  port_stage1;
  logic [7:0]  vpi_stage1;
  logic [4:0]  vci_high_stage1;
  logic        vci_outside_stage1;
  logic        lookup_stage2;
  logic [2:0]  port_stage2;
  logic [7:0]  vpi_stage2;
  logic [4:0]  vci_high_stage2;
  logic        vci_outside_stage2;
  logic        spi_stage1;
  logic        spi_stage2;
  logic        known;
  logic        result_done;
  logic [2:0]  result_port;
  logic        result_known;
  logic [7:0]  result_fanout;
  logic [8:0]  result_base;
  logic        result_high_priority;

  // Keep each request that was up and not granted in a flop of this unit.
  // The requests come from the port strips along the west edge, so the
  // choice and the data mux work on these flops, and a live request passes
  // only through the grant gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= lookup_req & ~lookup_grant;
    end
  end

  assign any_waiting = waiting != 8'h00;

  // pick a waiting request round robin, starting after the last one granted
  assign doubled = {waiting, waiting} >> pointer;

  always_comb begin
    rotated_first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (doubled[i]) begin
        rotated_first = 8'h01 << i;
      end
    end
  end

  always_comb begin
    chosen_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (rotated_first[i]) begin
        chosen_index = pointer + 3'(i);
      end
    end
  end

  always_comb begin
    chosen = '0;
    if (any_waiting) begin
      chosen[chosen_index] = 1'b1;
    end
  end

  assign chosen_vci = lookup_vci[chosen_index];

  // A port reset can withdraw a waiting request, so the grant also needs
  // the live request. The cycle is then lost and the pointer stays.
  assign lookup_grant = chosen & lookup_req;
  assign any_grant = lookup_grant != 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (any_grant) begin
      pointer <= chosen_index + 3'd1;
    end
  end

  // Serve a table access only in a cycle without a waiting lookup. The unit
  // waits one cycle after tbl_ack before it takes tbl_req again, so a
  // request dropped in the cycle after the ack is not served twice.
  assign spi_serve = tbl_req && !spi_busy && !any_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy <= 1'b0;
      ack_delay <= 1'b0;
    end else begin
      ack_delay <= tbl_ack;
      if (spi_serve) begin
        spi_busy <= 1'b1;
      end else if (ack_delay) begin
        spi_busy <= 1'b0;
      end
    end
  end

  // Register the chosen access before it drives the table, whose macro is
  // at the north end. The lookup fields load whenever a request waits,
  // because only issue_lookup makes them count, and this keeps the live
  // requests off their enables. A lookup reads its own port's 32 entries at
  // VCI[4:0], so ports never share a label.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_lookup <= 1'b0;
      issue_spi <= 1'b0;
      issue_we <= 1'b0;
      issue_address <= '0;
      issue_port <= '0;
      issue_vpi <= '0;
      issue_vci_high <= '0;
      issue_vci_outside <= 1'b0;
    end else begin
      issue_lookup <= any_grant;
      issue_spi <= spi_serve;
      issue_we <= spi_serve && tbl_we;
      if (any_waiting) begin
        issue_address <= {chosen_index, chosen_vci[4:0]};
        issue_port <= chosen_index;
        issue_vpi <= lookup_vpi[chosen_index];
        issue_vci_high <= chosen_vci[9:5];
        issue_vci_outside <= chosen_vci[15:10] != 6'd0;
      end else if (spi_serve) begin
        issue_address <= tbl_addr;
      end
    end
  end

  // drive the table
  assign ram_ren = issue_lookup || (issue_spi && !issue_we);
  assign ram_wen = issue_spi && issue_we;
  assign ram_address = issue_address;

  csw_sram_256x32 u_connection_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .ren        (ram_ren),
    .wen        (ram_wen),
    .addr       (ram_address),
    .wdata      (tbl_wdata),
    .rdata      (ram_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // follow the read through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage1 <= 1'b0;
      port_stage1 <= '0;
      vpi_stage1 <= '0;
      vci_high_stage1 <= '0;
      vci_outside_stage1 <= 1'b0;
      lookup_stage2 <= 1'b0;
      port_stage2 <= '0;
      vpi_stage2 <= '0;
      vci_high_stage2 <= '0;
      vci_outside_stage2 <= 1'b0;
      spi_stage1 <= 1'b0;
      spi_stage2 <= 1'b0;
    end else begin
      lookup_stage1 <= issue_lookup;
      if (issue_lookup) begin
        port_stage1 <= issue_port;
        vpi_stage1 <= issue_vpi;
        vci_high_stage1 <= issue_vci_high;
        vci_outside_stage1 <= issue_vci_outside;
      end
      lookup_stage2 <= lookup_stage1;
      if (lookup_stage1) begin
        port_stage2 <= port_stage1;
        vpi_stage2 <= vpi_stage1;
        vci_high_stage2 <= vci_high_stage1;
        vci_outside_stage2 <= vci_outside_stage1;
      end
      spi_stage1 <= issue_spi;
      spi_stage2 <= spi_stage1;
    end
  end

  // Compare the label bits the index does not cover
  assign known = ram_rdata[18] && (ram_rdata[26:19] == vpi_stage2) && (ram_rdata[31:27] == vci_high_stage2) &&
                 !vci_outside_stage2 && (ram_rdata[7:0] != 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_port <= '0;
      result_known <= 1'b0;
      result_fanout <= '0;
      result_base <= '0;
      result_high_priority <= 1'b0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      result_done <= lookup_stage2;
      if (lookup_stage2) begin
        result_port <= port_stage2;
        result_known <= known;
        result_fanout <= ram_rdata[7:0];
        result_base <= ram_rdata[16:8];
        result_high_priority <= ram_rdata[17];
      end
      tbl_ack <= spi_stage2;
      if (spi_stage2) begin
        tbl_rdata <= ram_rdata;
      end
    end
  end

  // share the result, with done only at the requester
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      lookup_done[p] = result_done && (result_port == 3'(p));
    end
  end

  assign lookup_known = result_known;
  assign lookup_fanout = result_fanout;
  assign lookup_base = result_base;
  assign lookup_high_priority = result_high_priority;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ram_ren && ram_wen))
        else $error("connection table read and written in one cycle");
    end
  end

endmodule
