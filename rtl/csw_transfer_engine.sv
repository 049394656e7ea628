// Transfer engine of one output
module csw_transfer_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_of_service,
  input  logic        grant_ready,
  input  logic [5:0]  grant_slot,
  input  logic [3:0]  grant_pt_clp,
  input  logic        release_free,
  output logic        header_req,
  input  logic        header_grant,
  input  logic        header_valid,
  input  logic [31:0] header_entry,
  output logic        rd_req,
  output logic        rd_soon,
  output logic [8:0]  rd_address,
  input  logic        rd_ack,
  input  logic        xbar_valid,
  input  logic [31:0] xbar_data,
  input  logic        fifo_ready,
  output logic        fifo_push,
  output logic [31:0] fifo_data,
  output logic        fifo_soc,
  output logic        done,
  output logic        busy
);

  localparam logic [3:0] FIRST_WORD = 4'd2;
  localparam logic [3:0] LAST_WORD = 4'd13;
  localparam logic [1:0] HOLD_DEPTH = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD
  } phase_t;

  phase_t           phase;
  logic [3:0]       rd_word;
  logic             last_word;
  logic [8:0]       slot_base;
  logic [1:0]       in_flight;
  logic [1:0]       in_flight_next;
  logic [1:0]       held;
  logic [1:0]       held_next;
  logic [1:0][32:0] hold;
  logic             start;
  logic             arrive;
  logic [32:0]      arrive_word;
  logic             keep;
  logic             room;
  logic             header_issued;
  logic             word_issued;
  logic             in_flight_up;
  logic             in_flight_down;

  // Start a grant once the previous copy's words are all back, so the new
  // header cannot overtake them
  assign start = (phase == IDLE) && grant_ready && !out_of_service && (in_flight == 2'd0) && room;

  // Ask for the egress entry, then for each payload word while the words
  // requested and not yet pushed fit the hold buffer
  assign header_req = (phase == HEADER) && !out_of_service;
  assign header_issued = header_req && header_grant;
  assign rd_req = (phase == PAYLOAD) && !out_of_service && room && (!last_word || release_free);
  assign word_issued = rd_req && rd_ack;

  // Warn the input buffer a cycle ahead of a read. Room can only return
  // through a push, and a push needs the FIFO ready.
  assign rd_soon = (phase != IDLE) && (room || fifo_ready);
  assign done = word_issued && last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (out_of_service) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= HEADER;
    end else if (header_issued) begin
      phase <= PAYLOAD;
    end else if (done) begin
      phase <= IDLE;
    end
  end

  // Keep the last-word flag and the next word's buffer address (14 x slot +
  // word) in registers, so that the request and the address leave for the
  // buffers, across the core, straight from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_word <= FIRST_WORD;
      last_word <= 1'b0;
    end else if (header_issued) begin
      rd_word <= FIRST_WORD;
      last_word <= 1'b0;
    end else if (word_issued) begin
      rd_word <= rd_word + 4'd1;
      last_word <= (rd_word == LAST_WORD - 4'd1);
    end
  end

  // Load the first address when the grant starts, from registers alone. The
  // head of the grant queue stays in place until the copy is done.
  assign slot_base = ({3'b000, grant_slot} << 4) - ({3'b000, grant_slot} << 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_address <= '0;
    end else if (start) begin
      rd_address <= slot_base + 9'(FIRST_WORD);
    end else if (word_issued) begin
      rd_address <= rd_address + 9'd1;
    end
  end

  // Count reads on their way back
  assign arrive = header_valid || xbar_valid;
  assign in_flight_up = header_issued || word_issued;
  assign in_flight_down = arrive;
  assign in_flight_next = (in_flight_up == in_flight_down) ? in_flight : (in_flight_up ? in_flight + 2'd1 : in_flight - 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Hold arriving words until the transmit FIFO has room. The header takes
  // the copy's PT and CLP in place of the entry's low bits. Words of a copy
  // cut off by a reset come back within three cycles, well inside the reset
  // handshake, and are dropped.
  assign arrive_word = header_valid ? {1'b1, header_entry[31:4], grant_pt_clp} : {1'b0, xbar_data};
  assign keep = arrive && !out_of_service;
  assign fifo_push = (held != 2'd0) && fifo_ready && !out_of_service;
  assign fifo_soc = hold[0][32];
  assign fifo_data = hold[0][31:0];

  assign held_next = out_of_service ? 2'd0 : ((keep == fifo_push) ? held : (keep ? held + 2'd1 : held - 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // Register the room in the hold buffer from the next counts, so that the
  // read request does not wait for the count arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= ({1'b0, in_flight_next} + {1'b0, held_next}) < {1'b0, HOLD_DEPTH};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold[0] <= '0;
    end else if (fifo_push && (held == 2'd2)) begin
      hold[0] <= hold[1];
    end else if (keep && ((held == 2'd0) || (fifo_push && (held == 2'd1)))) begin
      hold[0] <= arrive_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold[1] <= '0;
    end else if (keep && (held != 2'd0) && !(fifo_push && (held == 2'd1))) begin
      hold[1] <= arrive_word;
    end
  end

  assign busy = (phase != IDLE) || (in_flight != 2'd0) || (held != 2'd0);

  // Check the hold buffer, the order of arrivals and the registered read terms
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(header_valid && xbar_valid))
        else $error("header and payload word arrived together");
      assert (!(keep && !fifo_push && (held == HOLD_DEPTH)))
        else $error("transfer hold buffer overflow");
      assert (!(arrive && (in_flight == 2'd0)))
        else $error("word arrived that was not asked for");
      assert (room == (({1'b0, in_flight} + {1'b0, held}) < {1'b0, HOLD_DEPTH}))
        else $error("registered room differs from the counts");
      assert (last_word == (rd_word == LAST_WORD))
        else $error("registered last word differs from word %0d", rd_word);
      assert ((phase != PAYLOAD) || (rd_address == (slot_base + 9'(rd_word))))
        else $error("read address %0d is not 14 x slot %0d + word %0d", rd_address, grant_slot, rd_word);
    end
  end

endmodule
