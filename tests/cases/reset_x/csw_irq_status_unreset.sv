// Interrupt status without its reset
module csw_irq #(
  parameter int WIDTH = 25
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] events,
  input  logic             clear,
  input  logic [WIDTH-1:0] clear_bits,
  input  logic [WIDTH-1:0] enable_bits,
  output logic [WIDTH-1:0] status,
  output logic             irq
);

  logic [WIDTH-1:0] cleared;

  // An event in the cycle of a clear keeps its bit set
  assign cleared = clear ? (status & ~clear_bits) : status;

  always_ff @(posedge clk) begin
    if (clear || (events != '0)) begin
      status <= cleared | events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (status & enable_bits) != '0;
    end
  end

endmodule
