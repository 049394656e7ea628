// 256x32 single-port SRAM with its BIST engine
module csw_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ren,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        bist_active;
  logic        bist_ren;
  logic        bist_wen;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] dout;
  logic        read_pending;

  csw_bist_engine #(
    .ADDR_WIDTH(8)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .rdata(rdata),
    .active(bist_active),
    .mem_ren(bist_ren),
    .mem_wen(bist_wen),
    .mem_addr(bist_addr),
    .mem_wdata(bist_wdata),
    .done(bist_done),
    .fail(bist_fail)
  );

  // Enable the macro only in a cycle with an access
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(ren | wen),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_active),
    .A_BIST_MEN(bist_ren | bist_wen),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({32{1'b1}})
  );

  // Register DOUT at the macro in the cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_active ? bist_ren : ren;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_pending) begin
      rdata <= dout;
    end
  end

  // Functional accesses are held off while the BIST runs
  always_ff @(posedge clk) begin
    if (rst_n && bist_active) begin
      assert (!(ren || wen));
    end
  end

endmodule
