// Transmit line monitor
`timescale 1ns / 1ps

module csw_tx_monitor #(
  parameter int PORT = 0
) (
  input logic       tx_clk_out,
  input logic       reset_n,
  input logic [3:0] nibble
);

  import csw_tb_pkg::*;
  import csw_scoreboard_pkg::*;

  logic [3:0] current[CELL_NIBBLES];
  logic [3:0] pending[CELL_NIBBLES];
  logic [3:0] hunt[10];
  int         hunt_count;
  int         position;
  bit         synced;
  bit         have_pending;
  realtime    cell_first;
  realtime    pending_first;
  int         cell_window;
  int         pending_window;
  event       cell_ready;

  initial begin
    synced = 0;
    have_pending = 0;
    hunt_count = 0;
    position = 0;
    tx_in_sync[PORT] = 0;
    first_kind[PORT] = 0;
  end

  // Check the HEC of the last ten nibbles while hunting
  function automatic bit hunt_valid();
    logic [31:0] header;
    header = {hunt[0], hunt[1], hunt[2], hunt[3], hunt[4], hunt[5], hunt[6], hunt[7]};
    return hec(header) == {hunt[8], hunt[9]};
  endfunction

  // Check the HEC of the cell being received
  function automatic bit current_valid();
    logic [31:0] header;
    header = {current[0], current[1], current[2], current[3], current[4], current[5], current[6], current[7]};
    return hec(header) == {current[8], current[9]};
  endfunction

  // Hand the pending cell to the idle check or the scoreboard. This runs in
  // its own process on an event, because the sampling process would clear all
  // of its locals at every nibble.
  task automatic deliver();
    logic [31:0] header;
    logic [7:0] payload[PAYLOAD_BYTES];
    header = {pending[0], pending[1], pending[2], pending[3], pending[4], pending[5], pending[6], pending[7]};
    for (int k = 0; k < PAYLOAD_BYTES; k++)
      payload[k] = {pending[10 + 2 * k], pending[11 + 2 * k]};
    if (first_kind[PORT] == -1)
      first_kind[PORT] = (header == IDLE_HEADER) ? 0 : 1;
    if (header == IDLE_HEADER) begin
      idle_seen[PORT]++;
      for (int k = 0; k < PAYLOAD_BYTES; k++)
        if (payload[k] != IDLE_PAYLOAD) begin
          fail($sformatf("output %0d: idle cell with payload byte %0d = %h", PORT, k, payload[k]));
          break;
        end
      return;
    end
    if (header == 32'h0) begin
      fail($sformatf("output %0d: unassigned cell sent", PORT));
      return;
    end
    copies_seen[PORT]++;
    last_copy_time[PORT] = $realtime;
    window_nibbles[PORT] += pending_window;
    check_copy(PORT, header, payload, pending_first);
  endtask

  always @(cell_ready)
    deliver();

  // Sample on the falling edge, half a period after launch
  always @(negedge tx_clk_out) begin
    if (tx_expect_zero[PORT] && nibble !== 4'h0)
      fail($sformatf("output %0d: nibble %h while the port is held in reset", PORT, nibble));

    if (!synced) begin
      for (int k = 0; k < 9; k++)
        hunt[k] = hunt[k + 1];
      hunt[9] = nibble;

      // Restart the hunt while rst_n is low. Until the reset has acted the
      // line shows the power-up state of the output registers, and a stale 6
      // followed by nine zeros of reset passes for a header with its HEC.
      if (!reset_n)
        hunt_count = 0;
      else if (hunt_count < 10)
        hunt_count++;
      if (hunt_count == 10 && hunt_valid()) begin
        synced = 1;
        tx_in_sync[PORT] = 1;
        have_pending = 0;
        for (int k = 0; k < 10; k++)
          current[k] = hunt[k];
        position = 10;
        cell_first = $realtime - 9 * LINE_PERIOD_NS - LINE_PERIOD_NS / 2;
        cell_window = window_open ? 10 : 0;
      end
    end else begin
      if (position == 0) begin
        cell_first = $realtime - LINE_PERIOD_NS / 2;
        tx_boundary[PORT] = cell_first;
        cell_window = 0;
      end
      current[position] = nibble;
      if (window_open)
        cell_window++;
      position++;

      // confirm the previous cell by this cell's HEC
      if (position == 10) begin
        if (current_valid()) begin
          if (have_pending)
            -> cell_ready;
          have_pending = 0;
        end else begin
          if (!tx_lenient[PORT])
            fail($sformatf("output %0d: incorrect HEC at a cell boundary", PORT));
          synced = 0;
          tx_in_sync[PORT] = 0;
          have_pending = 0;
          for (int k = 0; k < 10; k++)
            hunt[k] = current[k];
          hunt_count = 10;
          position = 0;
        end
      end

      if (position == CELL_NIBBLES) begin
        pending = current;
        pending_first = cell_first;
        pending_window = cell_window;
        have_pending = 1;
        position = 0;
      end
    end
  end

endmodule
