// Release bus arbiter
module csw_release_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      pending,
  input  logic [7:0][2:0] pending_port,
  input  logic [7:0][5:0] pending_slot,
  output logic [7:0]      grant,
  output logic            rel_valid,
  output logic [2:0]      rel_port,
  output logic [5:0]      rel_slot
);

  logic [2:0]  pointer;
  logic [15:0] doubled;
  logic [2:0]  chosen_index;

  // Pick the next pending output after the last one served
  assign doubled = {pending, pending} >> pointer;

  always_comb begin
    chosen_index = pointer;
    for (int i = 7; i >= 0; i--) begin
      if (doubled[i]) begin
        chosen_index = pointer + 3'(i);
      end
    end
  end

  always_comb begin
    grant = '0;
    if (pending != 8'h00) begin
      grant[chosen_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pending != 8'h00) begin
      pointer <= chosen_index + 3'd1;
    end
  end

  // Drive the bus from a register, one release a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else if ((pending != 8'h00) || rel_valid) begin
      rel_valid <= pending != 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_port <= '0;
      rel_slot <= '0;
    end else if (pending != 8'h00) begin
      rel_port <= pending_port[chosen_index];
      rel_slot <= pending_slot[chosen_index];
    end
  end

endmodule
