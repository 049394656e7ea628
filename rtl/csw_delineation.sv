// Cell delineation and word assembly

module csw_delineation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [3:0]  nibble,
  output logic        push,
  output logic [32:0] push_data,
  output logic        in_sync,
  output logic        hec_error,
  output logic        lost_delineation
);

  localparam int DELTA = 6;
  localparam int ALPHA = 7;
  localparam int LAST_NIBBLE = 105;
  localparam int HEC_NIBBLE = 9;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    SYNC    = 2'd2
  } state_t;

  state_t      state;
  logic [39:0] window;
  logic [31:0] window_low;
  logic [7:0]  window_high;
  logic        header_shift;
  logic        line_shift;
  logic [6:0]  position;
  logic [2:0]  confirm_count;
  logic [2:0]  error_count;
  logic        cell_clean;
  logic        assembling;
  logic [7:0]  expected_hec;
  logic        hec_match;
  logic        at_header;
  logic        check;
  logic        empty_header;
  logic        forward;
  logic        push_header;
  logic        push_hec;
  logic        push_payload;

  // Shift the line into the window only while its contents can be read:
  // while hunting, over the header span of every cell and through a
  // forwarded cell. On an idle cell in PRESYNC or SYNC it then rests for 95
  // of the 106 nibbles. The header span starts at nibble 105 of the cell
  // before, whose nibble reaches the first header byte at the check.
  assign line_shift = (state == HUNT) || assembling || (position <= 7'(HEC_NIBBLE))
                      || (position == 7'(LAST_NIBBLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= '0;
    end else if (line_shift) begin
      window_low <= {window_low[27:0], nibble};
    end
  end

  // The first header byte is read only while hunting and at the header
  // check, so it shifts only then. It takes its two nibbles in the two cycles
  // before the check, and it also shifts at the check, where a failed check
  // starts the hunt on the next nibble.
  assign header_shift = (state == HUNT) || ((position >= 7'(HEC_NIBBLE - 2)) && (position <= 7'(HEC_NIBBLE)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_high <= '0;
    end else if (header_shift) begin
      window_high <= {window_high[3:0], window_low[31:28]};
    end
  end

  assign window = {window_high, window_low};

  // check the header in the window
  csw_hec u_hec (
    .header (window[39:8]),
    .hec    (expected_hec)
  );

  assign hec_match = expected_hec == window[7:0];
  assign at_header = position == 7'(HEC_NIBBLE);
  assign check = (state == HUNT) || at_header;

  // idle and unassigned cells: GFC, VPI, VCI and PT all zero
  assign empty_header = window[39:9] == '0;

  // Track the nibble position within the cell. The upper bits load only on
  // a carry, a wrap or a match in HUNT, so that synthesis gates them.
  logic       position_found;
  logic       position_wrap;
  logic [6:0] position_next;

  assign position_found = (state == HUNT) && hec_match;
  assign position_wrap = position == 7'(LAST_NIBBLE);
  assign position_next = position_found ? 7'(HEC_NIBBLE + 1) : (position_wrap ? 7'd0 : position + 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position[2:0] <= position_next[2:0];
      if (position_found || position_wrap || (position[2:0] == 3'd7)) begin
        position[6:3] <= position_next[6:3];
      end
    end
  end

  // step the delineation state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      confirm_count <= '0;
      error_count <= '0;
    end else if (check) begin
      case (state)
        HUNT: begin
          if (hec_match) begin
            state <= PRESYNC;
            confirm_count <= '0;
          end
        end
        PRESYNC: begin
          if (!hec_match) begin
            state <= HUNT;
          end else if (confirm_count == 3'(DELTA - 1)) begin
            state <= SYNC;
            error_count <= '0;
          end else begin
            confirm_count <= confirm_count + 3'd1;
          end
        end
        default: begin
          if (hec_match) begin
            error_count <= '0;
          end else if (error_count == 3'(ALPHA - 1)) begin
            state <= HUNT;
          end else begin
            error_count <= error_count + 3'd1;
          end
        end
      endcase
    end
  end

  // Accept a cell only when the port was out of soft reset by its third
  // nibble. The reset release crosses a two-flop synchronizer, so this
  // margin still takes a cell that starts in the first cycle after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_clean <= 1'b0;
    end else if (hold) begin
      cell_clean <= 1'b0;
    end else if (position == 7'd2) begin
      cell_clean <= 1'b1;
    end
  end

  // decide at the header check (in_sync is one state bit, so it can cross)
  assign forward = (state == SYNC) && at_header && hec_match && !empty_header && cell_clean && !hold;
  assign hec_error = (state == SYNC) && at_header && !hec_match && !hold;
  assign lost_delineation = (state == SYNC) && at_header && !hec_match && (error_count == 3'(ALPHA - 1));
  assign in_sync = state[1];

  // follow the forwarded cell to its last nibble
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembling <= 1'b0;
    end else if (hold) begin
      assembling <= 1'b0;
    end else if (forward) begin
      assembling <= 1'b1;
    end else if (position == 7'(LAST_NIBBLE)) begin
      assembling <= 1'b0;
    end
  end

  // push header, HEC word and payload words
  assign push_header = forward;
  assign push_hec = assembling && (position == 7'(HEC_NIBBLE + 1));
  assign push_payload = assembling && (position[2:0] == 3'd1) && (position > 7'(HEC_NIBBLE));
  assign push = !hold && (push_header || push_hec || push_payload);

  always_comb begin
    if (push_header) begin
      push_data = {1'b1, window[39:8]};
    end else if (push_hec) begin
      push_data = {1'b0, window[11:4], 24'h000000};
    end else begin
      push_data = {1'b0, window[31:0]};
    end
  end

endmodule
