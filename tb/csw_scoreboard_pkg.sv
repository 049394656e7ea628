// Scoreboard of cells and copies
`timescale 1ns / 1ps

package csw_scoreboard_pkg;

  import csw_tb_pkg::*;

  typedef enum int {FATE_DELIVER, FATE_MAY_DROP, FATE_DROP} fate_t;

  typedef struct {
    int          port;
    int          seq;
    logic [31:0] header;
    logic [31:0] conn[2];
    int          entries;
    int          choice;
    fate_t       fate;
    bit          counted_drop;
    bit          unknown;
    int          hec_count;
    bit          probe;
    bit          void_cell;
    int          epoch;
    logic [7:0]  delivered;
    bit          started;
    bit          ended;
    realtime     t_start;
    realtime     t_end;
    realtime     t_copy[PORTS];
  } record_t;

  // Expected counter range
  typedef struct {
    int low;
    int high;
  } range_t;

  record_t     records[logic [31:0]];
  int          next_seq[PORTS];
  int          epoch;
  int          last_seq[PORTS][PORTS];
  int          copies_in_epoch[PORTS];
  realtime     void_time;

  // Table images as loaded over SPI
  logic [31:0] conn_image[256];
  logic [31:0] egress_image[512];
  logic [31:0] egress_previous[512];
  bit          egress_flux[512];

  // Outputs whose copies may be lost to a transmit soft reset
  bit          lenient_output[PORTS];
  realtime     lenient_until[PORTS];

  // Latency limits at the pins for an uncontended cell
  realtime     latency_low_ns = 1100.0;
  realtime     latency_high_ns = 3400.0;
  realtime     latency_least = 1.0e9;
  realtime     latency_most = 0.0;
  int          probes_checked;

  // Start of the latest copy on each transmit line
  realtime     latest_start[PORTS];

  function automatic void reset_board();
    records.delete();
    foreach (next_seq[p])
      next_seq[p] = 0;
    foreach (last_seq[p, j])
      last_seq[p][j] = -1;
    foreach (copies_in_epoch[j])
      copies_in_epoch[j] = 0;
    foreach (lenient_output[j]) begin
      lenient_output[j] = 0;
      lenient_until[j] = 0;
    end
    foreach (latest_start[j])
      latest_start[j] = 0;
    epoch = 0;
    void_time = 0;
    probes_checked = 0;
  endfunction

  // Connection entry of a cell: the receive port and VCI bits 4:0
  function automatic logic [7:0] conn_index(int port, logic [31:0] header);
    return {3'(port), header[8:4]};
  endfunction

  function automatic bit conn_known(logic [31:0] conn, logic [31:0] header);
    return conn[18] && conn[26:19] == header[27:20] && conn[31:27] == header[13:9] && header[19:14] == 6'h00 &&
           conn[7:0] != 8'h00;
  endfunction

  // Register a cell before it is queued on its line
  function automatic logic [31:0] new_cell(int port, logic [31:0] header, fate_t fate);
    record_t record;
    logic [31:0] id;
    id = {4'hC, 1'b0, 3'(port), 24'(next_seq[port])};
    record.port = port;
    record.seq = next_seq[port];
    record.header = header;
    record.conn[0] = conn_image[conn_index(port, header)];
    record.conn[1] = record.conn[0];
    record.entries = 1;
    record.choice = -1;
    record.fate = fate;
    record.counted_drop = (fate == FATE_MAY_DROP);
    record.unknown = 0;
    record.hec_count = 0;
    record.probe = 0;
    record.void_cell = 0;
    record.epoch = epoch;
    record.delivered = 8'h00;
    record.started = 0;
    record.ended = 0;
    record.t_start = 0;
    record.t_end = 0;
    foreach (record.t_copy[j])
      record.t_copy[j] = 0;
    if (!conn_known(record.conn[0], header)) begin
      record.unknown = 1;
      record.fate = FATE_DROP;
    end
    records[id] = record;
    next_seq[port]++;
    return id;
  endfunction

  // Allow a second connection entry for a cell that meets a table write
  function automatic void allow_entry(logic [31:0] id, logic [31:0] conn);
    records[id].conn[1] = conn;
    records[id].entries = 2;
  endfunction

  function automatic void note_start(logic [31:0] id, realtime t);
    if (records.exists(id)) begin
      records[id].started = 1;
      records[id].t_start = t;
    end
  endfunction

  function automatic void note_end(logic [31:0] id, realtime t);
    if (records.exists(id)) begin
      records[id].ended = 1;
      records[id].t_end = t;
    end
  endfunction

  // Forget every cell in flight at a chip reset
  function automatic void void_all(realtime t);
    foreach (records[id])
      records[id].void_cell = 1;
    void_time = t;
  endfunction

  function automatic logic [31:0] expected_header(logic [31:0] conn, logic [31:0] header, int out,
                                                  output bit flux, output logic [31:0] other);
    logic [8:0] address;
    address = egress_address(conn, out);
    flux = egress_flux[address];
    other = {egress_previous[address][31:4], header[3:0]};
    return {egress_image[address][31:4], header[3:0]};
  endfunction

  // Check one copy captured on a transmit line
  function automatic void check_copy(int out, logic [31:0] header, logic [7:0] payload[PAYLOAD_BYTES],
                                     realtime t_first);
    logic [31:0] id;
    record_t record;
    bit matched[2];
    string detail;
    realtime latency;

    id = {payload[0], payload[1], payload[2], payload[3]};
    if (!records.exists(id)) begin
      fail($sformatf("output %0d: copy with unknown identity %h, header %h", out, id, header));
      return;
    end
    record = records[id];

    for (int k = 4; k < PAYLOAD_BYTES; k++)
      if (payload[k] != payload_byte(id, k)) begin
        fail($sformatf("output %0d: payload byte %0d of cell %h is %h, sent %h", out, k, id,
                       payload[k], payload_byte(id, k)));
        return;
      end

    if (record.void_cell && t_first > void_time + 200.0) begin
      fail($sformatf("output %0d: copy of cell %h from before the chip reset", out, id));
      return;
    end

    // match the header against each allowed connection entry
    detail = "";
    for (int c = 0; c < 2; c++) begin
      bit flux;
      logic [31:0] other;
      logic [31:0] wanted;
      matched[c] = 0;
      if (c >= record.entries || (record.choice != -1 && record.choice != c))
        continue;
      if (!record.conn[c][out]) begin
        detail = $sformatf("output %0d not in fanout %h", out, record.conn[c][7:0]);
        continue;
      end
      wanted = expected_header(record.conn[c], record.header, out, flux, other);
      if (header == wanted || (flux && header == other))
        matched[c] = 1;
      else
        detail = $sformatf("header %h, expected %h", header, wanted);
    end
    if (!matched[0] && !matched[1]) begin
      fail($sformatf("output %0d: cell %h from port %0d: %s", out, id, record.port, detail));
      return;
    end
    if (record.choice == -1 && matched[0] != matched[1])
      records[id].choice = matched[0] ? 0 : 1;

    if (record.fate == FATE_DROP && !record.void_cell) begin
      fail($sformatf("output %0d: copy of cell %h, which must be discarded", out, id));
      return;
    end
    if (record.delivered[out]) begin
      fail($sformatf("output %0d: duplicate copy of cell %h", out, id));
      return;
    end

    // after a transmit reset the output takes copies only of cells received from then on
    if (lenient_output[out] && lenient_until[out] > 0 && record.t_start < lenient_until[out] &&
        t_first > lenient_until[out]) begin
      fail($sformatf("output %0d: copy of cell %h, received before its reset, sent after it", out, id));
      return;
    end
    records[id].delivered[out] = 1;
    records[id].t_copy[out] = t_first;
    copies_in_epoch[out]++;
    if (t_first > latest_start[out])
      latest_start[out] = t_first;

    // keep order per input port and output
    if (last_seq[record.port][out] > record.seq)
      fail($sformatf("output %0d: cell %0d of port %0d (received at %0t) after cell %0d", out, record.seq,
                     record.port, record.t_end, last_seq[record.port][out]));
    else
      last_seq[record.port][out] = record.seq;

    // latency from the last received nibble to the first sent one
    if (record.ended && !record.void_cell) begin
      latency = t_first - record.t_end;
      if (latency < latency_low_ns)
        fail($sformatf("output %0d: cell %h left %0.1f ns after arrival, less than %0.0f ns", out, id,
                       latency, latency_low_ns));
      if (record.probe) begin
        probes_checked++;
        if (latency < latency_least)
          latency_least = latency;
        if (latency > latency_most)
          latency_most = latency;
        if (latency > latency_high_ns)
          fail($sformatf("output %0d: uncontended cell %h left %0.1f ns after arrival, more than %0.0f ns",
                         out, id, latency, latency_high_ns));
      end
    end
  endfunction

  // Settle every cell of the epoch and give the counter ranges it implies
  function automatic void settle(output range_t counters[9][PORTS], input int tx_cut[PORTS]);
    foreach (counters[k, p]) begin
      counters[k][p].low = 0;
      counters[k][p].high = 0;
    end
    foreach (records[id]) begin
      record_t record;
      logic [31:0] conn;
      logic [7:0] expected;
      logic [7:0] lenient;
      logic [7:0] required;
      bit accepted;
      int p;
      record = records[id];
      p = record.port;
      if (record.epoch != epoch || record.void_cell)
        continue;
      if (!record.ended) begin
        fail($sformatf("cell %h of port %0d was never sent", id, p));
        continue;
      end
      conn = record.conn[record.choice == 1 ? 1 : 0];
      expected = conn[7:0];
      lenient = 8'h00;
      for (int j = 0; j < PORTS; j++)
        if (lenient_output[j] && record.t_start < lenient_until[j])
          lenient[j] = 1;
      required = expected & ~lenient;

      // hec errors counted
      if (record.hec_count == 1) begin
        counters[4][p].low++;
        counters[4][p].high++;
      end else if (record.hec_count == 2)
        counters[4][p].high++;

      accepted = 0;
      case (record.fate)
        FATE_DELIVER: begin
          accepted = 1;
          if ((required & ~record.delivered) != 0)
            fail($sformatf("cell %h of port %0d: copies for outputs %b never arrived", id, p,
                           required & ~record.delivered));
        end
        FATE_MAY_DROP: begin
          if (record.delivered != 0 || !record.counted_drop) begin
            accepted = record.delivered != 0 || required == 0;
            if ((required & ~record.delivered) != 0)
              fail($sformatf("cell %h of port %0d: copies for outputs %b never arrived", id, p,
                             required & ~record.delivered));
          end else if (required == 0) begin
            // every output of the cell was out of service: accepted or discarded
            counters[0][p].high++;
            counters[1][p].high++;
            counters[8][p].low++;
            counters[8][p].high++;
            for (int j = 0; j < PORTS; j++)
              if (expected[j]) begin
                counters[6][j].high++;
                counters[7][j].high++;
              end
          end else begin
            counters[1][p].low++;
            counters[1][p].high++;
            counters[8][p].low++;
            counters[8][p].high++;
            if (!conn[17])
              counters[3][p].high++;
          end
        end
        FATE_DROP: begin
          if (record.delivered != 0)
            fail($sformatf("cell %h of port %0d must be discarded", id, p));
          if (record.unknown) begin
            counters[2][p].low++;
            counters[2][p].high++;
          end
        end
      endcase

      if (accepted) begin
        counters[0][p].low++;
        counters[0][p].high++;
        counters[8][p].low++;
        counters[8][p].high++;
        for (int j = 0; j < PORTS; j++)
          if (expected[j] && lenient[j] && !record.delivered[j]) begin
            counters[6][j].low++;
            counters[6][j].high++;
            counters[7][j].low++;
            counters[7][j].high++;
          end
      end
    end

    // copies sent, and a copy cut off by a transmit reset after it was read out
    for (int j = 0; j < PORTS; j++) begin
      counters[5][j].low = copies_in_epoch[j] + tx_cut[j];
      counters[5][j].high = counters[5][j].low;
      counters[6][j].low -= tx_cut[j];
      counters[6][j].high -= tx_cut[j];
      if (counters[6][j].low < 0)
        counters[6][j].low = 0;
      counters[7][j].low += copies_in_epoch[j];
      counters[7][j].high += copies_in_epoch[j];
    end
  endfunction

  // Whether every cell of the epoch has had its fate: all required copies
  // seen, or a discard that was certain. A cell that may have been discarded
  // and has not shown all its copies leaves this open.
  function automatic bit epoch_settled();
    foreach (records[id]) begin
      record_t record;
      logic [7:0] required;
      record = records[id];
      if (record.epoch != epoch || record.void_cell || record.fate == FATE_DROP)
        continue;
      if (!record.ended)
        return 0;
      required = record.conn[record.choice == 1 ? 1 : 0][7:0];
      for (int j = 0; j < PORTS; j++)
        if (lenient_output[j] && record.t_start < lenient_until[j])
          required[j] = 0;
      if ((required & ~record.delivered) != 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic void next_epoch();
    epoch++;
    foreach (copies_in_epoch[j])
      copies_in_epoch[j] = 0;
  endfunction

endpackage
