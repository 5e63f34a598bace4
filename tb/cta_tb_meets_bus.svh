// Meets on the bus, interrupts, MBIST requests and power

    // Shared by the meet checks

    // Return the hclk cycles after which clk_core and hclk come back to the same relative phase
    function int meets_repeat_cycles();
      longint core_ps;
      longint divisor;
      longint remainder;
      longint step;
      core_ps = 2 * longint'(core_period_ns * 500.0);
      divisor = core_ps;
      remainder = longint'(hclk_period_ns * 1000.0);
      while (remainder != 0) begin
        step = divisor % remainder;
        divisor = remainder;
        remainder = step;
      end
      return int'(core_ps / divisor);
    endfunction

    // Return the time of at_ns after the last rising clk_core edge in ps. clk_core rises first at
    // half a period and then every period.
    function longint meets_core_phase_ps(input real at_ns);
      longint half_ps;
      longint offset_ps;
      half_ps = longint'(core_period_ns * 500.0);
      offset_ps = longint'(at_ns * 1000.0) - half_ps;
      return ((offset_ps % (2 * half_ps)) + 2 * half_ps) % (2 * half_ps);
    endfunction

    // Phases of the meet sweeps, each an hclk count modulo the repeat, with its clk_core phase
    int     meets_phases [$];
    longint meets_phase_ps [$];
    int     meets_phases_in_arc = 0;

    // Choose the fewest hclk phases, evenly spread over the clk_core period, that no arc of
    // (hclk - clk_core) period holds half of. Stepping the clear by one hclk cycle skips the cycle of
    // the set only at phases within one such arc, and a clear one cycle ahead of the set looks kept
    // only at phases within another, where no hclk edge samples the flag's one-cycle low. More phases
    // then show a kept meet than a set lost to its clear can imitate.
    task meets_choose_phases();
      int     repeat_cycles;
      longint core_ps;
      longint arc_ps;
      longint base_cycle;
      real    base_ns;
      longint phase_ps [$];
      int     order [$];
      longint key;
      int     slot;
      int     count;
      int     chosen;
      int     in_arc;
      repeat_cycles = meets_repeat_cycles();
      core_ps = 2 * longint'(core_period_ns * 500.0);
      arc_ps = longint'(hclk_period_ns * 1000.0) - core_ps;
      if (2 * core_ps <= longint'(hclk_period_ns * 1000.0))
        abort_run($sformatf("the meet sweeps step the clear by one hclk cycle, which needs a clk_core period above %0.2f ns",
                            hclk_period_ns / 2.0));

      // Take the clk_core phase of every hclk phase in the repeat
      @(posedge hclk);
      #(drive_ns);
      base_ns = $realtime - drive_ns;
      base_cycle = hclk_cycle;
      phase_ps.delete();
      for (int phase = 0; phase < repeat_cycles; phase++)
        phase_ps.push_back(meets_core_phase_ps(base_ns + real'(((phase - base_cycle) % repeat_cycles + repeat_cycles) %
                                                                 repeat_cycles) * hclk_period_ns));

      // Order the phases by clk_core phase, starting from phase 0
      order.delete();
      for (int phase = 0; phase < repeat_cycles; phase++) begin
        key = (phase_ps[phase] - phase_ps[0] + core_ps) % core_ps;
        slot = 0;
        while (slot < order.size() && (phase_ps[order[slot]] - phase_ps[0] + core_ps) % core_ps < key)
          slot++;
        order.insert(slot, phase);
      end

      // Take the fewest evenly spaced phases that no arc can hold half of
      chosen = 0;
      for (count = 1; count <= repeat_cycles && chosen == 0; count++) begin
        meets_phases.delete();
        meets_phase_ps.delete();
        for (int j = 0; j < count; j++) begin
          meets_phases.push_back(order[(j * repeat_cycles) / count]);
          meets_phase_ps.push_back(phase_ps[order[(j * repeat_cycles) / count]]);
        end
        meets_phases_in_arc = 0;
        foreach (meets_phase_ps[i]) begin
          in_arc = 0;
          foreach (meets_phase_ps[j])
            if ((meets_phase_ps[j] - meets_phase_ps[i] + core_ps) % core_ps < arc_ps)
              in_arc++;
          if (in_arc > meets_phases_in_arc)
            meets_phases_in_arc = in_arc;
        end
        if (count > 2 * meets_phases_in_arc)
          chosen = count;
      end
      if (chosen == 0)
        abort_run($sformatf("no set of the %0d hclk phases holds more than twice the phases of an arc of %0d ps",
                            repeat_cycles, arc_ps));
      progress($sformatf("clk_core and hclk repeat every %0d hclk cycles, %0d phases chosen, at most %0d in an arc of %0d ps",
                         repeat_cycles, chosen, meets_phases_in_arc, arc_ps));
    endtask

    // Move to drive time after the next hclk edge whose count is phase modulo the repeat, so that
    // a sequence started there meets the same clk_core phase
    task meets_align(input int phase);
      int repeat_cycles;
      repeat_cycles = meets_repeat_cycles();
      do begin
        @(posedge hclk);
        #(drive_ns);
      end while (hclk_cycle % repeat_cycles != phase);
    endtask

    // Move to drive time after the hclk edge at edge_ns
    task meets_wait_edge(input real edge_ns, input string what);
      if ($realtime > edge_ns + drive_ns - 0.01) begin
        abort_run($sformatf("%s: the hclk edge at %0.1f ns has already passed", what, edge_ns));
        return;
      end
      while ($realtime < edge_ns - 0.01)
        @(posedge hclk);
      #(drive_ns);
    endtask

    // Run the queued transfers from this drive slot, with the bus already held
    task meets_run_now();
      ahb_execute(1'b1);
    endtask

    // Read addr in every hclk cycle until (data & mask) equals value. Every read before that must
    // have (data & hold_mask) equal to hold_value. match_ns is the edge that ended the address phase
    // of the matching read, or -1 when no read matched within limit. With publish, meets_seen_ns
    // takes it at once, for a thread that must act within a few cycles of the match.
    real meets_seen_ns = -1.0;

    task meets_watch(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                     input logic [31:0] hold_mask, input logic [31:0] hold_value, input int limit,
                     input string what, output real match_ns, output logic [31:0] data, input bit publish = 1'b0);
      int index;
      bit found;
      bit held;
      index = 0;
      found = 1'b0;
      held = 1'b1;
      match_ns = -1.0;
      data = '0;
      ahb_acquire();
      ahb_ops.delete();
      repeat (limit)
        ahb_ops.push_back(ahb_make(1'b0, addr, 32'h0));
      ahb_batch_stop = 1'b0;
      fork
        ahb_execute(1'b0);
        while (!found && index < limit && !run_finished) begin
          @(posedge hclk);
          #(drive_ns + 0.1);
          while (!found && index < limit && ahb_ops[index].done) begin
            if (ahb_ops[index].error) begin
              fail($sformatf("%s: read of 0x%04h answered ERROR while it was watched", what, addr));
            end else if ((ahb_ops[index].rdata & mask) === value) begin
              found = 1'b1;
              ahb_batch_stop = 1'b1;
              match_ns = ahb_ops[index].address_ns;
              data = ahb_ops[index].rdata;
              if (publish)
                meets_seen_ns = match_ns;
            end else if (held && (ahb_ops[index].rdata & hold_mask) !== hold_value) begin
              held = 1'b0;
              fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h until 0x%08h under mask 0x%08h",
                             what, addr, ahb_ops[index].rdata, hold_value, hold_mask, value, mask));
            end
            index++;
          end
        end
      join
      ahb_batch_stop = 1'b0;
      ahb_release();
    endtask

    // Wait until STATUS shows no command queued or running
    task meets_wait_not_busy(input string what);
      logic [31:0] status;
      longint      start;
      start = hclk_cycle;
      reg_read(REG_STATUS, status);
      while (status[7] !== 1'b0) begin
        if (hclk_cycle - start > 20000)
          abort_run($sformatf("%s: STATUS[7] still 1 after 20000 hclk cycles", what));
        repeat (8)
          @(posedge hclk);
        reg_read(REG_STATUS, status);
      end
    endtask

    // Unnamed offsets of the always-on region, and writes to the results region

    task meets_unnamed_offsets();
      logic [31:0] data;
      logic [31:0] first_read;
      logic [63:0] record;
      bit          error;
      bit          error_before;
      bit          error_write;
      int          first_wrong;
      bit          error_low;
      bit          error_high;
      int          cell_index;
      int          wrong;
      progress("unnamed always-on offsets and writes to the results region");

      // Read 0 with OKAY, before and after a write of all ones, with IRQ_MASK not 0 to show aliases
      reg_write(REG_IRQ_MASK, 32'hA5);
      wrong = 0;
      first_wrong = -1;
      for (int offset = 'h30; offset <= 'hFC; offset += 4) begin
        ahb_read(16'(offset), first_read, error_before);
        ahb_write(16'(offset), 32'hFFFF_FFFF, error_write);
        ahb_read(16'(offset), data, error);
        if (error_before || error_write || error || first_read !== 32'h0 || data !== 32'h0) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = offset;
        end
      end
      if (wrong != 0)
        fail($sformatf("%0d unnamed offsets from 0x30 to 0xFC did not read 0 with OKAY before and after a write, the first 0x%02h",
                       wrong, first_wrong));

      // The writes reached no named register
      reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writes to the unnamed offsets");
      reg_expect(REG_IRQ_MASK, 32'hA5, 32'hFFFF_FFFF, "IRQ_MASK after writes to the unnamed offsets");
      reg_write(REG_IRQ_MASK, 32'h0);

      // A record reads back unchanged after writes to both its words
      cell_index = first_known_cell();
      if (cell_index < 0) begin
        fail("no record was written before the results-region writes, so none can be read back");
        return;
      end
      ahb_write(record_address(cell_index), ~shadow[cell_index][31:0], error);
      if (error)
        fail($sformatf("write to the low word of record %0d answered ERROR, expected OKAY", cell_index));
      ahb_write(record_address(cell_index) + 16'h4, ~shadow[cell_index][63:32], error);
      if (error)
        fail($sformatf("write to the high word of record %0d answered ERROR, expected OKAY", cell_index));
      ahb_write(16'h27FC, 32'hFFFF_FFFF, error);
      if (error)
        fail("write to the last word of the results region answered ERROR, expected OKAY");
      read_record(cell_index, record, error_low, error_high);
      if (error_low || error_high || record !== shadow[cell_index])
        fail($sformatf("record %0d after writes to both its words reads 0x%016h (errors %0d %0d), 0x%016h was written by the tracker",
                       cell_index, record, error_low, error_high, shadow[cell_index]));
    endtask

    // IRQ_STATUS set in the cycle of its clear, and the cycle in which irq falls

    // Power the domain up with the CTRL write's address phase at an edge of the given phase
    task meets_power_up_aligned(input int phase, output real edge_ns);
      ahb_seize();
      meets_align(phase);
      edge_ns = $realtime - drive_ns;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b1, REG_CTRL, 32'h1));
      meets_run_now();
      ahb_unseize();
      if (ahb_ops[0].error)
        fail("CTRL write for an aligned power-up answered ERROR");
    endtask

    // The power-up crosses to clk_core and back, so the edge that sets IRQ_STATUS[5] moves with the
    // clk_core phase of the CTRL write. Each phase takes its own reference.
    task meets_irq_clear();
      int          offsets [4] = '{-1, 0, 1, 2};
      int          phase;
      int          points;
      int          meet_points;
      real         write_ns;
      real         before_ns;
      real         set_ns;
      real         set_offset_ns;
      real         clear_ns;
      longint      cycle;
      logic [31:0] data;
      logic        irq_at [3];
      bit          kept;
      logic        behind;
      meets_choose_phases();
      progress($sformatf("IRQ_STATUS[5] cleared in each hclk cycle around its set at a power-up, at %0d clock phases",
                         meets_phases.size()));
      points = 0;
      meet_points = 0;
      power_off();
      reg_write(REG_IRQ_STATUS, 32'hFF);
      reg_write(REG_IRQ_MASK, 32'h20);
      foreach (meets_phases[p]) begin
        phase = meets_phases[p];

        // Reference: the edge that sets IRQ_STATUS[5] counted from the CTRL write
        meets_power_up_aligned(phase, write_ns);
        watch_register(REG_IRQ_STATUS, 32'h20, 32'h20, 2000, before_ns, set_ns, cycle, data);
        if (before_ns < 0.0 || set_ns - before_ns > hclk_period_ns + 0.5)
          abort_run($sformatf("phase %0d: the edge that sets IRQ_STATUS[5] at the power-up was not resolved to one hclk cycle",
                              phase));
        set_offset_ns = set_ns - write_ns;
        progress($sformatf("phase %0d (clk_core phase %0.2f ns): IRQ_STATUS[5] set %0d hclk cycles after the CTRL write's address phase",
                           phase, real'(meets_phase_ps[p]) / 1000.0, longint'(set_offset_ns / hclk_period_ns)));
        power_off();
        reg_write(REG_IRQ_STATUS, 32'hFF);

        // The clear's data phase ends d cycles after the set; a read follows in the next cycle
        foreach (offsets[i]) begin
          meets_power_up_aligned(phase, write_ns);
          clear_ns = write_ns + set_offset_ns + offsets[i] * hclk_period_ns;
          ahb_seize();
          meets_wait_edge(clear_ns - 2.0 * hclk_period_ns, "clear of IRQ_STATUS[5]");
          ahb_ops.delete();
          ahb_ops.push_back(ahb_make(1'b1, REG_IRQ_STATUS, 32'h20));
          ahb_ops.push_back(ahb_make(1'b0, REG_IRQ_STATUS, 32'h0));
          fork
            meets_run_now();
            begin
              meets_wait_edge(clear_ns - hclk_period_ns, "irq before the clear");
              irq_at[0] = irq;
              meets_wait_edge(clear_ns, "irq at the clear");
              irq_at[1] = irq;
              meets_wait_edge(clear_ns + hclk_period_ns, "irq after the clear");
              irq_at[2] = irq;
            end
          join
          ahb_unseize();
          behind = ahb_ops[1].rdata[5];
          if (ahb_ops[0].address_ns < clear_ns - hclk_period_ns - 0.01 || ahb_ops[0].address_ns > clear_ns - hclk_period_ns + 0.01)
            fail($sformatf("phase %0d: IRQ_STATUS clear at %0d cycles from the set did not start its data phase when aimed",
                           phase, offsets[i]));
          repeat (4)
            @(posedge hclk);
          reg_read(REG_IRQ_STATUS, data);
          kept = data[5];
          points++;
          if (offsets[i] == 0 && behind === 1'b1)
            meet_points++;

          // Set and clear in one cycle: the set wins and the read behind the write sees it
          if (offsets[i] == 0 && behind !== 1'b1)
            fail($sformatf("phase %0d: IRQ_STATUS[5] set at the edge of its clear was lost: the read behind the write shows 0",
                           phase));
          if (offsets[i] <= 0 && !kept)
            fail($sformatf("phase %0d: IRQ_STATUS[5] reads 0 after a clear %0d cycles from its set, the set must stay",
                           phase, offsets[i]));
          if (offsets[i] > 0 && kept)
            fail($sformatf("phase %0d: IRQ_STATUS[5] reads 1 after a clear %0d cycles after its set", phase, offsets[i]));

          // irq follows IRQ_STATUS one edge later: still high at the clear's edge, low from the next
          if (offsets[i] == 0 && irq_at[2] !== 1'b1)
            fail($sformatf("phase %0d: irq low after the edge that set IRQ_STATUS[5] against its clear, the set must raise it",
                           phase));
          if (offsets[i] == 2 && (irq_at[0] !== 1'b1 || irq_at[1] !== 1'b1 || irq_at[2] !== 1'b0))
            fail($sformatf("phase %0d: irq reads %b %b %b after the edges before, at and after the end of the clear's data phase, expected 1 1 0",
                           phase, irq_at[0], irq_at[1], irq_at[2]));
          progress($sformatf("phase %0d, clear %0d cycles from the set: IRQ_STATUS[5] %0d, read behind the write %0d, irq %b%b%b",
                             phase, offsets[i], kept, behind, irq_at[0], irq_at[1], irq_at[2]));
          power_off();
          reg_write(REG_IRQ_STATUS, 32'hFF);
        end
      end
      progress($sformatf("SWEEP irq-power-clear: %0d points, %0d meets", points, meet_points));
      reg_write(REG_IRQ_MASK, 32'h0);
    endtask

    // A FLAGS clear swept across a record write

    // Push two commands from an edge of the given phase. Their searches run back to back, so both
    // records come at a fixed distance from that edge.
    task meets_push_pair(input int phase, input logic [31:0] first, input logic [31:0] second, output real edge_ns);
      ahb_seize();

      // Let the last bridge transfer's acknowledge fall first. It returns through synchronizers in
      // both clocks, and a CMD write that waits for it would reach the partition a cycle late.
      repeat (8)
        @(posedge hclk);
      repeat (8)
        @(posedge clk_core);
      meets_align(phase);
      edge_ns = $realtime - drive_ns;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b1, REG_CMD, first));
      ahb_ops.push_back(ahb_make(1'b1, REG_CMD, second));
      meets_run_now();
      ahb_unseize();
      if (ahb_ops[0].error || ahb_ops[1].error)
        fail("CMD write of the pair answered ERROR");
    endtask

    // Handler sequence aimed at the second record: clear IRQ_STATUS[7] and [0], clear FLAGS[5:4],
    // read FLAGS again. The address phase of the first write starts offset_ns after the pair's edge.
    // again and kept are FLAGS[5:4] in the read again and after the record, rose is IRQ_STATUS[7].
    task meets_flag_point(input int phase, input logic [31:0] first, input logic [31:0] second, input real offset_ns,
                          output logic [1:0] again, output logic [1:0] kept, output bit rose);
      real         edge_ns;
      logic [31:0] irq_status;
      logic [31:0] flags;
      meets_push_pair(phase, first, second, edge_ns);
      ahb_seize();
      meets_wait_edge(edge_ns + offset_ns, "handler sequence");
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b1, REG_IRQ_STATUS, 32'h81));
      ahb_ops.push_back(ahb_make(1'b1, REG_FLAGS, 32'h30));
      ahb_ops.push_back(ahb_make(1'b0, REG_FLAGS, 32'h0));
      meets_run_now();
      ahb_unseize();
      if (ahb_ops[0].error || ahb_ops[1].error || ahb_ops[2].error)
        fail("handler sequence answered ERROR");
      again = ahb_ops[2].rdata[5:4];
      meets_wait_not_busy("handler sequence");
      repeat (8)
        @(posedge hclk);
      reg_read(REG_IRQ_STATUS, irq_status);
      reg_read(REG_FLAGS, flags);
      kept = flags[5:4];
      rose = irq_status[7];
    endtask

    // FLAGS[4] is set by the record write and FLAGS[5] by the same write when no command waits,
    // which the interface specification does not tie to one cycle, so each bit is judged alone
    task meets_flag_clear();
      int          phase;
      real         edge_ns;
      real         before_ns;
      real         set_ns;
      real         offset_ns;
      longint      cycle;
      logic [31:0] data;
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0]  again;
      logic [1:0]  kept;
      logic [1:0]  was_kept;
      logic [1:0]  was_again;
      bit          rose;
      bit          last_quiet;
      int          kept_points [2];
      int          cleared_points [2];
      int          points;
      int          quiet_points;
      int          quiet_phases;
      int          meet_points;
      string       pattern;
      first = command_word(session_cmd[session_length - 2]);
      second = command_word(session_cmd[session_length - 1]);
      meets_choose_phases();
      progress($sformatf("FLAGS[5:4] cleared in each hclk cycle around a record write, at %0d clock phases", meets_phases.size()));
      reg_write(REG_IRQ_MASK, 32'h0);
      points = 0;
      quiet_points = 0;
      quiet_phases = 0;
      meet_points = 0;
      foreach (meets_phases[p]) begin
        phase = meets_phases[p];

        // Reference: the edge at which the second record sets IRQ_STATUS[0]
        reg_write(REG_IRQ_STATUS, 32'hFF);
        meets_push_pair(phase, first, second, edge_ns);
        watch_register(REG_IRQ_STATUS, 32'h1, 32'h1, 4000, before_ns, set_ns, cycle, data);
        reg_write(REG_IRQ_STATUS, 32'h1);
        watch_register(REG_IRQ_STATUS, 32'h1, 32'h1, 4000, before_ns, set_ns, cycle, data);
        meets_wait_not_busy("reference pair");
        offset_ns = set_ns - edge_ns;

        // The bridge takes the clear into the partition six to seven hclk cycles after the handler
        // starts, and the record reaches IRQ_STATUS[0] a few cycles after its write
        was_kept = 2'b11;
        was_again = 2'b11;
        kept_points = '{0, 0};
        cleared_points = '{0, 0};
        last_quiet = 1'b0;
        pattern = "";
        for (int step = -13; step <= -6; step++) begin
          meets_flag_point(phase, first, second, offset_ns + step * hclk_period_ns, again, kept, rose);
          points++;
          pattern = {pattern, $sformatf(" %b/%b/%0d", again, kept, rose)};
          for (int b = 0; b < 2; b++) begin
            if (kept[b]) begin
              kept_points[b]++;
              if (!was_kept[b])
                fail($sformatf("phase %0d, step %0d: FLAGS[%0d] kept after a later clear than one that removed it", phase,
                               step, 4 + b));
            end else begin
              cleared_points[b]++;
            end
          end

          // The last point that keeps a flag is the one whose clear met its set
          if (was_kept[0] && !kept[0] && was_again[0] !== 1'b1)
            fail($sformatf("phase %0d, step %0d: FLAGS[4] kept by the record write but not seen by the read again", phase,
                           step - 1));
          if (was_kept[0] && !kept[0])
            meet_points++;
          was_kept = kept;
          was_again = again;

          // A new IRQ_STATUS[7] edge means that FLAGS[5] rose after the clear
          if (rose && !kept[1])
            fail($sformatf("phase %0d, step %0d: IRQ_STATUS[7] set again but FLAGS[5] reads 0", phase, step));

          // A set at or after the clear reaches the handler by the read again or by a new edge
          if (kept[1] && !again[1] && !rose)
            fail($sformatf("phase %0d, step %0d: the record set FLAGS[5] after the clear, but neither the read again nor IRQ_STATUS[7] shows it",
                           phase, step));

          // At the meet the flag does not fall, so no new edge comes and only the read again sees it
          if (kept[1] && again[1] && !rose)
            quiet_points++;
          if (kept[1])
            last_quiet = again[1] && !rose;
        end
        if (last_quiet)
          quiet_phases++;
        progress($sformatf("phase %0d (clk_core phase %0.2f ns), FLAGS[5:4] read again / after the record / new IRQ_STATUS[7] edge per step:%s",
                           phase, real'(meets_phase_ps[p]) / 1000.0, pattern));
        for (int b = 0; b < 2; b++)
          if (kept_points[b] == 0 || cleared_points[b] == 0)
            fail($sformatf("phase %0d: the sweep did not straddle the set of FLAGS[%0d] (%0d points kept, %0d cleared)",
                           phase, 4 + b, kept_points[b], cleared_points[b]));
      end

      // Require the meet at every phase outside one arc
      if (quiet_phases < meets_phases.size() - meets_phases_in_arc)
        fail($sformatf("FLAGS[5] kept without a new IRQ_STATUS[7] edge at the last kept point of %0d of %0d phases, expected at least %0d: the clear lands in the cycle of the set at that many phases, and the interface specification keeps a set that meets its clear",
                       quiet_phases, meets_phases.size(), meets_phases.size() - meets_phases_in_arc));
      progress($sformatf("FLAGS[5] kept without a new IRQ_STATUS[7] edge at %0d points and at the last kept point of %0d phases, FLAGS[4] kept by its last point in %0d phases",
                         quiet_points, quiet_phases, meet_points));
      progress($sformatf("SWEEP flags-clear: %0d points, %0d meets, at the last kept point of %0d of %0d phases (%0d needed)",
                         points, quiet_points, quiet_phases, meets_phases.size(), meets_phases.size() - meets_phases_in_arc));
      reg_write(REG_IRQ_STATUS, 32'hFF);
      reg_write(REG_FLAGS, 32'h3F);
    endtask

    // LAST_RECORD after hresetn, until a record is written

    task meets_last_record();
      logic [31:0] last;
      int          replica;
      int          cell_index;
      int          errors;
      int          refused;
      progress("LAST_RECORD after hresetn");
      meets_wait_not_busy("before hresetn");
      reg_read(REG_LAST_RECORD, last);
      if (last[7:0] === 8'h0)
        fail("LAST_RECORD reads 0 before hresetn, so its clear cannot be seen");

      // hresetn at its minimum length, LAST_RECORD on the first transfer after it
      ahb_seize();
      @(posedge hclk);
      #(drive_ns);
      hresetn = 1'b0;
      ahb_drive_idle();
      repeat (4)
        @(posedge hclk);
      #(drive_ns);
      hresetn = 1'b1;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b0, REG_LAST_RECORD, 32'h0));
      meets_run_now();
      ahb_unseize();
      if (ahb_ops[0].error || ahb_ops[0].rdata !== 32'h0)
        fail($sformatf("LAST_RECORD in the first transfer after hresetn: %s 0x%08h, expected 0 (cell %0d before)",
                       ahb_ops[0].error ? "ERROR" : "OKAY", ahb_ops[0].rdata, last[7:0]));

      // A record of a fresh partition: one replica, a capture and one command at offset 0
      wait_power_state(STATE_OFF, 4000, "after hresetn");
      power_on();
      replica = 0;
      while (replica < 7 && !case_replica_used[replica])
        replica++;
      cell_index = int'(last[7:0]) % 255 + 1;
      reg_write(REG_REP_CTRL, 32'h1);
      errors = 0;
      for (int w = 0; w < 128; w++) begin
        batch_add_write(replica_address(0, replica, w), case_replicas[128 * replica + w]);
        if (write_batch.size() == 4 || w == 127) begin
          batch_flush(refused);
          errors += refused;
        end
      end
      if (errors != 0)
        fail($sformatf("%0d replica writes answered ERROR", errors));
      reg_write(REG_REP_CTRL, 32'h2);
      stream_gate = GATE_OPEN;
      arm_window(stream_time + 40);
      reg_write(REG_CMD, {8'h0, 12'd0, 1'b0, 3'(replica), 8'(cell_index)});
      reg_expect(REG_LAST_RECORD, 32'h0, 32'hFFFF_FFFF, "LAST_RECORD after hresetn, before any record");
      meets_wait_not_busy("the command after hresetn");
      reg_expect(REG_LAST_RECORD, 32'(cell_index), 32'hFFFF_FFFF, "LAST_RECORD after the first record since hresetn");
      wait_stream(stream_time + 20, 100000, "strobes after the record");
      reg_expect(REG_FLAGS, 32'h10, 32'h10, "FLAGS record written after the first record since hresetn");
    endtask

    // results: the register map's unnamed offsets, interrupt clears, FLAGS clears and LAST_RECORD
    task meets_results();
      meets_unnamed_offsets();
      meets_flag_clear();
      meets_irq_clear();
      meets_last_record();
    endtask

    // power: MEAS_ON written 1 while a power-down waits in STOP

    task meets_cancelled_power_down();
      logic [31:0] status;
      logic [31:0] data;
      logic [63:0] record;
      bit          error_low;
      bit          error_high;
      bit          left_on;
      int          cells [3];
      int          gain;
      longint      start;
      string       states;
      progress("power-down cancelled while it waits in STOP");
      for (int i = 0; i < 3; i++)
        cells[i] = command_cell(session_cmd[session_length - 3 + i]);
      gain = int'(gain_reset(1, 15));
      reg_write(REG_CTX_SEL, 32'hA5);
      reg_write(REG_GAIN1 + 16'h3C, 32'h1234);
      reg_write(REG_IRQ_STATUS, 32'hFF);
      for (int i = 0; i < 3; i++)
        reg_write(REG_CMD, command_word(session_cmd[session_length - 3 + i]));
      reg_read(REG_MSTATUS, data);
      if (data[0] !== 1'b1 || data[7:4] == 4'd0)
        fail($sformatf("MSTATUS 0x%04h after three commands, expected a search running and commands queued", data[15:0]));
      progress($sformatf("queue level %0d with a search running", data[7:4]));

      // MEAS_ON 0 during the update, then 1 while STOP waits for it
      reg_read(REG_STATUS, status);
      states = $sformatf("%0d", status[2:0]);
      ahb_acquire();
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b1, REG_CTRL, 32'h0));
      ahb_ops.push_back(ahb_make(1'b0, REG_MSTATUS, 32'h0));
      ahb_ops.push_back(ahb_make(1'b0, REG_STATUS, 32'h0));
      ahb_ops.push_back(ahb_make(1'b1, REG_CTRL, 32'h1));
      ahb_ops.push_back(ahb_make(1'b0, REG_STATUS, 32'h0));
      ahb_execute(1'b0);
      ahb_release();
      if (ahb_ops[2].rdata[2:0] !== 3'd5 || ahb_ops[4].rdata[2:0] !== 3'd5)
        fail($sformatf("power state %0d after MEAS_ON 0 and %0d after MEAS_ON 1, expected STOP (5) for both",
                       ahb_ops[2].rdata[2:0], ahb_ops[4].rdata[2:0]));
      if (!ahb_ops[1].error)
        fail("measurement read behind the power-down request answered OKAY, expected ERROR");

      // STOP returns to ON and passes no other state
      states = {states, $sformatf(" %0d %0d", ahb_ops[2].rdata[2:0], ahb_ops[4].rdata[2:0])};
      left_on = 1'b0;
      start = hclk_cycle;
      reg_read(REG_STATUS, status);
      while (status[2:0] == 3'd5) begin
        if (pwr_req !== 1'b1)
          left_on = 1'b1;
        if (hclk_cycle - start > 20000)
          abort_run("the cancelled power-down never left STOP");
        reg_read(REG_STATUS, status);
      end
      states = {states, $sformatf(" %0d", status[2:0])};
      start = hclk_cycle - start;
      repeat (200) begin
        @(posedge hclk);
        if (pwr_req !== 1'b1)
          left_on = 1'b1;
      end
      reg_read(REG_STATUS, data);
      if (status[2:0] != 3'd4 || data[2:0] != 3'd4)
        fail($sformatf("power state %0d on leaving STOP and %0d 200 cycles later, expected ON (4)", status[2:0], data[2:0]));
      if (left_on)
        fail("pwr_req fell during the cancelled power-down");
      progress($sformatf("power states seen: %s, ON again %0d hclk cycles after MEAS_ON 1", states, start));

      // No IRQ_STATUS[5], and every register, the queue and the contexts kept
      check_irq_status(32'h0, 32'h20, "IRQ_STATUS[5] after a cancelled power-down");
      reg_expect(REG_CTX_SEL, 32'hA5, 32'hFFFF_FFFF, "CTX_SEL after a cancelled power-down");
      reg_expect(REG_GAIN1 + 16'h3C, 32'h1234, 32'hFFFF_FFFF, "GAIN1[15] after a cancelled power-down");
      reg_expect(REG_REP_CTRL, 32'h2, 32'h7, "REP_CTRL after a cancelled power-down");
      reg_expect(REG_NORM_SHIFT, 32'(case_norm_shift), 32'hFFFF_FFFF, "NORM_SHIFT after a cancelled power-down");
      meets_wait_not_busy("queued commands after a cancelled power-down");
      reg_expect(REG_LAST_RECORD, 32'(cells[2]), 32'hFF, "LAST_RECORD after the queued commands");
      reg_read(REG_MSTATUS, data);
      if (data[7:4] !== 4'd0)
        fail($sformatf("queue level %0d after the queued commands ended", data[7:4]));
      foreach (cells[i]) begin
        read_record(cells[i], record, error_low, error_high);
        if (error_low || error_high || record[58] !== 1'b0)
          fail($sformatf("record of cell %0d after the cancelled power-down: errors %0d %0d, first-update bit %0d, expected a tracked update",
                         cells[i], error_low, error_high, record[58]));
        shadow[cells[i]] = record;
      end
      reg_write(REG_GAIN1 + 16'h3C, 32'(gain));
      reg_write(REG_CTX_SEL, 32'h0);
      reg_write(REG_FLAGS, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'hFF);
    endtask

    // mbist: no IRQ_STATUS[5] when MBIST returns the domain from STOP to ON
    task meets_mbist_return();
      check_irq_status(32'h0, 32'h20, "IRQ_STATUS[5] after MBIST returned the domain from STOP to ON");
    endtask

    // mbist: requests while a test runs, the status kept until a test starts, and trst_n in a power-up

    real meets_start_ns = -1.0;
    real meets_second_start_ns = -1.0;

    // From Pause-DR, enter Run-Test/Idle with MBIST_START at the fourth tck edge after the test's start.
    // The acknowledge of the start reaches the TAP through two tck flip-flops and is withdrawn only
    // after the request has fallen, so a request at the third to fifth edge meets it.
    task meets_request_in_window(output real request_ns);
      real rise_ns;
      real target_ns;
      @(posedge tck);
      rise_ns = $realtime;
      target_ns = -1.0;
      forever begin
        @(negedge tck);
        if (meets_seen_ns > 0.0) begin
          target_ns = rise_ns + tck_period_ns * ($ceil((meets_seen_ns - rise_ns) / tck_period_ns + 0.001) + 1.0);
          if ($realtime + tck_period_ns / 2.0 > target_ns - 0.01)
            break;
        end
        tms = 1'b0;
        @(posedge tck);
      end
      if ($realtime + tck_period_ns / 2.0 > target_ns + 0.01)
        fail("the request in the acknowledge window could not be placed");

      // Exit2-DR, Update-DR, then Run-Test/Idle
      tms = 1'b1;
      @(posedge tck);
      @(negedge tck);
      tms = 1'b1;
      @(posedge tck);
      @(negedge tck);
      tms = 1'b0;
      @(posedge tck);
      request_ns = $realtime;
    endtask

    task meets_mbist_requests();
      logic [17:0] tap_status;
      logic [31:0] status;
      real         first_end_ns;
      real         request_ns;
      real         third_ns;
      real         kept_ns;
      logic [17:0] kept_status;
      int          polls;
      progress("MBIST requested with the previous result passed: status kept until the start");
      meets_start_ns = -1.0;
      meets_second_start_ns = -1.0;
      meets_seen_ns = -1.0;
      reg_write(REG_IRQ_STATUS, 32'hFF);
      reg_expect(REG_STATUS, 32'h30, 32'h3F, "STATUS before the request (OFF, previous test passed)");
      ack_rise_delay = 400;
      fork
        // TAP: request, read MBIST_STAT before the start, request again while the test runs
        begin
          tap_request_mbist();
          tap_read_mbist_stat(tap_status);
          kept_status = tap_status;
          kept_ns = $realtime;
          polls = 0;
          while (tap_status[16] !== 1'b0) begin
            polls++;
            if (polls > 20)
              abort_run("MBIST_STAT done never read 0 after the request");
            tap_read_mbist_stat(tap_status);
          end
          if (tap_status !== 18'h0)
            fail($sformatf("MBIST_STAT shifts out 0x%05h once done reads 0, expected 0", tap_status));

          // Request again 2,500 clk_core cycles into the test, well inside its clk_core part
          while (meets_start_ns < 0.0 || $realtime < meets_start_ns + 2500.0 * core_period_ns)
            @(posedge tck);
          if (kept_ns > meets_start_ns)
            fail("MBIST started before MBIST_STAT could be read, so the kept result is not seen");
          else if (kept_status !== {2'b11, 16'h0})
            fail($sformatf("MBIST_STAT shifts out 0x%05h before the requested test starts, the previous test gave 0x%05h",
                           kept_status, {2'b11, 16'h0}));
          tap_request_mbist();
          progress("second MBIST request made while the test runs");
          tap_step(1'b1);
          tap_step(1'b0);
          tap_step(1'b1);
          tap_step(1'b0);
          meets_request_in_window(request_ns);
          progress($sformatf("third MBIST request %0.1f ns after the second test started", request_ns - meets_second_start_ns));

          // The TAP procedure: done reads 1 again with the new result
          polls = 0;
          tap_read_mbist_stat(tap_status);
          while (tap_status[16] !== 1'b1) begin
            polls++;
            if (polls > 400)
              abort_run("MBIST_STAT done never read 1 after the second test");
            repeat (32)
              @(posedge tck);
            tap_read_mbist_stat(tap_status);
          end
          if (tap_status !== {2'b11, 16'h0})
            fail($sformatf("MBIST_STAT shifts out 0x%05h after the second test, expected 0x%05h", tap_status, {2'b11, 16'h0}));
        end

        // Bus: the previous result until the start, cleared at the start, and two starts
        begin
          repeat (40)
            @(posedge hclk);
          meets_watch(REG_STATUS, 32'h8, 32'h8, 32'h30, 32'h30, 4000, "STATUS before the requested test starts",
                      meets_start_ns, status);
          if (meets_start_ns < 0.0)
            abort_run("the requested test did not start");
          if (status[5:4] !== 2'b00)
            fail($sformatf("STATUS 0x%02h in the first read that shows the test running, done and passed must be cleared",
                           status[7:0]));
          ack_rise_delay = 12;
          reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF, "BIST_RESULT once the test runs");
          while ($realtime < meets_start_ns + mbist_done_ns - 100.0 * hclk_period_ns)
            @(posedge hclk);
          meets_watch(REG_STATUS, 32'h18, 32'h10, 32'h38, 32'h08, 400, "STATUS at the end of the first test",
                      first_end_ns, status);
          if (first_end_ns < 0.0)
            abort_run("the first test did not end when expected");
          if (status[5:4] !== 2'b11)
            fail($sformatf("STATUS 0x%02h at the end of the first test, expected done and passed", status[7:0]));
          meets_seen_ns = -1.0;
          meets_watch(REG_STATUS, 32'h8, 32'h8, 32'h38, 32'h30, 40, "STATUS between the two tests",
                      meets_second_start_ns, status, 1'b1);
          if (meets_second_start_ns < 0.0)
            fail("the request made while the first test ran was not served by a second test");
          else
            progress($sformatf("second test started %0d hclk cycles after the first ended",
                               longint'((meets_second_start_ns - first_end_ns) / hclk_period_ns)));
          if (meets_second_start_ns > 0.0 && status[5:4] !== 2'b00)
            fail($sformatf("STATUS 0x%02h at the start of the second test, done and passed must be cleared", status[7:0]));
          while ($realtime < meets_second_start_ns + mbist_done_ns - 100.0 * hclk_period_ns)
            @(posedge hclk);
          meets_watch(REG_STATUS, 32'h18, 32'h10, 32'h38, 32'h08, 400, "STATUS at the end of the second test",
                      first_end_ns, status);
          if (first_end_ns < 0.0)
            abort_run("the second test did not end when expected");

          // The request in the acknowledge window is ignored, so no third test follows
          meets_watch(REG_STATUS, 32'h8, 32'h8, 32'h0, 32'h0, 300, "STATUS after the second test", third_ns, status);
          if (third_ns > 0.0)
            fail("a request made while the TAP saw the acknowledge of the second test started a third test");
        end
      join
      wait_power_state(STATE_OFF, 20000, "after the two tests with MEAS_ON at 0");
      check_irq_status(32'h40, 32'h40, "IRQ_STATUS MBIST done after the two tests");
      reg_write(REG_IRQ_STATUS, 32'hFF);
    endtask

    // trst_n once an MBIST request has started a power-up: the power-up completes, then the domain
    // powers down again. The slow switch keeps the two IRQ_STATUS[5] sets apart.
    task meets_trst_in_power_up();
      logic [31:0] status;
      logic [31:0] data;
      real         set_ns;
      real         second_ns;
      longint      start;
      progress("trst_n after an MBIST request started a power-up, MEAS_ON at 0");
      reg_write(REG_IRQ_STATUS, 32'hFF);
      reg_read(REG_STATUS, status);
      ack_fall_delay = 400;
      tap_request_mbist();
      start = hclk_cycle;
      while (pwr_req !== 1'b1) begin
        @(posedge hclk);
        if (hclk_cycle - start > 2000)
          abort_run("the MBIST request did not start a power-up");
      end
      tap_reset_pin(2);
      reg_read(REG_STATUS, data);
      if (data[2:0] == 3'd4 || data[2:0] == 3'd0)
        fail($sformatf("power state %0d after trst_n, the power-up had already ended", data[2:0]));
      meets_watch(REG_IRQ_STATUS, 32'h20, 32'h20, 32'h0, 32'h0, 4000, "IRQ_STATUS at the power-up", set_ns, data);
      reg_write(REG_IRQ_STATUS, 32'h20);
      reg_read(REG_STATUS, data);
      if (set_ns < 0.0)
        fail("the power-up started for the withdrawn request never reached ON");
      if (data[2:0] == 3'd0)
        fail("the domain was already OFF when the first IRQ_STATUS[5] was cleared, so the two sets are not told apart");
      meets_watch(REG_IRQ_STATUS, 32'h20, 32'h20, 32'h0, 32'h0, 4000, "IRQ_STATUS at the power-down", second_ns, data);
      if (second_ns < 0.0)
        fail("IRQ_STATUS[5] was set once, the domain must also be powered down again");
      ack_fall_delay = 12;
      wait_power_state(STATE_OFF, 4000, "after the withdrawn request");
      reg_read(REG_STATUS, data);
      if (data[5:3] !== status[5:3])
        fail($sformatf("STATUS 0x%02h after the withdrawn request, 0x%02h before it: no test may run", data[7:0], status[7:0]));
      check_irq_status(32'h0, 32'h40, "IRQ_STATUS MBIST done after the withdrawn request");
      progress($sformatf("IRQ_STATUS[5] set at the power-up and again %0d hclk cycles later at OFF",
                         longint'((second_ns - set_ns) / hclk_period_ns)));
      reg_write(REG_IRQ_STATUS, 32'hFF);
    endtask

    task meets_mbist();
      meets_mbist_requests();
      meets_trst_in_power_up();
    endtask
