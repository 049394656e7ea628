// Port ingress

module csw_ingress #(
  parameter int PORT = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic            port_clk,
  input  logic            port_reset,
  input  logic            line_reset_busy,
  input  logic            enable,
  input  logic [5:0]      threshold,
  input  logic            word_valid,
  input  logic [31:0]     word_data,
  input  logic            word_soc,
  output logic            word_pop,
  output logic            lookup_req,
  output logic [7:0]      lookup_vpi,
  output logic [15:0]     lookup_vci,
  input  logic            lookup_grant,
  input  logic            lookup_done,
  input  logic            lookup_known,
  input  logic [7:0]      lookup_fanout,
  input  logic [8:0]      lookup_base,
  input  logic            lookup_high_priority,
  input  logic [9:0]      now,
  input  logic            slot_start,
  input  logic            slot_end,
  input  logic            select_soon,
  input  logic            select_start,
  input  logic            tag_read,
  input  logic            offer_commit,
  input  logic [7:0]      open_mask,
  output logic            offer_valid,
  output logic [7:0]      offer_bits,
  output logic [5:0]      offer_slot,
  output logic [9:0]      offer_stamp,
  output logic [7:0]      offer_fanout,
  output logic [8:0]      offer_base,
  output logic [3:0]      offer_pt_clp,
  input  logic [7:0]      offer_taken,
  input  logic            ret_valid,
  input  logic [2:0]      ret_port,
  input  logic [5:0]      ret_slot,
  input  logic [2:0]      ret_output,
  input  logic            ret_defer,
  input  logic            return_waiting,
  input  logic            rel_valid,
  input  logic [2:0]      rel_port,
  input  logic [5:0]      rel_slot,
  input  logic            release_waiting,
  input  logic [7:0]      rd_req,
  input  logic            read_waiting,
  input  logic [7:0][8:0] rd_address,
  output logic [7:0]      rd_ack,
  output logic [31:0]     rd_data,
  output logic            rd_data_valid,
  output logic [2:0]      rd_data_output,
  input  logic [7:0]      out_of_service,
  input  logic            any_out_of_service,
  output logic [7:0]      purge_bits,
  output logic            cell_accepted,
  output logic            drop_full,
  output logic            drop_unknown,
  output logic            drop_threshold,
  output logic [5:0]      occupancy,
  output logic            owes,
  input  logic            bist_start,
  input  logic            bist_wake,
  output logic            bist_done,
  output logic            bist_fail,
  input  logic            scan_en
);

  logic port_clock_on;
  logic port_wake;

  // Take the lookup result into a register first. It comes from the lookup
  // unit at the north end, and the tag write it starts decides the buffer
  // arbiter's answer to the outputs in the same cycle, a path that would
  // otherwise cross the whole core twice.
  logic       result_done;
  logic       result_known;
  logic [7:0] result_fanout;
  logic [8:0] result_base;
  logic       result_high_priority;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_known <= 1'b0;
      result_fanout <= '0;
      result_base <= '0;
      result_high_priority <= 1'b0;
    end else begin
      result_done <= lookup_done;
      if (lookup_done) begin
        result_known <= lookup_known;
        result_fanout <= lookup_fanout;
        result_base <= lookup_base;
        result_high_priority <= lookup_high_priority;
      end
    end
  end

  localparam int WORDS = 14;

  // cell state
  logic [35:0]       alloc;
  logic [35:0][7:0]  owed;
  logic [7:0]        owed_read;
  logic [5:0]        pointer;
  logic              pointer_free;
  logic              free_waiting;
  logic              free_ready;
  logic              alloc_valid;
  logic              discard_valid;
  logic              queue_valid;
  logic              scan_valid;
  logic [5:0]        scan_slot;
  logic              own_return;
  logic              own_release;
  logic              free_valid;

  // input stage
  logic              in_valid;
  logic [31:0]       in_data;
  logic              in_soc;
  logic              accept;
  logic [3:0]        word_index;
  logic              hec_next;
  logic              capture;

  // assembling cell
  logic              start_cell;
  logic              cell_active;
  logic [5:0]        cell_slot;
  logic [3:0]        cell_pt_clp;
  logic [7:0]        cell_fanout;
  logic [8:0]        cell_base;
  logic              last_enqueued;
  logic              last_written;
  logic              lookup_waiting;
  logic              lookup_orphan;
  logic              tag_known;
  logic              lookup_reject_unknown;
  logic              lookup_reject_threshold;
  logic              lookup_accept;
  logic              own_result;
  logic              abandon;
  logic              port_reset_drop;

  // buffer writes
  logic              enqueue;
  logic              write_pending;
  logic [3:0]        write_word;
  logic              write_grant;
  logic              tag_write_valid;
  logic              tag_write_grant;
  logic [31:0]       tag_word;
  logic              cell_complete;

  // queue point and stamp
  logic              queue_point;
  logic              past_queue_point;
  logic [9:0]        stamp_next;

  // completed cells waiting for the queue point
  logic              waiting;
  logic              queue_due;
  logic              queue_request;
  logic [5:0]        waiting_slot;
  logic [7:0]        waiting_fanout;
  logic [9:0]        waiting_stamp;
  logic              second_waiting;
  logic [5:0]        second_slot;
  logic [7:0]        second_fanout;
  logic [9:0]        second_stamp;
  logic              second_due;

  // offer path
  logic              winner_valid;
  logic [5:0]        winner_slot;
  logic [7:0]        open_latched;
  logic              tag_read_valid;
  logic [2:0]        tag_read_delay;
  logic [1:0]        tag_issue_delay;
  logic              offer_load;
  logic              taken_strobe;
  logic              taken_wait;
  logic              taken_arrive;
  logic [7:0]        taken_held;
  logic              offer_live;
  logic [7:0]        offer_candidate_bits;
  logic              offer_found;
  logic              offer_window;
  logic              offer_window_next;
  logic              select_delay1;
  logic              select_delay2;
  logic              select_delay3;
  logic              engaged;
  logic              pass_busy;
  logic              tag_commit;
  logic              read_busy;

  // buffer
  logic              ram_ren;
  logic              ram_wen;
  logic [8:0]        ram_address;
  logic [31:0]       ram_wdata;
  logic [31:0]       ram_rdata;

  // Open the port's clock only for the edges that change its state or use
  // its buffer. The enable register is placed beside the gate at the clock
  // entry, so the enable it loads in a cycle gates the edge after the next.
  // Each term is therefore either an event that changes state at the next
  // edge, so that pulses it starts are cleared, or a warning of one a cycle
  // later: a word at the FIFO head, the selection after next, a return,
  // release or payload read that the switch has queued for this port.
  csw_clock_gate u_port_clock_gate (
    .clk     (clk),
    .enable  (port_clock_on),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // A port takes part in a pass while it owes a copy or its offer registers
  // still hold the last one, so that they are cleared by the next pass. The
  // owed flag comes from a register, because the OR of all owed bits is too
  // slow for the enable register at the clock entry. No return or queue load
  // sets an owed bit in the three cycles before a selection start.
  assign engaged = owes || winner_valid || (offer_bits != 8'h00);
  assign pass_busy = select_delay1 || select_delay2 || select_delay3 || (tag_read_delay != 3'b000)
                     || taken_wait || taken_arrive || taken_strobe;

  assign port_wake = word_valid || in_valid || write_pending || tag_write_valid
                     || lookup_req || lookup_waiting || lookup_orphan || result_done
                     || (waiting && (select_soon || select_start)) || queue_due
                     || ((select_soon || select_start) && engaged) || pass_busy
                     || own_return || return_waiting || own_release || release_waiting
                     || (rd_req != 8'h00) || read_waiting || read_busy
                     || scan_valid || free_ready || any_out_of_service
                     || line_reset_busy || bist_wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_clock_on <= 1'b1;
    end else begin
      port_clock_on <= port_wake;
    end
  end

  // Check that nothing reaches the port while its gate is closed
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (port_clock_on || (rd_req == 8'h00))
        else $error("port %0d: payload read while the port clock is stopped", PORT);
      assert (port_clock_on || !(own_return || own_release || (lookup_req && lookup_grant) || lookup_done))
        else $error("port %0d: return, release or lookup while the port clock is stopped", PORT);
      assert (port_clock_on || !(select_start && engaged))
        else $error("port %0d: selection missed while the port owes a copy", PORT);
      assert (!select_start || owes || (owed == '0))
        else $error("port %0d: owed bits set just before a selection start", PORT);
      assert (port_clock_on || !queue_request)
        else $error("port %0d: queue point missed while a cell waits", PORT);
    end
  end

  // pop every word as it appears
  assign word_pop = word_valid && !port_reset;

  // The HEC word follows the header at once and is never written, so it is
  // not captured. The header then stays in place until the buffer takes it.
  assign hec_next = in_valid ? in_soc : (word_index == 4'd1);
  assign capture = word_pop && (word_soc || !hec_next);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_soc <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= word_pop;
      if (word_pop) begin
        in_soc <= word_soc;
      end
      if (capture) begin
        in_data <= word_data;
      end
    end
  end

  assign accept = in_valid && !port_reset;

  // count words within the cell
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (port_reset) begin
      word_index <= '0;
    end else if (accept) begin
      if (in_soc || (word_index == 4'(WORDS - 1))) begin
        word_index <= in_soc ? 4'd1 : 4'd0;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || (in_soc == (word_index == 4'd0)))
        else $error("port %0d: start of cell at word %0d", PORT, word_index);
    end
  end

  // take the slot at the allocation pointer at the header word
  assign start_cell = accept && in_soc && enable && pointer_free && !cell_active;
  assign alloc_valid = start_cell;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && in_soc && cell_active))
        else $error("port %0d: header word while a cell is still assembling", PORT);
      assert (!cell_active || (cell_slot == ((pointer == 6'd0) ? 6'd35 : pointer - 6'd1)))
        else $error("port %0d: assembling slot %0d not just behind the pointer %0d", PORT, cell_slot, pointer);
    end
  end

  // judge the lookup result
  assign own_result = result_done && lookup_waiting && !lookup_orphan;
  assign lookup_reject_unknown = own_result && !result_known;
  assign lookup_reject_threshold = own_result && result_known && !result_high_priority && (occupancy > threshold);
  assign lookup_accept = own_result && result_known && !lookup_reject_threshold;

  // drop a partial cell on a port reset
  assign port_reset_drop = port_reset && cell_active && !last_enqueued;
  assign abandon = lookup_reject_unknown || lookup_reject_threshold || port_reset_drop;
  assign discard_valid = cell_active && abandon;

  // The cell is complete when its tag is written, after the last word and
  // the lookup result.
  assign tag_write_valid = cell_active && last_written && tag_known && !abandon;
  assign cell_complete = tag_write_valid && tag_write_grant;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_active <= 1'b0;
      cell_slot <= '0;
      cell_pt_clp <= '0;
      last_enqueued <= 1'b0;
      last_written <= 1'b0;
    end else begin
      if (start_cell) begin
        cell_active <= 1'b1;
        cell_slot <= pointer;
        cell_pt_clp <= in_data[3:0];
        last_enqueued <= 1'b0;
        last_written <= 1'b0;
      end else if (abandon || cell_complete) begin
        cell_active <= 1'b0;
      end else if (cell_active) begin
        if (enqueue && (word_index == 4'(WORDS - 1))) begin
          last_enqueued <= 1'b1;
        end
        if (write_grant && (write_word == 4'(WORDS - 1))) begin
          last_written <= 1'b1;
        end
      end
    end
  end

  // request the lookup at the header word
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_req <= 1'b0;
      lookup_vpi <= '0;
      lookup_vci <= '0;
      lookup_waiting <= 1'b0;
      lookup_orphan <= 1'b0;
    end else begin
      if (start_cell) begin
        lookup_req <= 1'b1;
        lookup_vpi <= in_data[27:20];
        lookup_vci <= in_data[19:4];
      end else if (lookup_req && lookup_grant) begin
        lookup_req <= 1'b0;
      end else if (port_reset_drop) begin
        lookup_req <= 1'b0;
      end
      if (lookup_req && lookup_grant) begin
        lookup_waiting <= 1'b1;
      end else if (result_done) begin
        lookup_waiting <= 1'b0;
      end
      if (result_done) begin
        lookup_orphan <= 1'b0;
      end else if (port_reset_drop && (lookup_waiting || (lookup_req && lookup_grant))) begin
        lookup_orphan <= 1'b1;
      end
    end
  end

  // hold the lookup result until the tag is written
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_known <= 1'b0;
      cell_fanout <= '0;
      cell_base <= '0;
    end else begin
      if (start_cell) begin
        tag_known <= 1'b0;
      end else if (lookup_accept && cell_active && !port_reset_drop) begin
        tag_known <= 1'b1;
        cell_fanout <= result_fanout;
        cell_base <= result_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_done && !lookup_waiting))
        else $error("port %0d: lookup result without a request", PORT);
      assert (!(write_grant && (write_word == 4'(WORDS - 1)) && cell_active && !tag_known && !abandon))
        else $error("port %0d: last word written before the lookup result", PORT);
    end
  end

  // The queue point is the slot's last selection start, at cycle 114, where
  // the late part of the slot begins
  assign queue_point = select_start && slot_end;

  // A tag written from the queue point on is queued in the next slot, so its
  // stamp is the next slot number.
  assign past_queue_point = slot_end;
  assign stamp_next = now + 10'(past_queue_point);
  assign tag_word = {1'b0, stamp_next, cell_pt_clp, cell_base, cell_fanout};

  // Hold completed cells until the queue point, two deep. A receive line
  // near 106/120 of the core clock completes a cell every 118 to 122
  // cycles, so a cell that completes just after one queue point can be
  // followed by another before the next.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waiting_slot <= '0;
      waiting_fanout <= '0;
      waiting_stamp <= '0;
      second_waiting <= 1'b0;
      second_slot <= '0;
      second_fanout <= '0;
      second_stamp <= '0;
    end else begin
      if (queue_valid) begin
        waiting <= second_waiting || cell_complete;
        waiting_slot <= second_waiting ? second_slot : cell_slot;
        waiting_fanout <= second_waiting ? second_fanout : cell_fanout;
        waiting_stamp <= second_waiting ? second_stamp : stamp_next;
        second_waiting <= second_waiting && cell_complete;
      end else if (cell_complete && !waiting) begin
        waiting <= 1'b1;
        waiting_slot <= cell_slot;
        waiting_fanout <= cell_fanout;
        waiting_stamp <= stamp_next;
      end else if (cell_complete) begin
        second_waiting <= 1'b1;
      end
      if (cell_complete && (waiting ? second_waiting == queue_valid : 1'b0)) begin
        second_slot <= cell_slot;
        second_fanout <= cell_fanout;
        second_stamp <= stamp_next;
      end
    end
  end

  // The fanout is loaded through the return port, so a return to this
  // port holds the load for a cycle. The return bus is idle at the queue
  // point in normal operation. A second cell that completed before the
  // queue point follows the first a cycle later.
  assign queue_request = waiting && (queue_point || queue_due);
  assign queue_valid = queue_request && !own_return;
  assign second_due = queue_valid && second_waiting && (second_stamp == waiting_stamp);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_due <= 1'b0;
    end else begin
      queue_due <= (queue_request && !queue_valid) || second_due;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cell_complete && waiting && second_waiting && !queue_valid))
        else $error("port %0d: cell completed while two wait for the queue point", PORT);
      assert (!(queue_valid && (waiting_stamp != now)))
        else $error("port %0d: tag stamp %0d differs from the queue slot %0d", PORT, waiting_stamp, now);
      assert (!(second_waiting && !waiting))
        else $error("port %0d: second waiting cell without a first", PORT);
    end
  end

  // hold one data word until the buffer takes it, skipping word 1 (the HEC)
  assign enqueue = (start_cell || (accept && !in_soc && cell_active && !abandon && !cell_complete))
                   && (word_index != 4'd1);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word <= '0;
    end else begin
      if (enqueue) begin
        write_pending <= 1'b1;
        write_word <= word_index;
      end else if (write_grant) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture && write_pending && !write_grant))
        else $error("port %0d: word arrived before the previous one was written", PORT);
    end
  end

  // Count the allocated slots. The scanner's free arrives last, so it
  // picks between two counts prepared without it.
  logic [5:0] occupancy_kept;
  logic [5:0] occupancy_freed;
  logic       occupancy_up;
  logic       occupancy_down;

  assign occupancy_up = alloc_valid && !discard_valid;
  assign occupancy_down = discard_valid && !alloc_valid;
  assign occupancy_kept = occupancy_up ? occupancy + 6'd1 : (occupancy_down ? occupancy - 6'd1 : occupancy);
  assign occupancy_freed = occupancy_up ? occupancy : (occupancy_down ? occupancy - 6'd2 : occupancy - 6'd1);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= free_valid ? occupancy_freed : occupancy_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy == 6'($countones(alloc)))
        else $error("port %0d: occupancy %0d with %0d slots allocated", PORT, occupancy, $countones(alloc));
    end
  end

  // report accepted and dropped cells
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_accepted <= 1'b0;
      drop_full <= 1'b0;
      drop_unknown <= 1'b0;
      drop_threshold <= 1'b0;
    end else begin
      cell_accepted <= queue_valid;
      drop_full <= accept && in_soc && enable && !pointer_free && !cell_active;
      drop_unknown <= lookup_reject_unknown && cell_active;
      drop_threshold <= lookup_reject_threshold && cell_active;
    end
  end

  // returns and releases of this port
  assign own_return = ret_valid && (ret_port == 3'(PORT));
  assign own_release = rel_valid && (rel_port == 3'(PORT));

  // The scanner rests from the offer load to the taken bits, so that the
  // offered slot keeps its owed bits and cannot be freed under the offer.
  assign offer_window = offer_load || tag_read_delay[2] || taken_wait || taken_arrive || taken_strobe;
  assign offer_window_next = tag_read_delay[0] || tag_read_delay[1] || tag_commit || taken_wait || taken_arrive;

  csw_oos_scanner u_scanner (
    .clk                (port_clk),
    .rst_n              (rst_n),
    .any_out_of_service (any_out_of_service),
    .free_waiting       (free_ready),
    .hold_next          (offer_window_next),
    .scan_valid         (scan_valid),
    .scan_slot          (scan_slot)
  );

  // one port on owed serves the offer and the scanner
  assign purge_bits = scan_valid ? (owed_read & out_of_service) : 8'h00;

  csw_cell_state u_cell_state (
    .clk            (port_clk),
    .rst_n          (rst_n),
    .alloc_valid    (alloc_valid),
    .discard_valid  (discard_valid),
    .queue_valid    (queue_valid),
    .queue_slot     (waiting_slot),
    .queue_fanout   (waiting_fanout),
    .winner_slot    (winner_slot),
    .scan_slot      (scan_slot),
    .taken_valid    (taken_strobe && offer_live),
    .taken_bits     (taken_held),
    .scan_valid     (scan_valid),
    .out_of_service (out_of_service),
    .ret_valid      (own_return),
    .ret_slot       (ret_slot),
    .ret_output     (ret_output),
    .ret_defer      (ret_defer),
    .rel_valid      (own_release),
    .rel_slot       (rel_slot),
    .pointer        (pointer),
    .pointer_free   (pointer_free),
    .free_valid     (free_valid),
    .free_waiting   (free_waiting),
    .owed_read      (owed_read),
    .alloc          (alloc),
    .owed           (owed)
  );

  // Flag in registers that the port owes a copy, for any output, open or
  // not, and that a slot can be freed. Both feed the clock enables at the
  // entry, far from the port.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      owes <= 1'b0;
      free_ready <= 1'b0;
    end else begin
      owes <= owed != '0;
      free_ready <= free_waiting;
    end
  end

  // select the oldest eligible cell
  csw_offer_select u_offer_select (
    .clk          (port_clk),
    .rst_n        (rst_n),
    .select_start (select_start),
    .open_mask    (open_mask),
    .pointer      (pointer),
    .owed         (owed),
    .open_latched (open_latched),
    .winner_valid (winner_valid),
    .winner_slot  (winner_slot)
  );

  // Read the winner's tag word. The pass steps run from the port's own
  // delay line, which starts only when the port takes part in the pass.
  assign tag_read_valid = select_delay3 && winner_valid;
  assign tag_commit = tag_read_delay[2];

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read_delay <= '0;
      tag_issue_delay <= '0;
      select_delay1 <= 1'b0;
      select_delay2 <= 1'b0;
      select_delay3 <= 1'b0;
      taken_wait <= 1'b0;
      taken_arrive <= 1'b0;
      taken_strobe <= 1'b0;
      taken_held <= '0;
    end else begin
      tag_read_delay <= {tag_read_delay[1:0], select_delay3};
      tag_issue_delay <= {tag_issue_delay[0], tag_read_valid};
      select_delay1 <= select_start && engaged;
      select_delay2 <= select_delay1;
      select_delay3 <= select_delay2;
      // Take the taken bits into a register at cycle 2 and apply them at
      // cycle 3: they come from the copy network in the centre through a
      // register halfway.
      taken_wait <= tag_commit;
      taken_arrive <= taken_wait;
      taken_strobe <= taken_arrive;
      if (taken_arrive) begin
        taken_held <= offer_taken;
      end
    end
  end

  // The offer registers load at the end of the cycle before the commit, so
  // the copy network sees them in the commit cycle itself. Only a queued
  // cell owes copies, so owed alone qualifies the winner. The bits are
  // cleared without an offer, so the copy network counts them without
  // waiting for the valid flag.
  assign offer_load = tag_read_delay[1];
  assign offer_candidate_bits = owed_read & open_latched;
  assign offer_found = tag_issue_delay[1] && (offer_candidate_bits != 8'h00);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_bits <= '0;
      offer_slot <= '0;
      offer_stamp <= '0;
      offer_fanout <= '0;
      offer_base <= '0;
      offer_pt_clp <= '0;
      offer_live <= 1'b0;
    end else begin
      if (offer_load) begin
        offer_valid <= offer_found;
        offer_bits <= offer_found ? offer_candidate_bits : 8'h00;
        offer_slot <= winner_slot;
        offer_stamp <= ram_rdata[30:21];
        offer_fanout <= ram_rdata[7:0];
        offer_base <= ram_rdata[16:8];
        offer_pt_clp <= ram_rdata[20:17];
        offer_live <= offer_found;
      end else begin
        offer_valid <= 1'b0;
        if (taken_strobe) begin
          offer_live <= 1'b0;
        end
      end
    end
  end

  // Check the port's pass steps against the slot timer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!select_delay3 || tag_read)
        else $error("port %0d: tag read not three cycles after the selection start", PORT);
      assert (!tag_commit || offer_commit)
        else $error("port %0d: commit not three cycles after the tag read", PORT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!taken_strobe || ((taken_held & ~(offer_live ? offer_bits : 8'h00)) == 8'h00))
        else $error("port %0d: taken bits outside the offer", PORT);
      assert (!(offer_found && ((offer_candidate_bits & ~ram_rdata[7:0]) != 8'h00)))
        else $error("port %0d: offer owes outputs outside the tag's fanout", PORT);
      assert (!(offer_window && scan_valid))
        else $error("port %0d: scanner active while an offer is open", PORT);
      assert (!(taken_strobe && offer_live && (winner_slot != offer_slot)))
        else $error("port %0d: winner slot changed under the offer", PORT);
    end
  end

  csw_buffer_arbiter u_arbiter (
    .clk             (port_clk),
    .rst_n           (rst_n),
    .tag_read_valid  (tag_read_valid),
    .tag_read_slot   (winner_slot),
    .write_valid     (write_pending),
    .write_slot      (cell_slot),
    .write_word      (write_word),
    .write_data      (in_data),
    .write_grant     (write_grant),
    .tag_write_valid (tag_write_valid),
    .tag_write_data  (tag_word),
    .tag_write_grant (tag_write_grant),
    .rd_req          (rd_req),
    .rd_address      (rd_address),
    .rd_ack          (rd_ack),
    .rd_data_valid   (rd_data_valid),
    .read_busy       (read_busy),
    .rd_data_output  (rd_data_output),
    .ram_ren         (ram_ren),
    .ram_wen         (ram_wen),
    .ram_address     (ram_address),
    .ram_wdata       (ram_wdata)
  );

  csw_sram_512x32 u_buffer (
    .clk        (port_clk),
    .rst_n      (rst_n),
    .ren        (ram_ren),
    .wen        (ram_wen),
    .addr       (ram_address),
    .wdata      (ram_wdata),
    .rdata      (ram_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  assign rd_data = ram_rdata;

endmodule
