// Internal-state checks of the chip RTL
`timescale 1ns / 1ps

// Failures of one check, printed up to a limit
class csw_check_log;
  string name;
  int    failures;

  function new(string check_name);
    name = check_name;
    failures = 0;
  endfunction

  function void report(string reason);
    failures++;
    if (failures <= 5)
      csw_tb_pkg::fail($sformatf("%s: %s", name, reason));
    else
      csw_tb_pkg::errors++;
  endfunction
endclass

// Figures shared by the checks
package csw_internal_pkg;
  bit     armed;
  longint sram_enabled;
  longint sram_functional;
  longint sram_idle_window;
  string  sram_idle_first;
  longint sram_reads;
  longint sram_writes;
  longint offers;
  longint offers_opened;
  longint gate_closings;
  longint tx_ack_cycles;
endpackage

// SRAM macro pins: every enabled cycle carries exactly one access
module csw_sram_pin_check (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_REN,
  input wire A_WEN,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_REN,
  input wire A_BIST_WEN
);

  import csw_internal_pkg::*;

  csw_check_log log = new($sformatf("%m"));
  bit           functional;
  bit           bist;

  always @(negedge A_CLK) begin
    if (armed) begin
      functional = A_MEN === 1'b1;
      bist = A_BIST_MEN === 1'b1;
      if (functional && (A_REN === 1'b1) == (A_WEN === 1'b1))
        log.report($sformatf("MEN high with REN %b and WEN %b", A_REN, A_WEN));
      if (bist && (A_BIST_REN === 1'b1) == (A_BIST_WEN === 1'b1))
        log.report($sformatf("BIST_MEN high with BIST_REN %b and BIST_WEN %b", A_BIST_REN, A_BIST_WEN));
      if (bist && A_BIST_EN !== 1'b1)
        log.report("BIST_MEN high with BIST_EN low");
      if (functional && A_BIST_EN === 1'b1)
        log.report("MEN high while the BIST owns the macro");

      // Count the enabled cycles, and those of the idle window apart
      sram_functional += functional;
      if (functional || bist) begin
        sram_enabled++;
        if (csw_tb_pkg::idle_window_open) begin
          if (sram_idle_window == 0)
            sram_idle_first = $sformatf("%m at %0t", $realtime);
          sram_idle_window++;
        end
      end
    end
  end

endmodule

// SRAM accesses that the function uses
module csw_sram_use_check (
  input logic clk,
  input logic rst_n,
  input logic ren,
  input logic wen,
  input logic read_taken,
  input logic write_valid
);

  csw_check_log log = new($sformatf("%m"));
  logic [1:0]   read_delay;

  // Check each read two cycles on, where its word leaves the wrapper register.
  // Sample mid-cycle, because the enables mix gated and free-running clocks.
  always @(negedge clk) begin
    if (!rst_n) begin
      read_delay = 2'b00;
    end else begin
      if (ren && wen)
        log.report("read and write in one cycle");
      if (wen && !write_valid)
        log.report("write without a word to write");
      if (read_delay[1] && !read_taken)
        log.report("read word not taken two cycles after the read");
      csw_internal_pkg::sram_reads += ren;
      csw_internal_pkg::sram_writes += wen;
      read_delay = {read_delay[0], ren};
    end
  end

endmodule

// The open mask of a port's selection is the one its offer uses
module csw_open_mask_check (
  input logic       clk,
  input logic       rst_n,
  input logic       select_start,
  input logic       offer_commit,
  input logic       offer_valid,
  input logic [7:0] offer_bits,
  input logic [7:0] open_mask
);

  csw_check_log log = new($sformatf("%m"));
  logic [7:0]   open_at_select;

  // Sample mid-cycle, where every clock domain of the core has settled
  always @(negedge clk) begin
    if (rst_n) begin
      if (select_start)
        open_at_select = open_mask;
      if (offer_commit && offer_valid) begin
        csw_internal_pkg::offers++;
        if ((open_mask & ~open_at_select) != 8'h00)
          csw_internal_pkg::offers_opened++;
        if ((offer_bits & ~open_at_select) != 8'h00)
          log.report($sformatf("offer %b holds outputs closed at its selection (open %b)", offer_bits,
                               open_at_select));
      end
    end
  end

endmodule

// A port's clock gate closes only with its pass pulses at rest
module csw_port_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       port_clock_on,
  input logic [10:0] pulses
);

  csw_check_log log = new($sformatf("%m"));
  logic         was_on;

  // Count the closings and check that no pass pulse is in flight while
  // the gate is closed. The gate closes in any cycle without a wake term,
  // so its closings are no longer tied to the taken bits of a pass.
  always @(negedge clk) begin
    if (!rst_n) begin
      was_on = 1'b1;
    end else begin
      if (was_on && !port_clock_on)
        csw_internal_pkg::gate_closings++;
      if (!port_clock_on && pulses != 11'h000)
        log.report($sformatf("gate closed with pass pulses %b in flight", pulses));
      was_on = port_clock_on;
    end
  end

endmodule

// Defer rule against the pass before
module csw_defer_check (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  sorted,
  input logic                  pass_skip,
  input logic                  copies_valid_strobe,
  input csw_pkg::copy_t [7:0]  copies,
  input logic [7:0]            held,
  input logic [15:0]           defer_now,
  input logic [15:0][2:0]      element_port,
  input logic [15:0][2:0]      element_output,
  input logic [15:0][9:0]      element_stamp
);

  localparam int HOLD_RUN_LIMIT = 2;

  csw_check_log    log = new($sformatf("%m"));
  logic [7:0][7:0] deferred;
  logic [7:0]      oldest_valid;
  logic [7:0][9:0] oldest_stamp;
  int              hold_run[8][8];
  longint          checked;
  longint          holds;
  int              longest_run;

  function automatic logic older(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = b - a;
    return (distance != 10'd0) && !distance[9];
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      deferred = '0;
      oldest_valid = '0;
      foreach (hold_run[p, j])
        hold_run[p][j] = 0;
    end else begin

      // Check every new copy against the deferrals of the pass before
      if (copies_valid_strobe) begin
        logic [7:0][7:0] offered;
        logic [7:0][7:0] held_now;
        offered = '0;
        held_now = '0;
        for (int i = 0; i < 8; i++) begin
          if (copies[i].valid) begin
            logic expect_held;
            expect_held = deferred[copies[i].port][copies[i].output_port] &&
                          older(oldest_stamp[copies[i].port], copies[i].stamp);
            checked++;
            holds += held[i];
            if (held[i] && !expect_held)
              log.report($sformatf("copy of port %0d stamp %0d for output %0d held, oldest deferral stamp %0d",
                                   copies[i].port, copies[i].stamp, copies[i].output_port,
                                   oldest_stamp[copies[i].port]));
            if (!held[i] && expect_held)
              log.report($sformatf("copy of port %0d stamp %0d for output %0d not held, oldest deferral stamp %0d",
                                   copies[i].port, copies[i].stamp, copies[i].output_port,
                                   oldest_stamp[copies[i].port]));
            offered[copies[i].port][copies[i].output_port] = 1'b1;
            held_now[copies[i].port][copies[i].output_port] |= held[i];
          end
        end

        // Count the passes in a row in which a port's copies for an output are held
        for (int p = 0; p < 8; p++) begin
          for (int j = 0; j < 8; j++) begin
            if (held_now[p][j]) begin
              hold_run[p][j]++;
              if (hold_run[p][j] > longest_run)
                longest_run = hold_run[p][j];
              if (hold_run[p][j] > HOLD_RUN_LIMIT)
                log.report($sformatf("port %0d held for output %0d in %0d passes in a row", p, j,
                                     hold_run[p][j]));
            end else begin
              hold_run[p][j] = 0;
            end
          end
        end
      end

      // Forget the deferrals of a skipped pass
      if (pass_skip) begin
        deferred = '0;
        oldest_valid = '0;
      end

      // Keep the deferrals of this pass and each port's oldest stamp
      if (sorted) begin
        deferred = '0;
        oldest_valid = '0;
        for (int i = 0; i < 16; i++) begin
          if (defer_now[i]) begin
            deferred[element_port[i]][element_output[i]] = 1'b1;
            if (!oldest_valid[element_port[i]] || older(element_stamp[i], oldest_stamp[element_port[i]]))
              oldest_stamp[element_port[i]] = element_stamp[i];
            oldest_valid[element_port[i]] = 1'b1;
          end
        end
      end
    end
  end

  final
    $display("csw_tb: internal: defer rule on %0d copies, %0d held, at most %0d passes in a row for one port and output",
             checked, holds, longest_run);

endmodule

// A transmit port keeps its reset handshake busy until the acknowledge falls
module csw_tx_reset_busy_check (
  input logic clk,
  input logic rst_n,
  input logic soft_reset,
  input logic request,
  input logic ack_at_core,
  input logic reset_busy
);

  csw_check_log log = new($sformatf("%m"));

  // The switch gate stays open on reset_busy, and the port's core side runs
  // on that gate. Busy must therefore cover the acknowledge's fall too, or the
  // gate may close at a slot end over a high acknowledge.
  always @(negedge clk) begin
    if (rst_n) begin
      if ((soft_reset || request || ack_at_core) && !reset_busy)
        log.report($sformatf("handshake not busy with soft reset %b, request %b, acknowledge %b", soft_reset,
                             request, ack_at_core));
      csw_internal_pkg::tx_ack_cycles += ack_at_core;
    end
  end

endmodule

// Concentrator node 10 reached with a lone upper lane copy that must stay
module csw_concentrator_reach (
  input logic             clk,
  input logic             rst_n,
  input logic             concentrating,
  input logic [3:0]       step,
  input logic [15:0]      lane,
  input logic [15:0][2:0] rank
);

  localparam int NODE = 10;
  localparam int FIRST_STAGE_STEP = 11;

  int reached[3];

  // Count the steps in which only the upper input of node 10's pair holds a
  // lane copy and its destination bit keeps it on the upper side. That is
  // the one case in which the node must not swap on a lone request. Ranks
  // stay below 8, so stage 3 never has it.
  always @(negedge clk) begin
    if (rst_n && concentrating) begin
      int stage;
      int partner;
      int low;
      int high;
      stage = int'(step) - FIRST_STAGE_STEP;
      partner = NODE ^ (1 << stage);
      low = (partner < NODE) ? partner : NODE;
      high = (partner < NODE) ? NODE : partner;
      if (stage < 3 && lane[high] && !lane[low] && rank[high][stage])
        reached[stage]++;
    end
  end

  // The lane rounds of the order run are built to reach the case
  final begin
    $display("csw_tb: internal: concentrator node %0d kept a lone upper lane copy in %0d %0d %0d steps of stages 0 to 2",
             NODE, reached[0], reached[1], reached[2]);
    if (csw_tb.test_name == "order" && reached.sum() == 0)
      csw_tb_pkg::fail($sformatf("concentrator node %0d never kept a lone upper lane copy in the order run", NODE));
  end

endmodule

// Start port rotation and the grant queues' slot rule, read across the core
module csw_core_checks;

  localparam int UNSERVED_LIMIT = 8;

  csw_check_log rotation_log = new("start port");
  csw_check_log grant_log = new("grant slot");

  int     previous_start;
  int     unserved[8];
  int     longest_unserved;
  longint commits;
  int     trap_slot;
  int     decided[8][$];
  longint grants;
  longint late_grants[4];

  // Arm the pin checks once the first reset has acted
  always @(negedge csw_tb.dut.u_core.core_clk)
    if (csw_tb.dut.u_core.core_rst_n)
      csw_internal_pkg::armed = 1;

  // Check that the idle window has no SRAM access at all
  always @(negedge csw_tb_pkg::idle_window_open) begin
    $display("csw_tb: internal: SRAM macros enabled in %0d cycles of the idle window",
             csw_internal_pkg::sram_idle_window);
    if (csw_internal_pkg::sram_idle_window != 0)
      csw_tb_pkg::fail($sformatf("SRAM enabled in %0d cycles with idle input, first %s",
                                 csw_internal_pkg::sram_idle_window, csw_internal_pkg::sram_idle_first));
  end

  always @(negedge csw_tb.dut.u_core.core_clk) begin
    if (!csw_tb.dut.u_core.core_rst_n) begin
      previous_start = -1;
      foreach (unserved[p])
        unserved[p] = 0;
      foreach (decided[j])
        decided[j].delete();
    end else begin

      // Check that the adder starts at the port of the pass, and that it advances by one
      if (csw_tb.dut.u_core.offer_commit) begin
        int start;
        start = int'(csw_tb.dut.u_core.start_port);
        commits++;
        if (previous_start >= 0 && start != (previous_start + 1) % 8)
          rotation_log.report($sformatf("start port %0d follows %0d", start, previous_start));
        if (csw_tb.dut.u_core.u_copy_network.port_start != 8'(8'h01 << start))
          rotation_log.report($sformatf("copy adder starts at %b in the pass of port %0d",
                                        csw_tb.dut.u_core.u_copy_network.port_start, start));
        previous_start = start;

        // Bound the passes in a row in which an offering port is cut
        for (int p = 0; p < 8; p++) begin
          if (!csw_tb.dut.u_core.offer_valid[p]) begin
            unserved[p] = 0;
          end else if (csw_tb.dut.u_core.u_copy_network.port_taken[p] == csw_tb.dut.u_core.offer_bits[p]) begin
            unserved[p] = 0;
          end else begin
            unserved[p]++;
            if (unserved[p] > longest_unserved)
              longest_unserved = unserved[p];
            if (unserved[p] >= UNSERVED_LIMIT)
              rotation_log.report($sformatf("port %0d cut in %0d offering passes in a row", p, unserved[p]));
          end
        end
      end

      // A grant is ready from cycle 1 of the slot after its trap, never in that slot
      for (int j = 0; j < 8; j++) begin
        if (csw_tb.dut.u_core.u_grant.head_valid[j] && decided[j].size() > 0 && csw_tb.dut.u_core.cycle != 7'd0) begin
          bit expect_ready;
          expect_ready = decided[j][0] != int'(csw_tb.dut.u_core.now);
          if (csw_tb.dut.u_core.u_grant.head_ready[j] != expect_ready)
            grant_log.report($sformatf("output %0d grant of slot %0d with ready %b in slot %0d cycle %0d", j,
                                       decided[j][0], csw_tb.dut.u_core.u_grant.head_ready[j],
                                       csw_tb.dut.u_core.now, csw_tb.dut.u_core.cycle));
        end
      end

      // Note the slot of each trap, then follow its winners through the queues
      if (csw_tb.dut.u_core.u_resolve.sorted)
        trap_slot = int'(csw_tb.dut.u_core.now);
      for (int j = 0; j < 8; j++) begin
        if (csw_tb.dut.u_core.u_grant.win_valid[j]) begin
          grants++;
          if (csw_tb.dut.u_core.cycle <= 7'd3 && trap_slot != int'(csw_tb.dut.u_core.now))
            late_grants[csw_tb.dut.u_core.cycle]++;
          decided[j].push_back(trap_slot);
        end
        if (csw_tb.dut.u_core.u_grant.pop[j] && decided[j].size() > 0)
          void'(decided[j].pop_front());
      end
    end
  end

  final begin
    $display("csw_tb: internal: SRAM macros enabled in %0d cycles, %0d of them functional, for %0d reads and %0d writes",
             csw_internal_pkg::sram_enabled, csw_internal_pkg::sram_functional, csw_internal_pkg::sram_reads,
             csw_internal_pkg::sram_writes);
    if (csw_internal_pkg::sram_functional != csw_internal_pkg::sram_reads + csw_internal_pkg::sram_writes)
      csw_tb_pkg::fail("functional SRAM enables differ from the reads and writes that the users take");
    $display("csw_tb: internal: %0d offers, %0d of them with an output opened since their selection",
             csw_internal_pkg::offers, csw_internal_pkg::offers_opened);
    $display("csw_tb: internal: %0d port clock gate closings", csw_internal_pkg::gate_closings);
    $display("csw_tb: internal: transmit acknowledges high in %0d port cycles", csw_internal_pkg::tx_ack_cycles);
    $display("csw_tb: internal: start port on %0d passes, an offering port cut in at most %0d passes in a row",
             commits, longest_unserved);
    $display("csw_tb: internal: %0d grants, %0d %0d %0d %0d of them queued in cycles 0 to 3 after their trap's slot",
             grants, late_grants[0], late_grants[1], late_grants[2], late_grants[3]);
  end

endmodule

bind csw_tb csw_core_checks u_core_checks ();

bind RM_IHPSG13_1P_512x32_c2_bm_bist csw_sram_pin_check u_pin_check (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_REN      (A_REN),
  .A_WEN      (A_WEN),
  .A_BIST_EN  (A_BIST_EN),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_REN (A_BIST_REN),
  .A_BIST_WEN (A_BIST_WEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist csw_sram_pin_check u_pin_check (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_REN      (A_REN),
  .A_WEN      (A_WEN),
  .A_BIST_EN  (A_BIST_EN),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_REN (A_BIST_REN),
  .A_BIST_WEN (A_BIST_WEN)
);

bind csw_ingress csw_sram_use_check u_buffer_use (
  .clk         (port_clk),
  .rst_n       (rst_n),
  .ren         (ram_ren),
  .wen         (ram_wen),
  .read_taken  (tag_issue_delay[1] || rd_data_valid),
  .write_valid ((write_grant && write_pending) || (tag_write_grant && tag_write_valid))
);

bind csw_egress_arbiter csw_sram_use_check u_table_use (
  .clk         (clk),
  .rst_n       (rst_n),
  .ren         (ram_ren),
  .wen         (ram_wen),
  .read_taken  (header_valid != 8'h00 || tbl_ack),
  .write_valid (tbl_req && tbl_we)
);

bind csw_lookup csw_sram_use_check u_table_use (
  .clk         (clk),
  .rst_n       (rst_n),
  .ren         (ram_ren),
  .wen         (ram_wen),
  .read_taken  (lookup_stage2 || spi_stage2),
  .write_valid (issue_spi && issue_we)
);

bind csw_ingress csw_open_mask_check u_open_mask_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .select_start (select_start),
  .offer_commit (offer_commit),
  .offer_valid  (offer_valid),
  .offer_bits   (offer_bits),
  .open_mask    (open_mask)
);

bind csw_ingress csw_port_gate_check u_port_gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .port_clock_on (port_clock_on),
  .pulses        ({select_delay1, select_delay2, select_delay3, tag_read_delay, tag_issue_delay, taken_wait,
                   taken_arrive, taken_strobe})
);

bind csw_resolve csw_defer_check u_defer_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .sorted              (sorted),
  .pass_skip           (pass_skip),
  .copies_valid_strobe (copies_valid_strobe),
  .copies              (copies),
  .held                (new_held),
  .defer_now           (defer_now),
  .element_port        (element_port),
  .element_output      (element_output),
  .element_stamp       (element_stamp)
);

bind csw_batcher_sorter csw_concentrator_reach u_concentrator_reach (
  .clk           (clk),
  .rst_n         (rst_n),
  .concentrating (concentrating),
  .step          (step),
  .lane          (lane),
  .rank          (rank)
);

bind csw_tx_port csw_tx_reset_busy_check u_reset_busy_check (
  .clk         (core_clk),
  .rst_n       (core_rst_n),
  .soft_reset  (soft_reset),
  .request     (request),
  .ack_at_core (ack_at_core),
  .reset_busy  (reset_busy)
);
