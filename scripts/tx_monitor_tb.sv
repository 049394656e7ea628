// Transmit monitor test
`timescale 1ns / 1ps

module csw_tx_monitor_tb;

  import csw_tb_pkg::*;

  localparam int MAX_SAMPLES = 4096;

  logic       tx_clk_out;
  logic       reset_n;
  logic [3:0] nibble;
  logic [7:0] stream[MAX_SAMPLES];
  int         length;
  int         cells;
  string      path;

  csw_tx_monitor #(.PORT(0)) u_monitor (
    .tx_clk_out (tx_clk_out),
    .reset_n    (reset_n),
    .nibble     (nibble)
  );

  initial begin
    if (!$value$plusargs("stream=%s", path) || !$value$plusargs("cells=%d", cells)) begin
      $display("MONITOR CHECK FAIL: give +stream=FILE and +cells=N");
      $finish;
    end

    // Read the stream up to its first unwritten sample. Fill with FF first,
    // because a two-state simulator has no unknown to stop on.
    foreach (stream[k])
      stream[k] = 8'hFF;
    $readmemh(path, stream);
    length = 0;
    while (length < MAX_SAMPLES && stream[length] != 8'hFF)
      length++;
    if (length == 0) begin
      $display("MONITOR CHECK FAIL: no samples in %s", path);
      $finish;
    end
    $display("tx_monitor_tb: %0d samples from %s", length, path);

    // Drive each sample half a period before the falling edge
    tx_clk_out = 1;
    for (int k = 0; k < length; k++) begin
      reset_n = stream[k][4];
      nibble = stream[k][3:0];
      #(LINE_PERIOD_NS / 2) tx_clk_out = 0;
      #(LINE_PERIOD_NS / 2) tx_clk_out = 1;
    end
    #(LINE_PERIOD_NS);

    // Compare the confirmed idle cells with the stream's
    $display("tx_monitor_tb: %0d idle cells confirmed, %0d expected, %0d errors", idle_seen[0], cells, errors);
    if (errors == 0 && idle_seen[0] == cells)
      $display("MONITOR CHECK PASS");
    else
      $display("MONITOR CHECK FAIL");
    $finish;
  end

endmodule
