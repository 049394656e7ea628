// Tantalite-CSW chip testbench
`timescale 1ns / 1ps

module csw_tb;

  import csw_tb_pkg::*;
  import csw_scoreboard_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h01;
  localparam logic [15:0] REG_RX_RESET = 16'h02;
  localparam logic [15:0] REG_TX_RESET = 16'h03;
  localparam logic [15:0] REG_STATUS = 16'h04;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h05;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h06;
  localparam logic [15:0] REG_LANES = 16'h07;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h08;
  localparam logic [15:0] REG_BIST_STATUS = 16'h09;
  localparam logic [15:0] REG_SLOT_COUNT = 16'h0A;
  localparam logic [15:0] REG_PASS_COUNT = 16'h0B;
  localparam logic [15:0] REG_THRESHOLD = 16'h10;
  localparam logic [15:0] REG_COUNTERS = 16'h20;
  localparam logic [15:0] CONN_BASE = 16'h1000;
  localparam logic [15:0] EGRESS_BASE = 16'h2000;
  localparam logic [31:0] CHIP_ID = 32'h4353_5701;

  // Bench connections, in up to four slots on each port, with egress entries
  // 0x0F0 to 0x0F7; bench_entry places a slot
  localparam logic [7:0] BENCH_VPI = 8'h2B;
  localparam logic [4:0] BENCH_VCI_HIGH = 5'd3;
  localparam int FIRST_SLOT = 0;
  localparam int SECOND_SLOT = 1;
  localparam int THIRD_SLOT = 2;
  localparam int FOURTH_SLOT = 3;
  localparam logic [8:0] BENCH_EGRESS = 9'h0F0;

  localparam realtime WATCHDOG_NS = 1_200_000.0;
  localparam realtime RELEASE_MARGIN_NS = 100.0;

  // Pins
  logic        core_clk;
  logic        rx_clk;
  logic        tx_clk;
  logic        rst_n;
  logic [31:0] rx_data;
  logic [31:0] tx_data;
  logic        tx_clk_out;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        test_mode;
  logic        scan_en;

  realtime     core_period;
  int          port_count = PORTS;
  int          loop_scale = 1;
  string       test_name;
  string       case_name;
  int          lanes_built;
  // +lanes=N names the number of lanes the core is built with; the LANES
  // register must then read N after reset (without it, 4 to 8 pass)
  int          lanes_expected = 0;
  int          probes_queued;
  realtime     traffic_start;

  logic [63:0] table_words[0:1023];
  bit          conn_wanted[512];
  bit          conn_own[256];
  logic [31:0] conn_own_word[256];
  bit          egress_own[512];
  logic [31:0] egress_own_word[512];
  bit          conn_written[512];
  bit          egress_written[512];
  logic [31:0] file_conn[512];
  logic [31:0] file_egress[512];
  int          last_counters[7][PORTS];
  logic [31:0] counter_value[7][PORTS];
  logic [6:0]  counters_read = 7'b0;
  int          counter_ports = PORTS;
  logic [63:0] cell_words[0:4095];
  logic [31:0] expect_words[0:63];

  // Headers of the phases that follow a generated case
  logic [31:0] deferral_three;
  logic [31:0] deferral_six;
  logic [31:0] deferral_seven;
  logic [31:0] deferral_hot[PORTS];
  logic [31:0] fairness_broadcast;
  logic [31:0] fairness_unicast[PORTS];
  logic [31:0] refused_pair[PORTS];
  logic [31:0] refused_three[PORTS];

  // Connections first reached this long after a case starts load under its traffic
  localparam realtime LATE_NS = 30_000.0;
  realtime     conn_first_ns[256];
  bit          conn_late[256];

  // Clocks with unrelated phases
  initial begin
    core_period = 8.333;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("csw_tb: core_clk period %0.3f ns", core_period);
    core_clk = 0;
    #(1.3);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  // The receive clock's period can be stepped during a run (run_line_rate)
  realtime rx_period = LINE_PERIOD_NS;

  initial begin
    rx_clk = 0;
    #(3.7);
    forever #(rx_period / 2) rx_clk = ~rx_clk;
  end

  // The transmit clock can be held low for a while (tx_clock_stopped)
  bit tx_clock_stopped = 0;

  initial begin
    tx_clk = 0;
    #(6.1);
    forever begin
      #(LINE_PERIOD_NS / 2);
      if (tx_clk || !tx_clock_stopped)
        tx_clk = ~tx_clk;
    end
  end

  csw_chip dut (
    .rx_data    (rx_data),
    .rx_clk     (rx_clk),
    .tx_data    (tx_data),
    .tx_clk     (tx_clk),
    .tx_clk_out (tx_clk_out),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  csw_spi_master spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    csw_rx_driver #(.PORT(p)) rx (
      .rx_clk (rx_clk),
      .nibble (rx_data[4 * p + 3 -: 4])
    );
    csw_tx_monitor #(.PORT(p)) tx (
      .tx_clk_out (tx_clk_out),
      .reset_n    (rst_n),
      .nibble     (tx_data[4 * p + 3 -: 4])
    );
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------- helpers

  task automatic spi_transfer(input int kind, input logic [15:0] address, input int count);
    wait (!spi_busy);
    spi_busy = 1;
    spi_kind = kind;
    spi_address = address;
    spi_count = count;
    spi_request = 1;
    wait (!spi_request);
    spi_busy = 0;
  endtask

  task automatic spi_write_burst(input logic [15:0] address, input logic [31:0] words[$]);
    wait (!spi_busy);
    spi_words = words;
    spi_transfer(SPI_WRITE, address, words.size());
  endtask

  task automatic spi_read_burst(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    wait (!spi_busy);
    spi_words.delete();
    spi_transfer(SPI_READ, address, count);
    words = spi_words;
  endtask

  task automatic spi_raw_frame(input logic [63:0] bits, input int length);
    wait (!spi_busy);
    spi_raw = bits;
    spi_raw_length = length;
    spi_transfer(SPI_RAW, 16'h0, 0);
  endtask

  // Loop bound that the compiler cannot unroll, which keeps the run code small
  function automatic int count_of(int value);
    return value * loop_scale;
  endfunction

  // Time from the start of a one-word write to the rising edge of its last bit
  function automatic realtime write_length();
    return (2 * (8 + 16 + 32)) * spi_half_period;
  endfunction

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    spi_read_burst(address, 1, words);
    value = words[0];
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    spi_write_burst(address, words);
  endtask

  task automatic do_expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input string name);
    logic [31:0] read_value;
    read_reg(address, read_value);
    if ((read_value & mask) !== (value & mask))
      fail($sformatf("%s (0x%04h) reads %h, expected %h under mask %h", name, address, read_value, value, mask));
  endtask

  // Assert and release the chip reset away from every clock edge
  task automatic pulse_reset();
    rst_n = 0;
    #(100.0);
    @(posedge core_clk);
    #(1.0);
    rst_n = 1;
  endtask

  task automatic start_chip();
    test_mode = 0;
    scan_en = 0;
    rst_n = 0;
    reset_board();
    foreach (tx_lenient[j]) begin
      tx_lenient[j] = 0;
      tx_expect_zero[j] = 0;
      window_nibbles[j] = 0;
      copies_seen[j] = 0;
      idle_seen[j] = 0;
      last_copy_time[j] = 0;
    end
    window_open = 0;
    #(40.0);
    pulse_reset();
    spi_half_period = (6 * core_period > 50.0) ? 6 * core_period : 50.0;
    #(200.0);
  endtask

  // Write one table in bursts of consecutive wanted entries
  task automatic write_wanted(input logic [15:0] base, input int size, ref bit wanted[512],
                              ref logic [31:0] image[512]);
    logic [31:0] burst[$];
    logic [15:0] burst_start;
    burst_start = 0;
    for (int k = 0; k <= size; k++) begin
      if (k < size && wanted[k]) begin
        if (burst.size() == 0)
          burst_start = base + 16'(k);
        burst.push_back(image[k]);
      end else if (burst.size() > 0) begin
        spi_write_burst(burst_start, burst);
        burst.delete();
      end
    end
  endtask

  // Load the wanted connection entries and the egress entries they use. Only
  // the entries that the run's cells reach are written, because a full table
  // takes 0.82 ms over SPI; no other entry is ever looked up.
  task automatic do_load_tables();
    int entries;
    logic [31:0] load_conn[512];
    logic [31:0] load_egress[512];
    bit          egress_wanted[512];

    // replace the file's entries with the bench's own
    load_conn = file_conn;
    load_egress = file_egress;
    foreach (conn_own[index])
      if (conn_own[index])
        load_conn[index] = conn_own_word[index];
    foreach (egress_own[a])
      if (egress_own[a])
        load_egress[a] = egress_own_word[a];

    // mark the egress entries of every copy of a wanted connection
    foreach (egress_wanted[a])
      egress_wanted[a] = 0;
    for (int index = 0; index < 256; index++)
      if (conn_wanted[index]) begin
        logic [31:0] data;
        data = load_conn[index];
        if (data[18])
          for (int k = 0; k < popcount8(data[7:0]); k++)
            egress_wanted[9'(data[16:8] + 9'(k))] = 1;
      end

    // skip entries that an earlier load of the run wrote with the same word
    entries = 0;
    for (int index = 0; index < 256; index++)
      if (conn_wanted[index]) begin
        if (conn_written[index] && conn_image[index] == load_conn[index])
          conn_wanted[index] = 0;
        else
          entries++;
        conn_image[index] = load_conn[index];
        conn_written[index] = 1;
      end
    foreach (egress_wanted[a])
      if (egress_wanted[a]) begin
        if (egress_written[a] && egress_image[a] == load_egress[a])
          egress_wanted[a] = 0;
        else
          entries++;
        egress_image[a] = load_egress[a];
        egress_written[a] = 1;
      end

    write_wanted(CONN_BASE, 256, conn_wanted, load_conn);
    write_wanted(EGRESS_BASE, 512, egress_wanted, load_egress);
    foreach (conn_wanted[index])
      conn_wanted[index] = 0;
    $display("csw_tb: %0d table entries loaded at %0t", entries, $realtime);
  endtask

  // Tables written outside the loads, by the BIST or directly, are loaded again in full
  function automatic void forget_written();
    foreach (conn_written[index])
      conn_written[index] = 0;
    foreach (egress_written[a])
      egress_written[a] = 0;
  endfunction

  // Read a table file into the file images, over what they held
  task automatic read_table_file(input string name);
    int count;
    $readmemh({"tests/cases/", name}, table_words);
    count = int'(table_words[0]);
    for (int k = 1; k <= count; k++) begin
      logic [15:0] address;
      address = table_words[k][47:32];
      if (address >= EGRESS_BASE)
        file_egress[address[8:0]] = table_words[k][31:0];
      else
        file_conn[address[7:0]] = table_words[k][31:0];
    end
  endtask

  function automatic bit serves(logic [31:0] word, logic [7:0] fanout);
    return word[18] && word[17] && word[7:0] == fanout;
  endfunction

  // Header of a high-priority connection of a port with a given fanout. An
  // entry that the run has written is used first, then one of the table
  // file, and only then the bench entry of the spare slot, since every entry
  // written costs 3.2 us of SPI.
  function automatic logic [31:0] conn_with(int port, logic [7:0] fanout, int spare_slot, logic [3:0] pt_clp);
    int found;
    int spare;
    logic [31:0] word;
    spare = bench_entry(port, spare_slot);
    found = -1;
    for (int v = 0; v < 32; v++)
      if (found < 0 && conn_written[32 * port + v] && serves(conn_image[32 * port + v], fanout))
        found = v;
    for (int v = 0; v < 32; v++)
      if (found < 0 && !conn_own[32 * port + v] && serves(file_conn[32 * port + v], fanout))
        found = v;
    if (found < 0) begin
      own_conn(port, spare, bench_conn(fanout, 0, 1));
      found = spare;
      word = bench_conn(fanout, 0, 1);
    end else begin
      conn_wanted[32 * port + found] = 1;
      word = conn_written[32 * port + found] ? conn_image[32 * port + found] : file_conn[32 * port + found];
    end
    return {4'h0, word[26:19], 6'h00, word[31:27], 5'(found), pt_clp};
  endfunction

  // Bench connection word, using the bench egress entries from an offset on
  function automatic logic [31:0] bench_conn(logic [7:0] fanout, int offset, bit high_priority);
    return {BENCH_VCI_HIGH, BENCH_VPI, 1'b1, high_priority, 9'(BENCH_EGRESS + 9'(offset)), fanout};
  endfunction

  // Entry of a bench connection. A run without a case keeps them at the
  // edges of the label spaces, the top of an even port's entries and the
  // bottom of the next odd port's, so that one burst loads two ports. A case
  // holds the edges itself, so beside one they take entries 12 to 15, which
  // are low-priority entries of the table file that no case uses.
  function automatic int bench_entry(int port, int slot);
    if (case_name != "")
      return 12 + slot;
    return (port % 2 == 0) ? 31 - slot : slot;
  endfunction

  function automatic logic [31:0] bench_header(int port, int slot, logic [3:0] pt_clp);
    return {4'h0, BENCH_VPI, 6'h00, BENCH_VCI_HIGH, 5'(bench_entry(port, slot)), pt_clp};
  endfunction

  // Set a bench connection entry of a port, to be written by the next load
  function automatic void own_conn(int port, int entry, logic [31:0] word);
    conn_own[32 * port + entry] = 1;
    conn_own_word[32 * port + entry] = word;
    conn_wanted[32 * port + entry] = 1;
  endfunction

  // Straight connections: port p to output p, all through one egress entry
  function automatic void want_straight(bit high_priority = 1);
    for (int p = 0; p < PORTS; p++)
      own_conn(p, bench_entry(p, FIRST_SLOT), bench_conn(8'h01 << p, 0, high_priority));
  endfunction

  function automatic void set_bench_egress();
    for (int k = 0; k < 8; k++) begin
      egress_own[BENCH_EGRESS + 9'(k)] = 1;
      egress_own_word[BENCH_EGRESS + 9'(k)] = {4'h7, 8'(8'hB0 + k), 16'(16'h0E00 + 16'(k)), 4'h0};
    end
  endfunction

  task automatic do_wait_sync(input logic [7:0] ports);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_reg(REG_STATUS, status);
      if ((status[7:0] & ports) == ports)
        return;
    end
    fail($sformatf("receive ports %b never reached SYNC (STATUS %h)", ports, status));
  endtask

  task automatic do_wait_tx_sync();
    for (int attempt = 0; attempt < 200; attempt++) begin
      bit all;
      all = 1;
      foreach (tx_in_sync[j])
        all &= tx_in_sync[j];
      if (all)
        return;
      #(1000.0);
    end
    fail("a transmit line never showed a cell boundary");
  endtask

  // Enable the switch and release the receive ports in one burst; the idle
  // run checks that the receive ports found SYNC
  task automatic do_enable_switch();
    logic [31:0] words[$];
    words = '{32'h1, 32'h0};
    spi_write_burst(REG_CONTROL, words);
    do_wait_tx_sync();
  endtask

  // Queue one cell on a receive line and register it
  task automatic send_cell(input int port, input logic [31:0] header, input fate_t fate, input int gap,
                           output logic [31:0] id);
    line_cell_t queued;
    id = new_cell(port, header, fate);
    queued.header = header;
    queued.id = id;
    queued.hec_error = 8'h00;
    queued.header_error = 32'h0;
    queued.gap = gap;
    rx_queue[port].push_back(queued);
  endtask

  // Read a generated case and its own connection entries, and ask for the
  // connections its cells use, noting when each is first reached
  task automatic read_case(input string name);
    int position[PORTS] = '{default: 0};
    read_table_file({name, "_tables.hex"});
    $readmemh({"tests/cases/", name, "_cells.hex"}, cell_words);
    case_name = name;
    foreach (conn_first_ns[index])
      conn_first_ns[index] = 1.0e9;
    for (int k = 1; k <= int'(cell_words[0]); k++) begin
      int port;
      int index;
      port = int'(cell_words[k][63:61]);
      index = int'(conn_index(port, cell_words[k][31:0]));
      position[port] += int'(cell_words[k][55:40]);
      conn_wanted[index] = 1;
      if (position[port] * CELL_TIME_NS < conn_first_ns[index])
        conn_first_ns[index] = position[port] * CELL_TIME_NS;
      position[port]++;
    end
  endtask

  // Load the case's connections that its cells reach in the first LATE_NS,
  // and keep the others for load_late_tables. The scoreboard takes the late
  // entries' words now, since the cells are registered before they load.
  task automatic load_case_tables();
    foreach (conn_late[index]) begin
      conn_late[index] = conn_wanted[index] && conn_first_ns[index] >= LATE_NS;
      if (conn_late[index]) begin
        conn_wanted[index] = 0;
        conn_image[index] = file_conn[index];
      end
    end
    load_tables();
  endtask

  // Load the rest once the cells are queued, and check that every entry was
  // written before the first header that reaches it
  task automatic load_late_tables();
    realtime first;
    first = 1.0e9;
    foreach (conn_late[index])
      if (conn_late[index]) begin
        conn_wanted[index] = 1;
        conn_late[index] = 0;
        if (conn_first_ns[index] < first)
          first = conn_first_ns[index];
      end
    if (first == 1.0e9)
      return;
    load_tables();
    $display("csw_tb: late entries written %0.1f us before the first cell that reaches them",
             (traffic_start + first - $realtime) / 1000.0);
    if ($realtime > traffic_start + first)
      fail("a connection entry was written after the first cell that reaches it had started");
  endtask

  // Queue the cells of the case, all starting at one cell boundary
  task automatic queue_case(input fate_t fate);
    int count;
    count = int'(cell_words[0]);
    @(posedge rx_clk);
    traffic_start = rx_next_boundary[0];
    for (int k = 1; k <= count; k++) begin
      line_cell_t queued;
      int port;
      int flags;
      port = int'(cell_words[k][63:61]);
      flags = int'(cell_words[k][60:56]);
      queued.header = cell_words[k][31:0];
      queued.id = new_cell(port, queued.header, fate);
      queued.gap = int'(cell_words[k][55:40]);
      queued.hec_error = (flags & FLAG_BAD_HEC) != 0 ? 8'h5A : 8'h00;
      queued.header_error = (flags & FLAG_HEADER_ERROR) != 0 ? 32'h0000_0100 : 32'h0;
      if ((flags & FLAG_PROBE) != 0) begin
        records[queued.id].probe = 1;
        probes_queued++;
      end
      rx_queue[port].push_back(queued);
    end
    $display("csw_tb: %0d cells of case %s queued, first boundary at %0t", count, case_name, traffic_start);
    load_late_tables();
  endtask

  task automatic read_expect(input string name);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_words);
  endtask

  function automatic int expected(int index);
    return int'(expect_words[index]);
  endfunction

  function automatic bit receive_idle();
    for (int p = 0; p < port_count; p++)
      if (rx_queue[p].size() > 0)
        return 0;
    return 1;
  endfunction

  // Wait until every line is idle and no copy has left for six microseconds,
  // or for three once every cell has shown all its copies
  task automatic do_drain(input realtime limit_ns, input logic [6:0] early);
    realtime begin_time;
    begin_time = $realtime;
    while (!receive_idle())
      #(100.0);
    #(2 * CELL_TIME_NS);

    // Counters of arrivals are final once the last cell is looked up, so
    // they are read while the copies still leave.
    read_counter_groups(early);

    // sleep until the quiet time reaches the next of its two marks
    forever begin
      realtime last;
      realtime quiet;
      last = last_rx_end;
      foreach (last_copy_time[j])
        if (last_copy_time[j] > last)
          last = last_copy_time[j];
      quiet = $realtime - last;
      if (quiet > 6_000.0 || (quiet > 3_000.0 && epoch_settled()))
        break;
      if ($realtime - begin_time > limit_ns) begin
        fail("the switch did not drain");
        break;
      end
      #((quiet > 3_000.0 ? 6_000.0 : 3_000.0) - quiet + 1.0);
    end
    $display("csw_tb: drained at %0t", $realtime);
  endtask

  // Read counter groups, each run of consecutive groups in one burst when every port is read
  task automatic read_counter_groups(input logic [6:0] groups);
    logic [31:0] words[$];
    int first;
    first = -1;
    for (int g = 0; g <= count_of(7); g++) begin
      if (g < 7 && groups[g] && first < 0)
        first = g;
      if ((g == 7 || !groups[g] || counter_ports < PORTS) && first >= 0) begin
        int last;
        last = (g < 7 && groups[g]) ? g + 1 : g;
        spi_read_burst(REG_COUNTERS + 16'(8 * first), 8 * (last - first - 1) + counter_ports, words);
        foreach (words[k])
          counter_value[first + k / 8][k % 8] = words[k];
        first = -1;
      end
    end
    counters_read |= groups;
  endtask

  // Read counter groups, which clears them, at the start of an epoch
  task automatic clear_counters(input logic [6:0] groups);
    read_counter_groups(groups);
    counters_read = 0;
  endtask

  // Compare the counters with the scoreboard's count of the same events
  task automatic do_check_counters(input int tx_cut[PORTS], input logic [6:0] groups);
    logic [31:0] counter[7][PORTS];
    range_t counters[9][PORTS];
    string names[7] = '{"RX_CELLS", "DROP_FULL+DROP_THRESHOLD", "DROP_UNKNOWN", "DROP_THRESHOLD",
                        "HEC_ERRORS", "TX_CELLS", "OOS_DISCARDS"};
    settle(counters, tx_cut);
    read_counter_groups(groups & ~counters_read);
    foreach (counter[g, p])
      counter[g][p] = (groups[g] && p < counter_ports) ? counter_value[g][p] : 32'h0;

    for (int p = 0; p < counter_ports; p++) begin
      int value[7];
      for (int g = 0; g < count_of(7); g++) begin
        value[g] = int'(counter[g][p][15:0]);
        if (counter[g][p][31:16] != 16'h0)
          fail($sformatf("%s[%0d] has upper bits %h", names[g], p, counter[g][p][31:16]));
      end
      for (int g = 0; g < count_of(7); g++)
        last_counters[g][p] = value[g];
      value[1] = value[1] + value[3];
      for (int g = 0; g < count_of(7); g++)
        if (groups[g] && (value[g] < counters[g][p].low || value[g] > counters[g][p].high))
          fail($sformatf("%s[%0d] is %0d, the bench counted %0d to %0d", names[g], p, value[g],
                         counters[g][p].low, counters[g][p].high));
      if (groups[5] && groups[6] &&
          (value[5] + value[6] < counters[7][p].low || value[5] + value[6] > counters[7][p].high))
        fail($sformatf("TX_CELLS[%0d] + OOS_DISCARDS[%0d] is %0d, the bench counted %0d to %0d", p, p,
                       value[5] + value[6], counters[7][p].low, counters[7][p].high));
      if (groups[0] && groups[1] && value[0] + value[1] != counters[8][p].low)
        fail($sformatf("RX_CELLS[%0d] + DROP_FULL[%0d] + DROP_THRESHOLD[%0d] is %0d, the bench sent %0d", p, p, p,
                       value[0] + value[1], counters[8][p].low));
    end
    $display("csw_tb: counters %b read, RX_CELLS %0d %0d %0d %0d %0d %0d %0d %0d, TX_CELLS %0d %0d %0d %0d %0d %0d %0d %0d",
             groups, value_of(counter[0][0]), value_of(counter[0][1]), value_of(counter[0][2]),
             value_of(counter[0][3]), value_of(counter[0][4]), value_of(counter[0][5]), value_of(counter[0][6]),
             value_of(counter[0][7]), value_of(counter[5][0]), value_of(counter[5][1]), value_of(counter[5][2]),
             value_of(counter[5][3]), value_of(counter[5][4]), value_of(counter[5][5]), value_of(counter[5][6]),
             value_of(counter[5][7]));
    counters_read = 0;
    next_epoch();
  endtask

  function automatic int value_of(logic [31:0] word);
    return int'(word[15:0]);
  endfunction

  // Discards per port against the reference model
  task automatic do_check_discards();
    logic [31:0] words[$];
    range_t counters[9][PORTS];
    int tx_cut[PORTS] = '{default: 0};
    settle(counters, tx_cut);
    for (int p = 0; p < port_count; p++) begin
      int measured;
      measured = counters[1][p].low;
      $display("csw_tb: port %0d discarded %0d cells, model %0d +- %0d", p, measured, expected(5 + p),
               expected(13 + p));
      if (measured < expected(5 + p) - expected(13 + p) || measured > expected(5 + p) + expected(13 + p))
        fail($sformatf("port %0d discarded %0d cells, the model predicts %0d +- %0d", p, measured,
                       expected(5 + p), expected(13 + p)));
    end
  endtask

  // Run an SPI write so that its last bit lands a set time before a receive cell boundary
  task automatic aligned_write(input logic [15:0] address, input logic [31:0] data, input int port,
                               input realtime before_boundary, output realtime written);
    realtime boundary;
    realtime start;
    @(posedge rx_clk);
    boundary = rx_next_boundary[port] + 7 * CELL_TIME_NS;
    start = boundary - before_boundary - write_length();
    #(start - $realtime);
    write_reg(address, data);
    written = spi_last_rise;
  endtask

  // Run an SPI write so that its last bit lands a set time after a transmit cell boundary
  task automatic tx_aligned_write(input logic [15:0] address, input logic [31:0] data, input int out,
                                  input realtime after_boundary, output realtime written);
    realtime start;
    @(posedge tx_clk_out);
    start = tx_boundary[out] + 7 * CELL_TIME_NS + after_boundary - write_length();
    #(start - $realtime);
    write_reg(address, data);
    written = spi_last_rise;
  endtask

  task automatic finish_run();
    int copies;
    copies = 0;
    foreach (copies_seen[j])
      copies += int'(copies_seen[j]);
    $display("csw_tb: %0d copies checked on the transmit lines", copies);
    $display("csw_tb: SPI busy %0.1f us in %0d frames, %0.1f us of them on the tables, of %0.1f us simulated",
             spi_busy_ns / 1000.0, spi_frames, spi_table_ns / 1000.0, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- services

  // Long helpers run in one service process, so that each is compiled once
  localparam int SERVICE_EXPECT = 1;
  localparam int SERVICE_TABLES = 2;
  localparam int SERVICE_SYNC = 3;
  localparam int SERVICE_TX_SYNC = 4;
  localparam int SERVICE_ENABLE = 5;
  localparam int SERVICE_DRAIN = 6;
  localparam int SERVICE_COUNTERS = 7;
  localparam int SERVICE_DISCARDS = 8;

  bit          service_request;
  int          service_kind;
  logic [15:0] service_address;
  logic [31:0] service_mask;
  logic [31:0] service_value;
  string       service_name;
  int          service_slack[PORTS];
  logic [6:0]  service_groups;

  task automatic call_service(input int kind);
    wait (!service_request);
    service_kind = kind;
    service_request = 1;
    wait (!service_request);
  endtask

  initial begin
    service_request = 0;
    forever begin
      wait (service_request);
      case (service_kind)
        SERVICE_EXPECT:   do_expect_reg(service_address, service_mask, service_value, service_name);
        SERVICE_TABLES:   do_load_tables();
        SERVICE_SYNC:     do_wait_sync(service_value[7:0]);
        SERVICE_TX_SYNC:  do_wait_tx_sync();
        SERVICE_ENABLE:   do_enable_switch();
        SERVICE_DRAIN:    do_drain(400_000.0, service_groups);
        SERVICE_COUNTERS: do_check_counters(service_slack, service_groups);
        SERVICE_DISCARDS: do_check_discards();
        default:          fail($sformatf("unknown service %0d", service_kind));
      endcase
      service_request = 0;
    end
  end

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    service_address = address;
    service_mask = mask;
    service_value = value;
    service_name = name;
    call_service(SERVICE_EXPECT);
  endtask

  task automatic load_tables();
    call_service(SERVICE_TABLES);
  endtask

  task automatic wait_sync(input logic [7:0] ports);
    service_value = {24'h0, ports};
    call_service(SERVICE_SYNC);
  endtask

  task automatic wait_tx_sync();
    call_service(SERVICE_TX_SYNC);
  endtask

  task automatic enable_switch();
    call_service(SERVICE_ENABLE);
  endtask

  // Drain, reading the given counters of arrivals once the lines are idle
  task automatic drain(input logic [6:0] early = 7'b0);
    service_groups = early;
    call_service(SERVICE_DRAIN);
  endtask

  // Counter groups: RX_CELLS, DROP_FULL, DROP_UNKNOWN, DROP_THRESHOLD, HEC_ERRORS, TX_CELLS, OOS_DISCARDS
  localparam logic [6:0] COUNT_ALL = 7'b111_1111;
  localparam logic [6:0] COUNT_NONE = 7'b000_0000;
  localparam logic [6:0] COUNT_RX = 7'b000_0001;
  localparam logic [6:0] COUNT_FULL = 7'b000_0010;
  localparam logic [6:0] COUNT_THRESHOLD = 7'b000_1000;
  localparam logic [6:0] COUNT_DELIVERY = 7'b010_0000;
  localparam logic [6:0] COUNT_UNKNOWN = 7'b000_0100;
  localparam logic [6:0] COUNT_HEC = 7'b001_0000;
  localparam logic [6:0] COUNT_OOS = 7'b100_0000;
  localparam logic [6:0] COUNT_LINE = COUNT_RX | COUNT_FULL | COUNT_DELIVERY;

  task automatic check_counters(input logic [6:0] groups = COUNT_ALL, input int tx_cut[PORTS] = '{default: 0});
    service_slack = tx_cut;
    service_groups = groups;
    call_service(SERVICE_COUNTERS);
  endtask

  task automatic check_discards_against_model();
    call_service(SERVICE_DISCARDS);
  endtask

  // ---------------------------------------------------------------- runs

  task automatic run_workload();
    logic [31:0] first[$];
    logic [31:0] last[$];
    realtime window_start;
    realtime window_end;
    real throughput;
    real passes;
    longint nibbles;
    int slots;

    read_expect("workload");
    read_case("workload");
    load_case_tables();
    enable_switch();
    queue_case(FATE_MAY_DROP);

    // measure over the steady-state window
    window_start = traffic_start + expected(3);
    window_end = traffic_start + expected(4);
    #(window_start - $realtime);
    foreach (window_nibbles[j])
      window_nibbles[j] = 0;
    window_open = 1;
    spi_read_burst(REG_SLOT_COUNT, 2, first);
    #(window_end - $realtime);
    window_open = 0;
    spi_read_burst(REG_SLOT_COUNT, 2, last);

    nibbles = 0;
    foreach (window_nibbles[j])
      nibbles += window_nibbles[j];
    throughput = real'(nibbles) / CELL_NIBBLES / ((window_end - window_start) * 1.0e-9) / 1.0e3;
    $display("FIGURE throughput_kcps %0d", int'(throughput));
    $display("csw_tb: model predicts %0d +- %0d kcps", expected(1), expected(2));
    if (throughput < 7500.0)
      fail($sformatf("throughput %0.1f kcps is below 7500", throughput));
    if (throughput < expected(1) - expected(2) || throughput > expected(1) + expected(2))
      fail($sformatf("throughput %0.1f kcps is outside the model's %0d +- %0d", throughput, expected(1),
                     expected(2)));

    // six passes per slot under full load
    slots = int'(last[0] - first[0]);
    passes = real'(last[1] - first[1]) / real'(slots);
    $display("FIGURE window_slots %0d", slots);
    $display("FIGURE window_passes %0d", last[1] - first[1]);
    $display("csw_tb: %0.3f passes per slot over %0d slots", passes, slots);
    if (int'(last[1] - first[1]) < 6 * slots - 6 || int'(last[1] - first[1]) > 6 * slots + 6)
      fail($sformatf("%0d passes in %0d slots under full load, expected six per slot", last[1] - first[1],
                     slots));

    drain(COUNT_FULL);
    check_discards_against_model();
    check_counters(COUNT_FULL);
  endtask

  task automatic run_idle();
    longint idle_before[PORTS];
    enable_switch();
    wait_sync(8'hFF);
    write_reg(REG_IRQ_ENABLE, 32'h01FF_FFFF);
    foreach (idle_before[j])
      idle_before[j] = idle_seen[j];
    $display("csw_tb: idle cells only for 12 us from %0t", $realtime);
    idle_window_open = 1;
    #(12_000.0);
    idle_window_open = 0;
    foreach (idle_before[j])
      if (idle_seen[j] - idle_before[j] < 10)
        fail($sformatf("output %0d sent %0d idle cells in 12 us", j, idle_seen[j] - idle_before[j]));
    foreach (copies_seen[j])
      if (copies_seen[j] != 0)
        fail($sformatf("output %0d sent %0d cells with idle input", j, copies_seen[j]));
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");
    if (irq !== 1'b0)
      fail("irq is high with idle input");
    expect_reg(REG_PASS_COUNT, 32'hFFFF_FFFF, 32'h0, "PASS_COUNT");
    check_counters(COUNT_NONE);
  endtask

  task automatic run_partial();
    read_case("partial");
    load_case_tables();
    enable_switch();
    queue_case(FATE_DELIVER);
    drain();
    check_counters(COUNT_NONE);
    $display("csw_tb: %0d uncontended cells, pin latency %0.1f to %0.1f ns", probes_checked, latency_least,
             latency_most);
    $display("FIGURE latency_min_ns %0d", int'(latency_least));
    $display("FIGURE latency_max_ns %0d", int'(latency_most));
    if (probes_checked != probes_queued || probes_checked < 10)
      fail($sformatf("%0d of %0d uncontended cells were checked for latency, at least 10 needed", probes_checked,
                     probes_queued));
  endtask

  task automatic set_lanes(input int lanes);
    write_reg(REG_LANES, 32'(lanes));
  endtask

  // Connections of the phases that follow a generated case. The forked load
  // claims the service process before the run goes on, so the run's next
  // service waits for it; the load may also take no time at all.
  bit          load_claimed;

  task automatic load_under_traffic();
    load_claimed = 0;
    fork
      begin
        load_claimed = 1;
        load_tables();
      end
    join_none
    wait (load_claimed);
  endtask

  function automatic void want_deferral_progress();
    deferral_three = conn_with(0, 8'b0000_1000, FIRST_SLOT, 4'h0);
    deferral_six = conn_with(0, 8'b0100_0000, SECOND_SLOT, 4'h0);
    deferral_seven = conn_with(0, 8'b1000_0000, THIRD_SLOT, 4'h0);
    for (int p = 1; p < PORTS; p++)
      deferral_hot[p] = conn_with(p, 8'b0011_1111, FIRST_SLOT, 4'h0);
  endfunction

  function automatic void want_broadcast_fairness();
    fairness_broadcast = conn_with(0, 8'hFF, FOURTH_SLOT, 4'h0);
    for (int p = 1; p < PORTS; p++)
      fairness_unicast[p] = conn_with(p, 8'h01 << p, SECOND_SLOT, 4'h0);
  endfunction

  localparam int REFUSED_OTHERS[7] = '{0, 1, 2, 4, 5, 6, 7};

  function automatic void want_refused_copy();
    for (int p = 0; p < 7; p++)
      refused_pair[p] = conn_with(p, (8'h01 << REFUSED_OTHERS[p]) | (8'h01 << REFUSED_OTHERS[(p + 1) % 7]),
                                  SECOND_SLOT, 4'h0);
    refused_three[6] = conn_with(6, 8'b0000_1000, FIRST_SLOT, 4'h0);
    refused_three[7] = conn_with(7, 8'b0000_1000, FIRST_SLOT, 4'h0);
  endfunction

  task automatic run_contention(input string name);
    fate_t fate;
    int stopped;
    realtime stop_time;
    int owed;

    read_expect(name);
    read_case(name);
    load_case_tables();
    set_lanes(expected(32));
    enable_switch();
    fate = (expected(30) <= 32) ? FATE_DELIVER : FATE_MAY_DROP;
    queue_case(fate);

    // Load the connections of the next phase while these cells pass. None of
    // them is an entry that the case uses, so the cells in flight keep their
    // lookups.
    if (name == "multicast")
      want_deferral_progress();
    else
      want_refused_copy();
    load_under_traffic();

    // The order case stops the cells for one output early while the other
    // outputs stay contended. Copies for it that were deferred beyond the
    // lanes must then leave at line rate, plus the two-slot grant latency and
    // four slots for a copy that is deferred or waits in a lane once more.
    // An output that opens between a port's selection and its commit (the
    // pipeline model's C2) needs a transfer to end in those six cycles, which
    // the pins cannot time, so no run aims at it; the order check covers it
    // only where it happens by chance.
    if (name == "order") begin
      bit arriving;
      stopped = expected(41);
      do begin
        #(100.0);
        arriving = 0;
        foreach (records[key])
          if (records[key].conn[0][stopped] && !records[key].ended)
            arriving = 1;
      end while (arriving);
      stop_time = $realtime;
      owed = 0;
      foreach (records[key])
        if (records[key].conn[0][stopped] && !records[key].delivered[stopped])
          owed++;
      $display("csw_tb: traffic for output %0d stops at %0t with %0d copies owed (model: %0d deferred beyond the lanes)",
               stopped, stop_time, owed, expected(42));
    end

    drain(fate == FATE_DELIVER ? COUNT_NONE : COUNT_RX | COUNT_FULL);
    if (name == "order") begin
      realtime bound;
      bound = latency_high_ns + owed * CELL_TIME_NS + 4 * 1000.0;
      $display("csw_tb: output %0d last copy started %0.1f ns after the stop, bound %0.1f ns", stopped,
               latest_start[stopped] - stop_time, bound);
      if (latest_start[stopped] - stop_time > bound)
        fail($sformatf("output %0d took %0.1f ns for %0d copies owed when its traffic stopped", stopped,
                       latest_start[stopped] - stop_time, owed));
    end
    check_discards_against_model();
    check_counters(fate == FATE_DELIVER ? COUNT_NONE : COUNT_RX | COUNT_FULL);
  endtask

  // Port 0's cell A for output 3 meets older copies of ports 1 to 7 for
  // outputs 0 to 5, which fill the four lanes, so A can lose and be deferred
  // beyond them while port 0's younger cell B also waits for output 3. A
  // defer rule that held A for B's deferral and B for A's would keep both
  // waiting once output 3 is free, and port 0 would offer nothing else. A and
  // then B must leave within the time output 3 needs for the older copies,
  // and port 0's cells for outputs 6 and 7, which no other cell wants, must
  // keep leaving.
  task automatic run_deferral_progress();
    localparam int HOT_CELLS = 3;
    logic [31:0] id;
    logic [31:0] cell_a;
    logic [31:0] cell_b;
    logic [31:0] flowing[$];
    realtime bound;

    $display("csw_tb: progress under deferral at %0t", $realtime);
    load_tables();

    // send the hot cells first, then A and B on port 0
    @(posedge rx_clk);
    for (int k = 0; k < count_of(HOT_CELLS); k++)
      for (int p = 1; p < port_count; p++)
        send_cell(p, deferral_hot[p] | 32'(k), FATE_DELIVER, 0, id);
    send_cell(0, deferral_three, FATE_DELIVER, 1, cell_a);
    send_cell(0, deferral_three | 32'h1, FATE_DELIVER, 0, cell_b);
    for (int k = 0; k < count_of(4); k++) begin
      send_cell(0, (k % 2 == 0 ? deferral_six : deferral_seven) | 32'(k), FATE_DELIVER, 0, id);
      flowing.push_back(id);
    end
    want_broadcast_fairness();
    load_under_traffic();
    drain();

    // bound A and B by one cell time for every hot copy
    bound = latency_high_ns + (HOT_CELLS * (PORTS - 1) + 1) * CELL_TIME_NS + 2000.0;
    $display("csw_tb: output 3 sent A %0.1f ns and B %0.1f ns after their arrival, bound %0.1f ns",
             records[cell_a].t_copy[3] - records[cell_a].t_end, records[cell_b].t_copy[3] - records[cell_b].t_end,
             bound);
    if (!records[cell_a].delivered[3] || records[cell_a].t_copy[3] - records[cell_a].t_end > bound)
      fail("cell A of port 0 for output 3 did not leave in time under deferral");
    if (!records[cell_b].delivered[3] || records[cell_b].t_copy[3] - records[cell_b].t_end > bound)
      fail("cell B of port 0 for output 3 did not leave in time under deferral");
    if (records[cell_b].t_copy[3] <= records[cell_a].t_copy[3])
      fail("cell B of port 0 left output 3 before the older cell A");

    // check that the port's other cells leave as uncontended cells do, give or take two slots
    foreach (flowing[k]) begin
      record_t record;
      int out;
      record = records[flowing[k]];
      out = 6 + k % 2;
      if (!record.delivered[out] || record.t_copy[out] - record.t_end > latency_high_ns + 2000.0)
        fail($sformatf("port 0 cell %0d for output %0d took %0.1f ns while A and B waited", k, out,
                       record.t_copy[out] - record.t_end));
    end
    check_counters(COUNT_NONE);
  endtask

  // Port 0 sends fanout-8 cells back to back while port k sends a unicast
  // cell for output k every other cell time. The copy network's start port
  // advances every pass, so each port comes first in one of every eight
  // passes, and the sorter grants the older copy. Every port must therefore
  // get at least one cell through in every eight slots of the window, and
  // no cell may be lost to a full buffer.
  task automatic run_broadcast_fairness();
    localparam int BROADCAST_CELLS = 24;
    logic [31:0] id;
    logic [31:0] sent[PORTS][$];
    realtime window_start;
    realtime window_end;
    int least;

    $display("csw_tb: broadcast fairness at %0t", $realtime);
    load_tables();

    @(posedge rx_clk);
    window_start = rx_next_boundary[0];
    for (int k = 0; k < count_of(BROADCAST_CELLS); k++) begin
      send_cell(0, fairness_broadcast | 32'(k % 16), FATE_DELIVER, 0, id);
      if (k % 2 == 0)
        for (int p = 1; p < port_count; p++) begin
          send_cell(p, fairness_unicast[p] | 32'(k % 16), FATE_DELIVER, k == 0 ? 0 : 1, id);
          sent[p].push_back(id);
        end
    end
    window_end = window_start + BROADCAST_CELLS * CELL_TIME_NS;
    drain();

    // count each port's copies that started by the end of the window, plus the uncontended latency
    least = int'((window_end - window_start) / 1000.0) / 8;
    for (int p = 1; p < port_count; p++) begin
      int through;
      through = 0;
      foreach (sent[p][k])
        if (records[sent[p][k]].delivered[p] && records[sent[p][k]].t_copy[p] <= window_end + latency_high_ns)
          through++;
      $display("csw_tb: port %0d got %0d of %0d cells through in the window beside port 0's broadcast, at least %0d",
               p, through, sent[p].size(), least);
      if (through < least)
        fail($sformatf("port %0d got only %0d cells through beside port 0's broadcast, at least %0d", p, through,
                       least));
    end
    check_counters(COUNT_NONE);
  endtask

  // Ports 0 to 6 offer two copies each in every pass, so the copy lines can
  // run out before port 7, which holds A and then B for output 3. A refused
  // copy of A must stay owed, so A leaves output 3 before B. In the second
  // half port 6 also sends cells for output 3 and keeps its grant queue full,
  // so output 3 closes and opens again at passes that drift through the slot
  // with the transmit line's cell boundary.
  task automatic run_refused_copy();
    localparam int ROUNDS = 8;
    logic [31:0] id;
    logic [31:0] first[$];
    logic [31:0] second[$];
    int in_order;

    $display("csw_tb: copies refused by the copy network at %0t", $realtime);
    load_tables();

    @(posedge rx_clk);
    for (int round = 0; round < count_of(ROUNDS); round++) begin
      for (int p = 0; p < 6; p++)
        send_cell(p, refused_pair[p] | 32'(round), FATE_DELIVER, round == 0 ? 0 : 1, id);
      send_cell(6, (round < ROUNDS / 2 ? refused_pair[6] : refused_three[6]) | 32'(round), FATE_DELIVER,
                round == 0 ? 0 : 1, id);
      send_cell(7, refused_three[7] | 32'(round), FATE_DELIVER, 0, id);
      first.push_back(id);
      send_cell(7, refused_three[7] | 32'(round), FATE_DELIVER, 0, id);
      second.push_back(id);
    end
    drain();

    in_order = 0;
    foreach (first[k])
      if (records[first[k]].delivered[3] && records[second[k]].delivered[3] &&
          records[first[k]].t_copy[3] < records[second[k]].t_copy[3])
        in_order++;
    $display("csw_tb: %0d of %0d pairs of port 7 left output 3 in order", in_order, first.size());
    if (in_order != first.size())
      fail($sformatf("only %0d of %0d pairs of port 7 left output 3 in order", in_order, first.size()));
    check_counters(COUNT_NONE);
  endtask

  // Lane rounds. Ports 2k and 2k+1 each send a cell for output 2k+1 and,
  // right behind it, a cell for outputs 2k and 2k+1. The first cells meet in
  // one pass, and their four losers circulate to pass 0 of the next slot,
  // where they win and close the odd outputs for that slot. The second cells
  // are then offered for their even output alone, and four losers take the
  // lanes. Their ports still owe the odd outputs, so they are offered again in
  // pass 0 of the following slot, two copies for each odd output beside four
  // lane copies for the even ones. Rotation is even in every pass 0, so the
  // sorted list there alternates one even and two odd copies whatever its
  // value, and ends with the winner and the rank-3 loser of an odd output at
  // positions 10 and 11. The concentrator must carry that loser alone across
  // its first stage without disturbing the winner beside it.
  //
  // The odd outputs are granted in three slots in a row, so the meeting needs
  // the first grant's transfer to end before cycle 114 of the second slot,
  // which depends on where the transmit line's cell boundary falls in the
  // slot. The rounds start 12 cells apart, which moves the lines by 280 ns
  // against the slots from one round to the next, so that four rounds cover
  // the slot at that spacing.
  logic [31:0] lane_first[PORTS];
  logic [31:0] lane_second[PORTS];

  function automatic void want_lane_rounds();
    for (int p = 0; p < PORTS; p++) begin
      lane_first[p] = conn_with(p, 8'h02 << (2 * (p / 2)), THIRD_SLOT, 4'h0);
      lane_second[p] = conn_with(p, 8'h03 << (2 * (p / 2)), FOURTH_SLOT, 4'h0);
    end
  endfunction

  task automatic run_lane_rounds();
    localparam int ROUNDS = 4;
    localparam int ROUND_CELLS = 12;
    logic [31:0] id;

    $display("csw_tb: lane copies beside a full pass at %0t", $realtime);
    want_lane_rounds();
    load_tables();

    // queue every round, each starting ROUND_CELLS line cells after the last
    @(posedge rx_clk);
    for (int round = 0; round < count_of(ROUNDS); round++)
      for (int p = 0; p < port_count; p++) begin
        send_cell(p, lane_first[p] | 32'(round), FATE_DELIVER, round == 0 ? 0 : ROUND_CELLS - 2, id);
        send_cell(p, lane_second[p] | 32'(round), FATE_DELIVER, 0, id);
      end
    drain();
    check_counters(COUNT_NONE);
  endtask

  task automatic run_buffer_full();
    logic [31:0] value;

    read_expect("buffer_full");
    read_case("buffer_full");
    load_case_tables();
    for (int p = 0; p < port_count; p++)
      if (expected(33 + p) != 36)
        write_reg(REG_THRESHOLD + 16'(p), 32'(expected(33 + p)));
    enable_switch();
    queue_case(FATE_MAY_DROP);
    write_reg(REG_IRQ_ENABLE, 32'h0000_0100);

    // Only ports 0 to 2 discard cells, so only their counters are read
    counter_ports = 3;
    drain(COUNT_FULL | COUNT_UNKNOWN | COUNT_THRESHOLD);
    check_discards_against_model();
    check_counters(COUNT_FULL | COUNT_UNKNOWN | COUNT_THRESHOLD);

    // threshold discards against the model
    for (int p = 0; p < counter_ports; p++) begin
      $display("csw_tb: port %0d DROP_THRESHOLD %0d, model %0d +- %0d", p, last_counters[3][p], expected(21 + p),
               expected(29));
      if (last_counters[3][p] < expected(21 + p) - expected(29) || last_counters[3][p] > expected(21 + p) + expected(29))
        fail($sformatf("DROP_THRESHOLD[%0d] is %0d, the model predicts %0d +- %0d", p, last_counters[3][p],
                       expected(21 + p), expected(29)));
    end

    // discard interrupt
    read_reg(REG_IRQ_STATUS, value);
    if (value[15:8] != 8'b0000_0111)
      fail($sformatf("IRQ_STATUS discard bits are %b, expected ports 0, 1 and 2", value[15:8]));
    if (irq !== 1'b1)
      fail("irq is low with a discard on port 0 enabled");
    write_reg(REG_IRQ_STATUS, 32'hFFFF_F9FF);
    read_reg(REG_IRQ_STATUS, value);
    if (value[15:8] != 8'b0000_0110)
      fail($sformatf("IRQ_STATUS discard bits are %b after writing 1 for port 0 and 0 for ports 1 and 2",
                     value[15:8]));
    if (irq !== 1'b0)
      fail("irq stays high after its bit was cleared");
  endtask

  // Every port sees the same errors at once, so each port's delineation is used
  task automatic run_hec();
    logic [31:0] id;
    logic [31:0] words[$];

    want_straight();
    load_tables();
    write_reg(REG_IRQ_ENABLE, 32'h0000_00FF);
    enable_switch();

    // single errors in SYNC: a bad HEC and a header bit error, each discarded and counted
    @(posedge rx_clk);
    for (int k = 0; k < count_of(6); k++)
      for (int p = 0; p < port_count; p++) begin
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
        if (k == 1 || k == 3 || k == 5) begin
          records[id].fate = FATE_DROP;
          records[id].hec_count = 1;
          if (k == 3)
            rx_queue[p][$].header_error = 32'h0001_0000 << p;
          else
            rx_queue[p][$].hec_error = 8'h01 << p;
        end
      end
    while (rx_queue[0].size() > 0)
      #(CELL_TIME_NS);
    #(2 * CELL_TIME_NS);
    spi_read_burst(REG_STATUS, 2, words);
    if (words[0][7:0] != 8'hFF || words[1][7:0] != 8'h00)
      fail($sformatf("STATUS %h, IRQ_STATUS %h after single HEC errors", words[0], words[1]));

    // seven consecutive errors lose delineation; later errors are in HUNT and not counted
    $display("csw_tb: seven consecutive HEC errors on every port at %0t", $realtime);
    for (int k = 0; k < count_of(9); k++)
      for (int p = 0; p < port_count; p++) begin
        send_cell(p, bench_header(p, FIRST_SLOT, 4'h0), FATE_DROP, 0, id);
        records[id].hec_count = (k < 7) ? 1 : 0;
        rx_queue[p][$].hec_error = 8'h80 >> ((k + p) % 8);
      end
    while (rx_queue[0].size() > 1)
      #(100.0);
    #(CELL_TIME_NS);
    spi_read_burst(REG_STATUS, 2, words);
    if (words[0][7:0] != 8'h00)
      fail($sformatf("STATUS %h after seven consecutive HEC errors on every port", words[0]));
    if (irq !== 1'b1)
      fail("irq is low after loss of delineation");
    if (words[1][7:0] != 8'hFF)
      fail($sformatf("IRQ_STATUS %h after loss of delineation on every port", words[1]));
    write_reg(REG_IRQ_STATUS, 32'h0000_00FF);
    if (irq !== 1'b0)
      fail("irq stays high after the loss of delineation bits were cleared");

    // resynchronize on idle cells, then cells are accepted again
    while (rx_queue[0].size() > 0)
      #(CELL_TIME_NS);
    wait_sync(8'hFF);
    $display("csw_tb: every port back in SYNC at %0t", $realtime);
    @(posedge rx_clk);
    for (int k = 0; k < count_of(4); k++)
      for (int p = 0; p < port_count; p++)
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    drain(COUNT_HEC);
    check_counters(COUNT_HEC);
    run_line_rate();
  endtask

  // Full load on every port while rx_clk steps from 106.0 to 105.6 MHz, just
  // under 106/120 of core_clk. A port near that rate can complete two cells
  // between queue points, and every cell must still be queued and sent. The
  // 180 cells of each port take its allocation pointer round five times, so
  // a slot that is never freed shows as lost cells.
  task automatic run_line_rate();
    realtime periods[6] = '{9.436, 9.440, 9.445, 9.452, 9.460, 9.470};
    logic [31:0] id;
    $display("csw_tb: full load with rx_clk stepped from %0.3f to %0.3f ns at %0t", periods[0], periods[5],
             $realtime);

    // spread the ports' cell boundaries over a slot, 13 nibbles apart
    write_reg(REG_RX_RESET, 32'hFF);
    for (int p = 0; p < port_count; p++)
      rx_slip[p] = 13 * p;
    #(2 * CELL_TIME_NS);
    write_reg(REG_RX_RESET, 32'h0);
    wait_sync(8'hFF);
    clear_counters(COUNT_LINE);

    @(posedge rx_clk);
    for (int k = 0; k < count_of(180); k++)
      for (int p = 0; p < port_count; p++)
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    foreach (periods[k]) begin
      rx_period = periods[k];
      #(30_000.0);
    end
    rx_period = LINE_PERIOD_NS;
    drain();
    check_counters(COUNT_LINE);
  endtask

  task automatic run_spi();
    logic [31:0] words[$];
    logic [31:0] value;

    // reset values, unused addresses 0x0C to 0x0F and the thresholds in one burst
    $display("csw_tb: register reset values at %0t", $realtime);
    spi_read_burst(REG_ID, 24, words);
    if (words[0] != CHIP_ID)
      fail($sformatf("ID reads %h", words[0]));
    if (words[1] != 0 || words[2] != 32'hFF || words[3] != 0)
      fail($sformatf("CONTROL, RX_RESET, TX_RESET read %h %h %h after reset", words[1], words[2], words[3]));
    if (words[4][31:8] != 24'h00_00FF)
      fail($sformatf("STATUS reads %h after reset, expected every receive port held in reset", words[4]));
    if (words[5] != 0 || words[6] != 0)
      fail($sformatf("IRQ_STATUS, IRQ_ENABLE read %h %h after reset", words[5], words[6]));
    lanes_built = int'(words[7]);
    $display("csw_tb: %0d lanes built", lanes_built);
    if (lanes_built < 4 || lanes_built > 8)
      fail($sformatf("LANES reads %0d after reset", words[7]));
    if (lanes_expected != 0 && lanes_built != lanes_expected)
      fail($sformatf("LANES reads %0d after reset, the core is built with %0d lanes", words[7], lanes_expected));
    if (words[8] != 0 || words[9] != 0)
      fail($sformatf("BIST_CONTROL, BIST_STATUS read %h %h after reset", words[8], words[9]));
    if (words[10] == 0 || words[11] != 0)
      fail($sformatf("SLOT_COUNT %0d, PASS_COUNT %0d without traffic", words[10], words[11]));
    value = words[10];
    for (int k = 12; k < 16; k++)
      if (words[k] != 0)
        fail($sformatf("unused address 0x%04h reads %h", k, words[k]));
    for (int p = 0; p < count_of(PORTS); p++)
      if (words[16 + p] != 36)
        fail($sformatf("THRESHOLD[%0d] reads %0d after reset", p, words[16 + p]));

    // access types: one burst over the register block and unused 0x0C to 0x0D
    $display("csw_tb: access types at %0t", $realtime);
    words = '{32'h0, 32'hFFFF_FFFE, 32'hFFFF_FF5A, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              32'hFFFF_FFF3, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              32'hFFFF_FFFF};
    spi_write_burst(REG_ID, words);
    write_reg(REG_THRESHOLD + 16'd5, 32'hFFFF_FFC5);
    spi_read_burst(REG_ID, 14, words);
    if (words[0] != CHIP_ID || words[1] != 0 || words[2] != 32'h5A || words[3] != 0 ||
        words[4][31:8] != 24'h00_005A || words[5] != 0 || words[6] != 32'h01FF_FFFF)
      fail($sformatf("after writes ID %h, CONTROL %h, RX_RESET %h, TX_RESET %h, STATUS %h, IRQ_STATUS %h, IRQ_ENABLE %h",
                     words[0], words[1], words[2], words[3], words[4], words[5], words[6]));
    if (words[7] != 4)
      fail($sformatf("LANES reads %0d after writing 3", words[7]));
    if (words[9] != 0 || words[11] != 0)
      fail($sformatf("BIST_STATUS %h, PASS_COUNT %h after writes", words[9], words[11]));
    if (words[10] <= value || words[10] > value + 1000)
      fail($sformatf("SLOT_COUNT went from %0d to %0d", value, words[10]));
    if (words[12] != 0 || words[13] != 0)
      fail($sformatf("unused addresses 0x000C and 0x000D read %h %h after writes", words[12], words[13]));
    expect_reg(REG_THRESHOLD + 16'd5, 32'hFFFF_FFFF, 32'h05, "THRESHOLD[5]");

    // release the receive ports, and a lanes value above the built number is clamped to it
    words = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'hF};
    spi_write_burst(REG_RX_RESET, words);
    expect_reg(REG_LANES, 32'hFFFF_FFFF, 32'(lanes_built), "LANES after writing 15");

    // tables: bursts, read-back, a burst across the end of a table
    $display("csw_tb: table access at %0t", $realtime);
    words.delete();
    for (int k = 0; k < count_of(3); k++)
      words.push_back(32'h0000_0000 | (32'(k) << 19) | (32'h1 << 18) | (32'(9'h1A0 + k) << 8) | 32'(k + 1));
    spi_write_burst(CONN_BASE + 16'h00FE, words);
    begin
      logic [31:0] back[$];
      spi_read_burst(CONN_BASE + 16'h00FE, 3, back);
      for (int k = 0; k < count_of(2); k++)
        if (back[k] != words[k])
          fail($sformatf("connection entry 0x%02h reads %h, wrote %h", 8'hFE + k, back[k], words[k]));
      if (back[2] != 0)
        fail("a burst past the connection table reads non-zero");
    end
    words.delete();
    for (int k = 0; k < count_of(2); k++)
      words.push_back(32'h5A5A_5A50 ^ (32'(k) << 8));
    spi_write_burst(EGRESS_BASE + 16'h01FF, words);
    begin
      logic [31:0] back[$];
      spi_read_burst(EGRESS_BASE + 16'h01FF, 2, back);
      if (back[0][31:4] != words[0][31:4])
        fail($sformatf("egress entry 0x1FF reads %h, wrote %h", back[0], words[0]));
      if (back[1] != 0)
        fail("a burst past the egress table reads non-zero");
      read_reg(EGRESS_BASE, value);
      if (value[31:4] == words[1][31:4])
        fail("a burst past the egress table wrapped to entry 0");
    end

    // a bad command and frames cut off within a word write nothing; THRESHOLD[5] holds 5
    spi_raw_frame({8'h05, 16'h0015, 32'd7, 8'h0}, 64);
    expect_reg(REG_THRESHOLD + 16'd5, 32'hFFFF_FFFF, 32'd5, "THRESHOLD[5] after an unknown command");
    spi_raw_frame({8'h02, 16'h0015, 20'h00003}, 44);
    expect_reg(REG_THRESHOLD + 16'd5, 32'hFFFF_FFFF, 32'd5, "THRESHOLD[5] after a frame cut off in its word");
    spi_raw_frame({8'h02, 16'h0015, 32'd9, 8'h00}, 64);
    spi_read_burst(REG_THRESHOLD + 16'd5, 2, words);
    if (words[0] != 9 || words[1] != 36)
      fail($sformatf("a burst cut off in its second word gives THRESHOLD[5..6] = %0d %0d", words[0], words[1]));

    run_label_spaces();
    run_capture_ahead();
  endtask

  // A read frame of HEC_ERRORS[7] alone captures TX_CELLS[0] ahead and never
  // sends it, so the next read frame, of ID, must leave TX_CELLS[0] as it was
  task automatic run_capture_ahead();
    logic [31:0] id;
    logic [31:0] value;
    $display("csw_tb: a counter captured ahead at a frame end at %0t", $realtime);
    forget_written();
    want_straight();
    load_tables();
    read_reg(REG_COUNTERS + 16'h28, value);
    @(posedge rx_clk);
    for (int k = 0; k < count_of(6); k++)
      send_cell(0, bench_header(0, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    drain();
    read_reg(REG_COUNTERS + 16'h27, value);
    read_reg(REG_ID, value);
    read_reg(REG_COUNTERS + 16'h28, value);
    if (value != 32'd6)
      fail($sformatf("TX_CELLS[0] reads %0d after six copies and a frame that captured it ahead", value));
    check_counters(COUNT_NONE);
  endtask

  // Ports 0 and 1 both carry VPI 0, VCI 37 on connections of their own. VCI
  // 69 shares entry 5 with VCI 37, VCI 37 + 1024 has a bit above 9 set, and
  // entry 5 of port 2 is not valid: those cells are unknown.
  task automatic run_label_spaces();
    logic [31:0] id;
    logic [31:0] label_37;
    logic [31:0] label_69;
    logic [31:0] label_high;
    $display("csw_tb: label spaces, VPI 0 and VCI 37 on ports 0 and 1, at %0t", $realtime);
    own_conn(0, 5, {5'd1, 8'h00, 1'b1, 1'b1, 9'(BENCH_EGRESS + 9'd5), 8'b0000_0100});
    own_conn(1, 5, {5'd1, 8'h00, 1'b1, 1'b1, 9'(BENCH_EGRESS + 9'd6), 8'b0101_0000});
    own_conn(2, 5, 32'h0);
    load_tables();
    enable_switch();
    label_37 = {4'h0, 8'h00, 16'd37, 4'h2};
    label_69 = {4'h0, 8'h00, 16'd69, 4'h2};
    label_high = {4'h0, 8'h00, 16'd1061, 4'h2};
    @(posedge rx_clk);
    send_cell(0, label_37, FATE_DELIVER, 0, id);
    send_cell(0, label_69, FATE_DELIVER, 0, id);
    send_cell(0, label_high, FATE_DELIVER, 0, id);
    send_cell(0, label_37 | 32'h1, FATE_DELIVER, 0, id);
    send_cell(1, label_37, FATE_DELIVER, 0, id);
    send_cell(1, label_high, FATE_DELIVER, 0, id);
    send_cell(1, label_37 | 32'h1, FATE_DELIVER, 0, id);
    send_cell(2, label_37, FATE_DELIVER, 0, id);
    counter_ports = 3;
    drain(COUNT_UNKNOWN);
    check_counters(COUNT_UNKNOWN);
    $display("csw_tb: DROP_UNKNOWN %0d %0d %0d on ports 0 to 2", last_counters[2][0], last_counters[2][1],
             last_counters[2][2]);
    if (copies_seen[2] != 2 || copies_seen[4] != 2 || copies_seen[6] != 2)
      fail($sformatf("outputs 2, 4 and 6 sent %0d, %0d and %0d copies of VCI 37, expected 2 each", copies_seen[2],
                     copies_seen[4], copies_seen[6]));
  endtask

  task automatic run_bist();
    logic [31:0] value;
    logic [31:0] id;
    logic [31:0] words[$];
    logic [31:0] new_conn;
    realtime written;
    bit done;
    realtime started;

    // check that a start is ignored while the switch is enabled and leaves the ports released
    write_reg(CONN_BASE + 16'h0010, 32'h0123_4567);
    conn_image[8'h10] = 32'h0123_4567;
    words = '{32'h1, 32'h0};
    spi_write_burst(REG_CONTROL, words);
    write_reg(REG_BIST_CONTROL, 32'h1);
    #(1000.0);
    expect_reg(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a start with ENABLE set");
    spi_read_burst(REG_RX_RESET, 3, words);
    if (words[0] != 0 || words[2][24] != 1'b0)
      fail($sformatf("RX_RESET %h, STATUS %h after a BIST start with ENABLE set", words[0], words[2]));
    expect_reg(CONN_BASE + 16'h0010, 32'hFFFF_FFFF, conn_image[8'h10], "connection entry 0x10");

    // run the BIST
    $display("csw_tb: memory BIST at %0t", $realtime);
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_IRQ_ENABLE, 32'h0100_0000);
    write_reg(REG_BIST_CONTROL, 32'h1);
    started = spi_last_rise;
    read_reg(REG_BIST_STATUS, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("BIST_STATUS reads %h after the start", value));

    // check that an accepted start holds every receive port in reset
    spi_read_burst(REG_RX_RESET, 3, words);
    if (words[0] != 32'hFF || words[2][24] != 1'b1)
      fail($sformatf("RX_RESET %h, STATUS %h while the BIST runs", words[0], words[2]));
    expect_reg(CONN_BASE + 16'h0010, 32'hFFFF_FFFF, 32'h0, "connection table while the BIST runs");
    write_reg(REG_BIST_CONTROL, 32'h1);
    done = 0;
    for (int attempt = 0; attempt < count_of(45) && !done; attempt++) begin
      read_reg(REG_BIST_STATUS, value);
      done = value[0];
    end
    if (!done)
      fail("the BIST did not finish within 300 us");
    $display("csw_tb: BIST done at %0t, BIST_STATUS %h", $realtime, value);

    // The second start, while it ran, must not have restarted it: it ends
    // within a quarter over its 5,200 cycles, plus one status read.
    if ($realtime - started > 1.25 * 5200 * core_period + 64 * spi_half_period * 2)
      fail($sformatf("the BIST took %0.1f us from its start", ($realtime - started) / 1000.0));
    if (value != 32'h1)
      fail($sformatf("BIST_STATUS reads %h: a memory failed or the BIST still runs", value));
    expect_reg(REG_STATUS, 32'h0100_0000, 32'h0, "STATUS BIST bit when done");
    expect_reg(REG_IRQ_STATUS, 32'h0100_0000, 32'h0100_0000, "IRQ_STATUS BIST done bit");
    if (irq !== 1'b1)
      fail("irq is low after the BIST finished");
    write_reg(REG_IRQ_STATUS, 32'h0100_0000);
    if (irq !== 1'b0)
      fail("irq stays high after the BIST done bit was cleared");

    // reload and pass traffic through every port buffer
    forget_written();
    want_straight();
    own_conn(1, bench_entry(1, SECOND_SLOT), bench_conn(8'h10, 1, 1));
    load_tables();
    enable_switch();

    // a single cell makes exactly one pass with a copy
    send_cell(0, bench_header(0, FIRST_SLOT, 4'h0), FATE_DELIVER, 0, id);
    #(5 * CELL_TIME_NS);
    expect_reg(REG_PASS_COUNT, 32'hFFFF_FFFF, 32'd1, "PASS_COUNT after one cell");
    @(posedge rx_clk);
    for (int k = 0; k < count_of(2); k++)
      for (int p = 0; p < port_count; p++)
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 1, id);

    // table writes while cells of the connection arrive
    $display("csw_tb: table writes under traffic at %0t", $realtime);
    new_conn = {BENCH_VCI_HIGH, BENCH_VPI, 1'b1, 1'b1, 9'h1E0, 8'h60};
    words.delete();
    words.push_back(32'h6A11_1110);
    words.push_back(32'h6A22_2220);
    spi_write_burst(EGRESS_BASE + 16'h01E0, words);
    egress_image[9'h1E0] = 32'h6A11_1110;
    egress_image[9'h1E1] = 32'h6A22_2220;
    @(posedge rx_clk);
    for (int k = 0; k < count_of(6); k++) begin
      send_cell(1, bench_header(1, SECOND_SLOT, 4'(k)), FATE_DELIVER, 1, id);
      allow_entry(id, new_conn);
      send_cell(6, bench_header(6, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    end
    #(4 * CELL_TIME_NS);
    write_reg(CONN_BASE + 16'(32 + bench_entry(1, SECOND_SLOT)), new_conn);
    written = spi_last_rise;
    conn_image[32 + bench_entry(1, SECOND_SLOT)] = new_conn;

    // rewrite an egress entry in place while its copies leave
    egress_previous[9'h1E1] = egress_image[9'h1E1];
    egress_flux[9'h1E1] = 1;
    write_reg(EGRESS_BASE + 16'h01E1, 32'h6A33_3330);
    egress_image[9'h1E1] = 32'h6A33_3330;
    drain();
    egress_flux[9'h1E1] = 0;
    foreach (records[key])
      if (records[key].entries == 2) begin
        realtime header_time;
        header_time = records[key].t_start + 80.0;
        if (header_time < written - 500.0 && records[key].choice == 1)
          fail($sformatf("cell %h arrived before the connection write but used the new entry", key));
        if (header_time > written + 500.0 && records[key].choice == 0)
          fail($sformatf("cell %h arrived after the connection write but used the old entry", key));
      end
    check_counters(COUNT_NONE);
    run_bist_with_cells();
  endtask

  // Six cells stored on each of ports 0 to 3 with tx_clk held still, then a
  // BIST start: it must wait until every copy has left, and no copy may carry
  // BIST data
  task automatic run_bist_with_cells();
    logic [31:0] id;
    logic [31:0] value;
    bit done;
    $display("csw_tb: BIST start with cells stored at %0t", $realtime);
    clear_counters(COUNT_LINE);
    tx_clock_stopped = 1;
    @(posedge rx_clk);
    for (int k = 0; k < count_of(6); k++)
      for (int p = 0; p < 4; p++)
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    while (!receive_idle())
      #(100.0);
    #(2 * CELL_TIME_NS);
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_BIST_CONTROL, 32'h1);
    #(50_000.0);
    read_reg(REG_BIST_STATUS, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("BIST_STATUS reads %h 50 us after a start with copies held by a stopped tx_clk", value));
    tx_clock_stopped = 0;
    done = 0;
    for (int attempt = 0; attempt < count_of(60) && !done; attempt++) begin
      read_reg(REG_BIST_STATUS, value);
      done = value[0];
    end
    if (value != 32'h1)
      fail($sformatf("BIST_STATUS reads %h after the stored copies left", value));
    $display("csw_tb: BIST done at %0t, BIST_STATUS %h", $realtime, value);
    write_reg(REG_IRQ_STATUS, 32'h0100_0000);

    // reload the tables and take more cells than a buffer holds on each port
    forget_written();
    want_straight();
    load_tables();
    enable_switch();
    @(posedge rx_clk);
    for (int k = 0; k < count_of(37); k++)
      for (int p = 0; p < 4; p++)
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    drain();
    check_counters(COUNT_LINE);
  endtask

  // Spread connections: port p to outputs p, p + 2 and p + 5
  function automatic void want_spread();
    for (int p = 0; p < PORTS; p++)
      own_conn(p, bench_entry(p, SECOND_SLOT), bench_conn((8'h01 << p) | (8'h01 << ((p + 2) % PORTS)) | (8'h01 << ((p + 5) % PORTS)),
                                           1, 1));
  endfunction

  // Fill the entries that the cells reach with random words, most of them
  // valid and matching the cells' label, then apply the chip reset: the
  // tables keep their contents through it as they do at power-up. Every
  // receive port must then refuse cells until it is released.
  task automatic run_power_up();
    logic [31:0] id;
    logic [31:0] words[$];
    logic [31:0] value;

    $display("csw_tb: power-up with random table contents at %0t", $realtime);
    for (int p = 0; p < port_count; p += 2) begin
      words.delete();
      for (int q = p; q < p + 2; q++) begin
        logic [31:0] random_word;
        random_word = $urandom;
        if (q != 3) begin
          random_word[31:17] = {BENCH_VCI_HIGH, BENCH_VPI, 1'b1, random_word[17]};
          random_word[16:8] = BENCH_EGRESS + 9'(random_word[9:8]);
          random_word[7:0] = random_word[7:0] | (8'h01 << q);
        end
        words.push_back(random_word);
      end
      spi_write_burst(CONN_BASE + 16'(32 * p + bench_entry(p, FIRST_SLOT)), words);
    end
    words.delete();
    for (int k = 0; k < count_of(4); k++)
      words.push_back($urandom);
    spi_write_burst(EGRESS_BASE + 16'(BENCH_EGRESS), words);
    forget_written();
    foreach (tx_lenient[j])
      tx_lenient[j] = 1;
    pulse_reset();

    // check that rst_n holds every receive port in reset
    spi_read_burst(REG_CONTROL, 4, words);
    if (words[0] != 0 || words[1] != 32'hFF || words[3][15:8] != 8'hFF)
      fail($sformatf("CONTROL %h, RX_RESET %h, STATUS %h after power-up", words[0], words[1], words[3]));

    // send cells on every port with the switch enabled and the tables not yet written
    write_reg(REG_CONTROL, 32'h1);
    @(posedge rx_clk);
    for (int k = 0; k < count_of(2); k++)
      for (int p = 0; p < port_count; p++) begin
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DROP, 0, id);
        records[id].unknown = 0;
      end
    while (!receive_idle())
      #(CELL_TIME_NS);
    #(latency_high_ns);
    foreach (tx_lenient[j])
      tx_lenient[j] = 0;
    foreach (copies_seen[j])
      if (copies_seen[j] != 0)
        fail($sformatf("output %0d sent %0d copies before the receive ports were released", j, copies_seen[j]));
    read_reg(REG_PASS_COUNT, value);
    if (value != 0)
      fail($sformatf("PASS_COUNT is %0d before the receive ports were released", value));
    read_reg(REG_IRQ_STATUS, value);
    if (value[15:8] != 8'h00)
      fail($sformatf("IRQ_STATUS %h: a discard was counted before the receive ports were released", value));
    $display("csw_tb: no copy and no count before release at %0t", $realtime);
  endtask

  task automatic run_chip_reset();
    logic [31:0] id;
    logic [31:0] value;
    logic [31:0] words[$];
    realtime     counted_from;
    realtime     reset_at;
    realtime     released_at;
    int          slots_before;
    int          slots_after;

    run_power_up();
    counted_from = $realtime;

    // write the tables, release the ports, then traffic that fills the lanes
    read_reg(REG_LANES, value);
    lanes_built = int'(value);
    want_straight();
    want_spread();
    load_tables();
    write_reg(REG_THRESHOLD + 16'd2, 32'd20);
    set_lanes(4);
    enable_switch();
    @(posedge rx_clk);
    for (int k = 0; k < count_of(8); k++)
      for (int p = 0; p < port_count; p++)
        send_cell(p, bench_header(p, k % 2 == 0 ? SECOND_SLOT : FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    #(6_000.0);
    foreach (copies_seen[j])
      if (copies_seen[j] == 0)
        fail($sformatf("output %0d sent no copy after the receive ports were released", j));

    // reset in mid-traffic, then a frame in the first core cycle after the release
    $display("csw_tb: chip reset at %0t", $realtime);
    foreach (tx_lenient[j])
      tx_lenient[j] = 1;
    foreach (rx_queue[p])
      rx_queue[p].delete();
    rst_n = 0;
    reset_at = $realtime;
    void_all($realtime);
    #(100.0);
    @(posedge core_clk);
    #(0.5);
    rst_n = 1;
    released_at = $realtime;
    #(1.0);
    read_reg(REG_ID, value);
    if (value != CHIP_ID)
      fail($sformatf("ID reads %h in a frame started in the first cycle after reset", value));

    // the slot and pass counters start again from zero: at most one slot for
    // each slot time since the release, one more for the slot the release
    // starts, and no pass with copies while every receive port is held in
    // reset. At least slots_before slots were counted before the reset, more
    // than the bound, so a count carried over the reset exceeds it.
    spi_read_burst(REG_SLOT_COUNT, 2, words);
    slots_before = int'($floor((reset_at - counted_from) / (120 * core_period)));
    slots_after = int'($ceil(($realtime - released_at) / (120 * core_period))) + 1;
    if (slots_before <= slots_after)
      fail($sformatf("bench: %0d slots before the chip reset cannot tell a count kept over it from %0d after",
                     slots_before, slots_after));
    if (words[0] == 0 || words[0] > 32'(slots_after))
      fail($sformatf("SLOT_COUNT reads %0d after the chip reset, %0d slot times since the release",
                     words[0], slots_after - 1));
    if (words[1] != 0)
      fail($sformatf("PASS_COUNT reads %0d after the chip reset, with every receive port held in reset", words[1]));
    $display("csw_tb: SLOT_COUNT %0d and PASS_COUNT %0d after the chip reset (%0d slots before it)", words[0],
             words[1], slots_before);
    next_epoch();
    spi_read_burst(REG_CONTROL, 3, words);
    read_reg(REG_LANES, value);
    if (words[0] != 0 || words[1] != 32'hFF || words[2] != 0 || value != 32'(lanes_built))
      fail($sformatf("CONTROL %h, RX_RESET %h, TX_RESET %h, LANES %h after the chip reset", words[0], words[1],
                     words[2], value));
    expect_reg(REG_THRESHOLD + 16'd2, 32'hFFFF_FFFF, 32'd36, "THRESHOLD[2] after the chip reset");

    // the tables survive the reset
    enable_switch();
    #(3 * CELL_TIME_NS);
    foreach (tx_lenient[j])
      tx_lenient[j] = 0;
    @(posedge rx_clk);
    for (int k = 0; k < count_of(6); k++)
      for (int p = 0; p < port_count; p++)
        send_cell(p, bench_header(p, k % 2 == 0 ? FIRST_SLOT : SECOND_SLOT, 4'(k)), FATE_DELIVER, 1, id);
    drain();
    check_counters(COUNT_NONE);
  endtask

  // Every receive port is reset at once, so each port's reset path is used
  // The first cell of every port since the chip reset starts at one
  // boundary, and the soft reset takes effect while the header words wait
  // for the lookup unit, which serves the ports in turn. The cells are
  // dropped without a count, and the lookups in flight must not be taken
  // for the first cells after the release.
  task automatic run_lookup_window_reset();
    // The last SPI bit lands 130 ns after the cells start, so that the reset
    // reaches the core while port 0's lookup is under way, port 1 is being
    // granted and the other headers still wait for the lookup unit.
    localparam realtime LOOKUP_AIM_NS = 130.0;
    logic [31:0] id;
    realtime boundary;
    realtime written;

    $display("csw_tb: receive reset in the lookup window of the first cells at %0t", $realtime);
    @(posedge rx_clk);
    boundary = rx_next_boundary[0] + 7 * CELL_TIME_NS;
    for (int p = 0; p < port_count; p++) begin
      send_cell(p, bench_header(p, FIRST_SLOT, 4'hF), FATE_DROP, 7, id);
      records[id].unknown = 0;
    end
    #(boundary + LOOKUP_AIM_NS - write_length() - $realtime);
    write_reg(REG_RX_RESET, 32'hFF);
    written = spi_last_rise;
    $display("csw_tb: reset written %0.1f ns after the cells started", written - boundary);
    #(CELL_TIME_NS);
    write_reg(REG_RX_RESET, 32'h0);
  endtask

  task automatic run_rx_reset();
    logic [31:0] id;
    logic [31:0] value;
    logic [31:0] words[$];
    realtime set_time;
    realtime release_time;
    realtime release_boundary;

    want_straight(0);
    load_tables();
    enable_switch();
    run_lookup_window_reset();

    @(posedge rx_clk);
    for (int k = 0; k < count_of(16); k++)
      for (int p = 0; p < port_count; p++)
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);

    // hold the ports in reset from the middle of a cell
    #(6_000.0);
    $display("csw_tb: receive ports soft reset");
    aligned_write(REG_RX_RESET, 32'hFF, 0, CELL_TIME_NS / 2, set_time);
    #(3_000.0);
    spi_read_burst(REG_RX_RESET, 3, words);
    if (words[0] != 32'hFF || words[2][15:8] != 8'hFF)
      fail($sformatf("RX_RESET %h, STATUS %h with every receive port in reset", words[0], words[2]));

    // release so that a cell starts right after the ports leave reset
    aligned_write(REG_RX_RESET, 32'h0, 0, RELEASE_MARGIN_NS, release_time);
    release_boundary = release_time + RELEASE_MARGIN_NS;
    for (int k = 0; k < count_of(3); k++)
      for (int p = 0; p < port_count; p++)
        send_cell(p, bench_header(p, FIRST_SLOT, 4'(k)), FATE_DELIVER, 0, id);
    $display("csw_tb: released at %0t, next cell at %0t", release_time, release_boundary);
    read_reg(REG_STATUS, value);
    if (value[15:0] != 16'h00FF)
      fail($sformatf("STATUS %h after the receive ports left reset", value));

    // classify the cells by the reset window
    foreach (records[key])
      if (records[key].epoch == epoch) begin
        realtime t_start;
        realtime t_end;
        t_start = records[key].t_start;
        t_end = records[key].t_end;
        if (!records[key].started || t_start >= release_boundary - 1.0)
          continue;
        if (t_end < set_time - 400.0)
          continue;
        records[key].counted_drop = 0;
        if (t_end > set_time + RELEASE_MARGIN_NS && t_start < release_time - 1.0)
          records[key].fate = FATE_DROP;
        else
          records[key].fate = FATE_MAY_DROP;
      end

    // A low-priority cell passes a threshold of 1 only into an empty buffer,
    // so it shows that the dropped partial cell freed its slot. The
    // thresholds are written once the cells after the release have left.
    words.delete();
    for (int p = 0; p < count_of(PORTS); p++)
      words.push_back(32'd1);
    spi_write_burst(REG_THRESHOLD, words);
    for (int p = 0; p < port_count; p++)
      send_cell(p, bench_header(p, FIRST_SLOT, 4'h0), FATE_DELIVER, 0, id);

    // Send port 0 one cell at a time, each delivered before the next arrives,
    // through every slot of its buffer. Each slot is then the only one that
    // can be freed, and with the threshold at 1 a slot left allocated drops
    // the next cell.
    for (int k = 0; k < 40; k++)
      send_cell(0, bench_header(0, FIRST_SLOT, 4'h0), FATE_DELIVER, 4, id);

    // the dropped partial cells are counted nowhere
    drain(COUNT_RX);
    check_counters(COUNT_RX);
  endtask

  task automatic run_tx_reset();
    localparam int TARGET = 2;
    localparam int LIGHT = 7;
    logic [31:0] id;
    logic [31:0] value;
    fate_t fate;
    realtime set_time;
    realtime release_time;
    realtime window_start;
    realtime window_end;
    realtime sweep_start;
    int tx_cut[PORTS] = '{default: 0};
    logic [31:0] broadcast;

    read_expect("tx_reset");
    read_case("tx_reset");
    load_case_tables();
    enable_switch();

    // Queue full load on ports 0 to 6. Port 7's connections, its threshold
    // and the interrupt enable are written while the load builds up, since
    // port 7 sends nothing before the reset.
    fate = (expected(30) <= 32) ? FATE_DELIVER : FATE_MAY_DROP;
    queue_case(fate);
    own_conn(LIGHT, bench_entry(LIGHT, THIRD_SLOT), bench_conn(8'h01 << LIGHT, 0, 0));
    own_conn(LIGHT, bench_entry(LIGHT, FOURTH_SLOT), bench_conn(8'h01 << TARGET, 0, 1));
    load_tables();
    write_reg(REG_THRESHOLD + 16'(LIGHT), 32'd1);
    write_reg(REG_IRQ_ENABLE, 32'(1 << (16 + TARGET)));
    if ($realtime < traffic_start + 12_000.0)
      #(traffic_start + 12_000.0 - $realtime);

    // Let the reset land 300 ns before the next copy starts on the output.
    // The copy on the line has been read out and is cut off there, and the
    // next copy's transfer is under way and is abandoned.
    tx_lenient[TARGET] = 1;
    lenient_output[TARGET] = 1;
    tx_aligned_write(REG_TX_RESET, 32'(1 << TARGET), TARGET, CELL_TIME_NS - 300.0, set_time);
    $display("csw_tb: transmit port %0d soft reset at %0t, %0.1f ns into a cell", TARGET, set_time,
             set_time - tx_boundary[TARGET]);

    // the other seven keep their throughput
    window_start = $realtime;
    foreach (window_nibbles[j])
      window_nibbles[j] = 0;
    window_open = 1;
    expect_reg(REG_STATUS, 32'h00FF_0000, 32'(1 << (16 + TARGET)), "STATUS with one transmit port in reset");
    tx_expect_zero[TARGET] = 1;
    expect_reg(REG_TX_RESET, 32'hFFFF_FFFF, 32'(1 << TARGET), "TX_RESET");

    // A cell for the output in reset must still free its slot: port 7 holds
    // THRESHOLD 1, so the low-priority cell after it is taken only into an
    // empty buffer.
    send_cell(LIGHT, bench_header(LIGHT, FOURTH_SLOT, 4'h3), FATE_DELIVER, 0, id);
    send_cell(LIGHT, bench_header(LIGHT, THIRD_SLOT, 4'h4), FATE_DELIVER, 2, id);
    #(window_start + 16_000.0 - $realtime);
    window_open = 0;
    window_end = $realtime;

    // let the last cell of the window be confirmed by the next header
    #(CELL_TIME_NS + 200.0);
    for (int j = 0; j < port_count; j++) begin
      real rate;
      rate = real'(window_nibbles[j]) / CELL_NIBBLES / ((window_end - window_start) * 1.0e-9) / 1.0e3;
      $display("csw_tb: output %0d carries %0.1f kcps while output %0d is in reset", j, rate, TARGET);
      if (j == TARGET && rate != 0.0)
        fail($sformatf("output %0d sent cells while held in reset", j));
      if (j != TARGET && rate < 0.95 * 1.0e6 / CELL_TIME_NS)
        fail($sformatf("output %0d carries only %0.1f kcps while output %0d is in reset", j, rate, TARGET));
    end
    read_reg(REG_IRQ_STATUS, value);
    if (!value[16 + TARGET] || irq !== 1'b1)
      fail($sformatf("no out-of-service interrupt for output %0d (IRQ_STATUS %h)", TARGET, value));

    // release, with a cell for the port starting right after
    tx_expect_zero[TARGET] = 0;
    first_kind[TARGET] = -1;
    aligned_write(REG_TX_RESET, 32'h0, LIGHT, RELEASE_MARGIN_NS, release_time);
    lenient_until[TARGET] = release_time + RELEASE_MARGIN_NS - 1.0;
    send_cell(LIGHT, bench_header(LIGHT, FOURTH_SLOT, 4'h5), FATE_DELIVER, 0, id);
    $display("csw_tb: transmit port %0d released at %0t", TARGET, release_time);
    #(5 * CELL_TIME_NS);
    if (first_kind[TARGET] != 0)
      fail($sformatf("output %0d did not start with an idle cell after its reset", TARGET));
    tx_lenient[TARGET] = 0;
    drain(fate == FATE_DELIVER ? COUNT_NONE : COUNT_RX | COUNT_FULL);

    // The copy cut off on the line counts as sent, the abandoned transfer as
    // discarded, so every copy for the output is counted exactly once.
    tx_cut[TARGET] = 1;
    check_counters((fate == FATE_DELIVER ? COUNT_NONE : COUNT_RX | COUNT_FULL) | COUNT_DELIVERY | COUNT_OOS,
                   tx_cut);

    // Reset and release the output again with the switch empty, each release
    // 3.5 core cycles later in the slot than the one before, so that in one
    // of them the acknowledge is still high when the switch gate decides at
    // the slot's end. The port must leave reset every time.
    tx_lenient[TARGET] = 1;
    sweep_start = $realtime;
    for (int k = 0; k < 35; k++) begin
      if ($realtime > sweep_start + k * 21_028.333)
        fail("transmit reset sweep fell behind its release times");
      #(sweep_start + k * 21_028.333 - $realtime);
      write_reg(REG_TX_RESET, 32'(1 << TARGET));
      #(300.0);
      write_reg(REG_TX_RESET, 32'h0);
      #(1_000.0);
      expect_reg(REG_STATUS, 32'h00FF_0000, 32'h0, "STATUS after a transmit release with the switch empty");
    end
    $display("csw_tb: transmit port %0d reset and released 35 times with the switch empty", TARGET);

    // Release each transmit port alone with tx_clk stopped. Its acknowledge
    // then stays high after its request has fallen, across a slot end at which
    // the switch gate has nothing else to stay open for. The gate must stay
    // open for the handshake, and the port must leave reset once tx_clk runs.
    foreach (tx_lenient[j])
      tx_lenient[j] = 1;
    for (int p = 0; p < port_count; p++) begin
      write_reg(REG_TX_RESET, 32'(1 << p));
      #(500.0);
      tx_clock_stopped = 1;
      write_reg(REG_TX_RESET, 32'h0);
      #(1_500.0);
      tx_clock_stopped = 0;
      #(500.0);
      expect_reg(REG_STATUS, 32'h00FF_0000, 32'h0,
                 $sformatf("STATUS after transmit port %0d was released with tx_clk stopped", p));
    end
    $display("csw_tb: every transmit port released alone with tx_clk stopped for 1.5 us");

    // Hold all eight transmit ports in reset together. STATUS must show each
    // one held, and after the release each must carry its copy of a
    // broadcast cell.
    broadcast = conn_with(LIGHT, 8'hFF, SECOND_SLOT, 4'h6);
    load_tables();
    write_reg(REG_TX_RESET, 32'hFF);
    #(1_000.0);
    expect_reg(REG_STATUS, 32'h00FF_0000, 32'h00FF_0000, "STATUS with every transmit port in reset");
    write_reg(REG_TX_RESET, 32'h0);
    #(1_000.0);
    expect_reg(REG_STATUS, 32'h00FF_0000, 32'h0, "STATUS after every transmit port was released");
    #(5 * CELL_TIME_NS);
    foreach (tx_lenient[j])
      tx_lenient[j] = 0;
    send_cell(LIGHT, broadcast, FATE_DELIVER, 0, id);
    drain();
    $display("csw_tb: every transmit port reset together, released and sent its copy");
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    errors = 0;
    $timeformat(-6, 2, " us", 0);
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    case_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("csw_tb: +test=%s", test_name);
    if ($value$plusargs("lanes=%d", lanes_expected))
      $display("csw_tb: the core is built with %0d lanes", lanes_expected);
    set_bench_egress();
    read_table_file("tables.hex");
    start_chip();
    case (test_name)
      "workload":    run_workload();
      "idle":        run_idle();
      "partial":     run_partial();
      "multicast": begin
        run_contention("multicast");
        run_deferral_progress();
        run_broadcast_fairness();
      end
      "order": begin
        run_contention("order");
        run_refused_copy();
        run_lane_rounds();
      end
      "buffer_full": run_buffer_full();
      "hec":         run_hec();
      "spi":         run_spi();
      "bist":        run_bist();
      "chip_reset":  run_chip_reset();
      "rx_reset":    run_rx_reset();
      "tx_reset":    run_tx_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
