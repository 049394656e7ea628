// Port buffer arbiter

module csw_buffer_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tag_read_valid,
  input  logic [5:0]      tag_read_slot,
  input  logic            write_valid,
  input  logic [5:0]      write_slot,
  input  logic [3:0]      write_word,
  input  logic [31:0]     write_data,
  output logic            write_grant,
  input  logic            tag_write_valid,
  input  logic [31:0]     tag_write_data,
  output logic            tag_write_grant,
  input  logic [7:0]      rd_req,
  input  logic [7:0][8:0] rd_address,
  output logic [7:0]      rd_ack,
  output logic            rd_data_valid,
  output logic            read_busy,
  output logic [2:0]      rd_data_output,
  output logic            ram_ren,
  output logic            ram_wen,
  output logic [8:0]      ram_address,
  output logic [31:0]     ram_wdata
);

  logic [2:0]      pointer;
  logic            payload_turn;
  logic [7:0]      from_pointer;
  logic [7:0]      masked;
  logic [7:0]      chosen;
  logic [2:0]      chosen_index;
  logic [8:0]      chosen_address;
  logic [5:0]      access_slot;
  logic [3:0]      access_word;
  logic [8:0]      access_address;
  logic [1:0]      read_valid_delay;
  logic [1:0][2:0] read_output_delay;

  // Serve the tag read first, because its word must reach the offer
  // registers two cycles later. A data word then waits at most one cycle.
  assign write_grant = write_valid && !tag_read_valid;
  assign tag_write_grant = tag_write_valid && !tag_read_valid && !write_valid;
  assign payload_turn = !tag_read_valid && !write_valid && !tag_write_valid;

  // payload reads round robin, starting after the last one served
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      from_pointer[i] = 3'(i) >= pointer;
    end
  end

  assign masked = rd_req & from_pointer;

  always_comb begin
    if (masked != 8'h00) begin
      chosen = masked & ~(masked - 8'd1);
    end else begin
      chosen = rd_req & ~(rd_req - 8'd1);
    end
  end

  always_comb begin
    chosen_index = '0;
    for (int i = 0; i < 8; i++) begin
      chosen_index = chosen_index | (chosen[i] ? 3'(i) : 3'd0);
    end
  end

  assign rd_ack = payload_turn ? chosen : 8'h00;

  always_comb begin
    chosen_address = '0;
    for (int j = 0; j < 8; j++) begin
      chosen_address = chosen_address | (chosen[j] ? rd_address[j] : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (rd_ack != 8'h00) begin
      pointer <= chosen_index + 3'd1;
    end
  end

  // drive the macro
  assign ram_wen = write_grant || tag_write_grant;
  assign ram_ren = tag_read_valid || (rd_ack != 8'h00);
  assign ram_wdata = write_valid ? write_data : tag_write_data;

  // Form the port's own address 14 x slot + word here. A payload read comes
  // with its address already formed, so the output's request passes no adder
  // on its way to the macro.
  always_comb begin
    if (tag_read_valid) begin
      access_slot = tag_read_slot;
      access_word = 4'd1;
    end else if (write_valid) begin
      access_slot = write_slot;
      access_word = write_word;
    end else begin
      access_slot = write_slot;
      access_word = 4'd1;
    end
  end

  assign access_address = ({3'b000, access_slot} << 4) - ({3'b000, access_slot} << 1) + {5'b00000, access_word};
  assign ram_address = payload_turn ? chosen_address : access_address;

  // mark payload data two cycles after the ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_delay <= '0;
      read_output_delay <= '0;
    end else begin
      read_valid_delay <= {read_valid_delay[0], rd_ack != 8'h00};
      read_output_delay <= {read_output_delay[0], chosen_index};
    end
  end

  assign rd_data_valid = read_valid_delay[1];
  assign read_busy = read_valid_delay != 2'b00;
  assign rd_data_output = read_output_delay[1];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((rd_ack & (rd_ack - 8'd1)) == 8'h00)
        else $error("payload read ack not one-hot");
      assert (!(rd_ack != 8'h00) || ((rd_ack & rd_req) == rd_ack))
        else $error("payload read acked without a request");
    end
  end

endmodule
