// Slot and pass timer
module csw_slot_timer (
  input  logic       clk,
  input  logic       rst_n,
  output logic [6:0] cycle,
  output logic [9:0] now,
  output logic       slot_start,
  output logic [2:0] pass,
  output logic       pass_last,
  output logic       select_soon,
  output logic       select_start,
  output logic       tag_read,
  output logic       offer_commit,
  output logic [2:0] rotation,
  output logic [2:0] start_port
);

  localparam int SELECT_CYCLE = csw_pkg::PASS_CYCLES - 6;
  localparam int TAG_CYCLE = csw_pkg::PASS_CYCLES - 3;

  logic [4:0] pass_cycle;
  logic       slot_end;
  logic       pass_end;

  assign slot_end = (cycle == 7'(csw_pkg::SLOT_CYCLES - 1));
  assign pass_end = (pass_cycle == 5'(csw_pkg::PASS_CYCLES - 1));
  assign pass_last = pass_end;

  // Reset to the last cycle of a slot, so the first cycle after reset starts slot 0 and pass 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 7'(csw_pkg::SLOT_CYCLES - 1);
      pass_cycle <= 5'(csw_pkg::PASS_CYCLES - 1);
      pass <= 3'(csw_pkg::PASSES - 1);
      now <= '1;
      rotation <= '1;
      start_port <= '1;
    end else begin
      if (slot_end) begin
        cycle <= '0;
        now <= now + 10'd1;
      end else begin
        cycle <= cycle + 7'd1;
      end
      if (pass_end) begin
        pass_cycle <= '0;
        rotation <= rotation + 3'd1;
        start_port <= start_port + 3'd1;
      end else begin
        pass_cycle <= pass_cycle + 5'd1;
      end
      if (slot_end) begin
        pass <= '0;
      end else if (pass_end) begin
        pass <= pass + 3'd1;
      end
    end
  end

  // Decode the pulses one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      offer_commit <= 1'b0;
      select_soon <= 1'b0;
      select_start <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      slot_start <= slot_end;
      offer_commit <= pass_end;
      select_soon <= (pass_cycle == 5'(SELECT_CYCLE - 2));
      select_start <= (pass_cycle == 5'(SELECT_CYCLE - 1));
      tag_read <= (pass_cycle == 5'(TAG_CYCLE - 1));
    end
  end

  // Check that passes stay aligned to the slot
  assert property (@(posedge clk) disable iff (!rst_n) !slot_start || (pass_cycle == 5'd0 && pass == 3'd0));

endmodule
