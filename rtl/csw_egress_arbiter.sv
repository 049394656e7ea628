// Egress table arbiter
module csw_egress_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      header_req,
  input  logic [7:0][8:0] header_address,
  output logic [7:0]      header_grant,
  output logic [7:0]      header_valid,
  input  logic            tbl_req,
  input  logic            tbl_we,
  input  logic [8:0]      tbl_addr,
  input  logic [31:0]     tbl_wdata,
  output logic            tbl_ack,
  output logic [31:0]     tbl_rdata,
  output logic            ram_ren,
  output logic            ram_wen,
  output logic [8:0]      ram_address,
  output logic [31:0]     ram_wdata,
  input  logic [31:0]     ram_rdata,
  output logic            busy
);

  logic [2:0]  pointer;
  logic [15:0] doubled;
  logic [7:0]  chosen;
  logic [2:0]  chosen_index;
  logic [8:0]  chosen_address;
  logic        table_turn;
  logic        table_open;
  logic [1:0]  read_valid;
  logic [1:0]  read_table;
  logic [1:0][2:0] read_index;

  // Serve header reads round robin from the engine after the last one served
  assign doubled = {header_req, header_req} >> pointer;

  always_comb begin
    chosen_index = pointer;
    for (int i = 7; i >= 0; i--) begin
      if (doubled[i]) begin
        chosen_index = pointer + 3'(i);
      end
    end
  end

  always_comb begin
    chosen = '0;
    chosen_address = '0;
    if (header_req != 8'h00) begin
      chosen[chosen_index] = 1'b1;
      chosen_address = header_address[chosen_index];
    end
  end

  assign header_grant = chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (header_req != 8'h00) begin
      pointer <= chosen_index + 3'd1;
    end
  end

  // Serve a table access in a cycle without a header read. A write that
  // meets a header read of its entry is therefore done after the read.
  assign table_turn = tbl_req && !table_open && (header_req == 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_open <= 1'b0;
    end else if (table_turn || tbl_ack) begin
      table_open <= table_turn;
    end
  end

  // Drive the macro
  assign ram_ren = (header_req != 8'h00) || (table_turn && !tbl_we);
  assign ram_wen = table_turn && tbl_we;
  assign ram_address = (header_req != 8'h00) ? chosen_address : tbl_addr;
  assign ram_wdata = tbl_wdata;

  // Return read data two cycles after the access, as the wrapper registers it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_table <= '0;
      read_index <= '0;
    end else begin
      read_valid <= {read_valid[0], header_req != 8'h00};
      read_table <= {read_table[0], table_turn};
      read_index <= {read_index[0], chosen_index};
    end
  end

  always_comb begin
    header_valid = '0;
    if (read_valid[1]) begin
      header_valid[read_index[1]] = 1'b1;
    end
  end

  assign tbl_ack = read_table[1];
  assign tbl_rdata = ram_rdata;
  assign busy = table_open || (read_valid != 2'b00) || (read_table != 2'b00);

  // Check that header reads and table accesses never share a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(table_turn && (header_req != 8'h00)))
        else $error("table access granted with a header read");
      assert ((header_grant & (header_grant - 8'd1)) == 8'h00)
        else $error("header grant not one-hot");
    end
  end

endmodule
