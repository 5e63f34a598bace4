// Pulse time, results reads and time words across resets

    // resets: a record written after core_rst_n and before the next pulse capture

    // Acquisition record of a case command against a pulse time of 0, from the case's peak
    function logic [63:0] record_without_pulse(input int command, input longint window_time);
      longint      z;
      longint      frames;
      longint      phase;
      logic [63:0] record;
      int          lag;
      int          fraction;
      lag = int'(case_peaks[command][19:12]);
      fraction = int'($signed(case_peaks[command][11:4]));
      z = (64 * (window_time + command_offset(command) + lag) + fraction) & MASK_48;
      frames = frame_count(signed48(z));
      phase = signed48(z) - frames * FRAME_LENGTH;
      record = case_records[command];
      record[24:0] = 25'(phase);
      record[31:25] = 7'(frames);
      record[56:32] = 25'(phase < FRAME_LENGTH / 2 ? phase : phase - FRAME_LENGTH);
      return record;
    endfunction

    // The pulse captured before the reset must not reach T, which is 0 until the next capture.
    // The replica words survive the core reset in their SRAM, so only LOADED_A is set again.
    task record_before_pulse();
      int          command;
      int          cell_index;
      longint      start;
      longint      began;
      logic [63:0] record;
      logic [63:0] expected;
      logic [31:0] data;
      bit          error;
      bit          error_low;
      bit          error_high;
      longint      pulse_count;
      int          pulse_cycles;
      bit          captured;
      // Pick the acquisition of window 0 whose span is written first
      command = -1;
      for (int n = 0; n < case_commands_per_window; n++)
        if (case_records[n][58] === 1'b1 && (command < 0 || command_offset(n) < command_offset(command)))
          command = n;
      if (case_pps_k == 0 || !case_has_peaks || command < 0)
        abort_run($sformatf("case %s: the record before a pulse needs a pulse at nonzero k and an acquisition with its peak",
                            case_name));
      cell_index = command_cell(command);
      progress($sformatf("record of cell %0d after core_rst_n, before any pulse (the pulse before it had k %0d)",
                         cell_index, case_pps_k));

      // Replay window 0 without its pulse
      stream_gate = stream_time;
      session_shift = replay_shift();
      stream_shift = session_shift;
      stream_from_case = 1'b1;
      reg_write(REG_REP_CTRL, 32'h2);
      reg_write(REG_NORM_SHIFT, 32'(case_norm_shift));
      reg_write(REG_DRIFT_SHIFT, 32'(case_drift_shift));
      reg_write(REG_IRQ_STATUS, 32'h1);
      start = window_start(0);
      arm_window(start);
      stream_gate = start + command_offset(command) + 400;
      ahb_write(REG_CMD, command_word(command), error);
      if (error)
        fail($sformatf("CMD write for cell %0d after the core reset answered ERROR", cell_index));

      // Wait for the record write
      began = hclk_cycle;
      reg_read(REG_IRQ_STATUS, data);
      while (data[0] !== 1'b1) begin
        if (hclk_cycle - began > 20000)
          abort_run($sformatf("no record of cell %0d within 20000 hclk cycles after the core reset", cell_index));
        repeat (16)
          @(posedge hclk);
        reg_read(REG_IRQ_STATUS, data);
      end
      reg_write(REG_IRQ_STATUS, 32'h1);
      stream_gate = stream_time;

      // No pulse may have been captured, and the record must be the one for T = 0
      read_pulse_capture(pulse_count, pulse_cycles, captured);
      if (captured)
        fail("PPS_PHASE[8] reads 1 before any pulse after the core reset");
      read_record(cell_index, record, error_low, error_high);
      expected = record_without_pulse(command, start);
      if (error_low || error_high)
        fail($sformatf("record of cell %0d after the core reset answered ERROR", cell_index));
      else if (record !== expected) begin
        fail($sformatf("record of cell %0d written after the core reset and before any pulse reads 0x%016h, T = 0 gives 0x%016h",
                       cell_index, record, expected));
        $display("    got      %s", describe_record(record));
        $display("    expected %s", describe_record(expected));
      end else begin
        progress($sformatf("record of cell %0d is the one for T = 0: %s", cell_index, describe_record(record)));
      end
      shadow[cell_index] = record;
      shadow_known[cell_index] = 1'b1;
    endtask

    // resets: a bridge read met by core_rst_n around its acknowledge

    localparam logic [31:0] BRIDGE_PATTERN = 32'hC3A5_5A3C;

    // One read of WIN_START_LO from an aligned edge, met by core_rst_n after delay clk_core edges (none if negative).
    // Returns the edge at which the master took the response.
    task bridge_read_point(input int delay, output bit error, output logic [31:0] data, output real address_ns,
                           output real end_ns, output real reset_ns);
      ahb_seize();

      // Let the handshake of the write before it end, so that every read starts alike
      repeat (8)
        @(posedge hclk);
      align_clocks();
      #(drive_ns);
      reset_ns = -1.0;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b0, REG_WIN_START_LO, 32'h0));
      fork
        ahb_execute(1'b1);
        if (delay >= 0) begin
          repeat (delay)
            @(posedge clk_core);
          core_reset(16);
          reset_ns = core_reset_ns;
        end
      join
      error = ahb_ops[0].error;
      data = ahb_ops[0].rdata;
      address_ns = ahb_ops[0].address_ns;
      end_ns = ahb_ops[0].address_ns + hclk_period_ns * (ahb_ops[0].wait_states + 1);
      ahb_unseize();
    endtask

    // Write the pattern that the bridge reads return. A write that meets a core reset still in progress is
    // answered ERROR and leaves the reset value, so the answer is checked here rather than tolerated.
    task bridge_pattern_write(input string when);
      bit error;
      ahb_write(REG_WIN_START_LO, BRIDGE_PATTERN, error);
      if (error)
        fail($sformatf("write of 0x%08h to WIN_START_LO %s answered ERROR", BRIDGE_PATTERN, when));
    endtask

    // ERROR exactly when core_rst_n falls before the hclk edge at which the AHB slave takes the acknowledge,
    // which is one cycle before the master sees the OKAY of a read without a reset
    task bridge_core_reset_sweep();
      real         reference_ns;
      real         take_ns;
      real         address_ns;
      real         end_ns;
      real         reset_ns;
      real         asserted_ns;
      real         last_error_ns;
      real         first_okay_ns;
      logic [31:0] data;
      bit          error;
      int          okay_points;
      int          error_points;
      int          edge_points;
      bit          passed_end;
      tolerate_errors = 1'b1;

      // The read without a reset, twice, ends at the same edge
      bridge_pattern_write("ahead of the bridge read sweep");
      bridge_read_point(-1, error, data, address_ns, end_ns, reset_ns);
      reference_ns = end_ns - address_ns;
      if (error || data !== BRIDGE_PATTERN)
        fail($sformatf("bridge read of WIN_START_LO without a reset: error %0d, data 0x%08h, 0x%08h was written", error, data,
                       BRIDGE_PATTERN));
      bridge_read_point(-1, error, data, address_ns, end_ns, reset_ns);
      if (error || data !== BRIDGE_PATTERN || !same_ns(end_ns - address_ns, reference_ns))
        fail($sformatf("bridge read repeated: error %0d, data 0x%08h, ended %0.1f ns after its address phase, the first %0.1f ns",
                       error, data, end_ns - address_ns, reference_ns));
      take_ns = reference_ns - hclk_period_ns;
      progress($sformatf("bridge read without a reset: OKAY %0.1f ns after its address phase, acknowledge taken at %0.1f ns",
                         reference_ns, take_ns));

      // core_rst_n in each clk_core cycle from the address phase to past the end
      okay_points = 0;
      error_points = 0;
      edge_points = 0;
      first_okay_ns = -1.0;
      last_error_ns = -1.0;
      passed_end = 1'b0;
      for (int delay = 0; delay < 64 && !passed_end; delay++) begin
        bridge_pattern_write($sformatf("ahead of core_rst_n %0d cycles into a bridge read", delay));
        bridge_read_point(delay, error, data, address_ns, end_ns, reset_ns);
        asserted_ns = reset_ns - address_ns;
        passed_end = asserted_ns > reference_ns + hclk_period_ns;
        if (error) begin
          error_points++;
          last_error_ns = asserted_ns;
        end else begin
          okay_points++;
          if (first_okay_ns < 0.0)
            first_okay_ns = asserted_ns;
        end

        // A reset on the edge itself may give either answer, but an OKAY carries the data
        if (asserted_ns < take_ns - 0.01) begin
          if (!error)
            fail($sformatf("bridge read met by core_rst_n %0d cycles in, asserted %0.1f ns after the address phase and before the acknowledge is taken at %0.1f ns, answered OKAY with 0x%08h",
                           delay, asserted_ns, take_ns, data));
        end else if (asserted_ns > take_ns + 0.01) begin
          if (error)
            fail($sformatf("bridge read met by core_rst_n %0d cycles in, asserted %0.1f ns after the address phase and after the acknowledge was taken at %0.1f ns, answered ERROR",
                           delay, asserted_ns, take_ns));
        end else begin
          edge_points++;
        end
        if (!error && (data !== BRIDGE_PATTERN || !same_ns(end_ns - address_ns, reference_ns)))
          fail($sformatf("bridge read met by core_rst_n %0d cycles in (asserted %0.1f ns after the address phase) answered OKAY with 0x%08h at %0.1f ns, the partition holds 0x%08h and the read ends at %0.1f ns",
                         delay, asserted_ns, data, end_ns - address_ns, BRIDGE_PATTERN, reference_ns));
        recover_from_core_reset();
      end
      if (!passed_end || okay_points == 0 || error_points == 0)
        fail($sformatf("the core reset sweep of a bridge read gave %0d OKAY and %0d ERROR points, both must occur", okay_points,
                       error_points));
      progress($sformatf("core_rst_n swept across a bridge read: ERROR up to an assertion %0.1f ns after the address phase, OKAY from %0.1f ns (%0d and %0d points, %0d on the edge)",
                         last_error_ns, first_okay_ns, error_points, okay_points, edge_points));
      progress($sformatf("SWEEP bridge-core-reset: %0d points, %0d meets on the edge of the acknowledge (%0d ERROR, %0d OKAY)",
                         error_points + okay_points, edge_points, error_points, okay_points));
      tolerate_errors = 1'b0;
    endtask


    // resets: clock phases and the core reset's latency at the hclk side

    longint clock_phase_ps = -1;

    // Current time in ps. Verilator 5.046 rounds $realtime to the time unit when it is multiplied directly, so it
    // is taken into a real variable first.
    function longint realtime_ps();
      real now_ns;
      now_ns = $realtime;
      return longint'(now_ns * 1000.0);
    endfunction

    // Compare two spans of time to the picosecond
    function bit same_ns(input real first_ns, input real second_ns);
      return longint'(first_ns * 1000.0) == longint'(second_ns * 1000.0);
    endfunction

    // Common repeat of clk_core and hclk in ps, after which their edges fall at the same phase again
    function longint core_hclk_repeat_ps();
      longint core_ps;
      longint hclk_ps;
      longint a;
      longint b;
      longint t;
      core_ps = longint'(core_period_ns * 1000.0);
      hclk_ps = longint'(hclk_period_ns * 1000.0);
      a = core_ps;
      b = hclk_ps;
      while (b != 0) begin
        t = a % b;
        a = b;
        b = t;
      end
      return core_ps / a * hclk_ps;
    endfunction

    // Wait for an hclk edge at the same phase against clk_core as the first one taken
    task align_clocks();
      longint repeat_ps;
      repeat_ps = core_hclk_repeat_ps();
      @(posedge hclk);
      if (clock_phase_ps < 0)
        clock_phase_ps = realtime_ps() % repeat_ps;
      while (realtime_ps() % repeat_ps != clock_phase_ps)
        @(posedge hclk);
    endtask

    // Time from core_rst_n to the first read of STATUS that shows bit 6, at one phase
    task core_reset_latency(input int delay, output real latency_ns);
      real         before_ns;
      real         match_ns;
      longint      match_cycle;
      logic [31:0] data;
      align_clocks();

      // Start the reads five clk_core edges ahead of the reset, so that 40 of them reach STATUS[6] at any delay
      fork
        begin
          repeat (delay - 5)
            @(posedge clk_core);
          watch_register(REG_STATUS, 32'h40, 32'h40, 40, before_ns, match_ns, match_cycle, data);
        end
        begin
          repeat (delay)
            @(posedge clk_core);
          core_reset(16);
        end
      join
      if (before_ns < 0.0 || match_ns - before_ns > hclk_period_ns + 0.01)
        fail($sformatf("STATUS[6] latency: reads before the match at %0.1f and %0.1f ns are not back to back", before_ns,
                       match_ns));
      latency_ns = match_ns - core_reset_ns;
      recover_from_core_reset();
    endtask

    // resets: a results read met by core_rst_n around its grant

    // One low-word read of a record from an aligned edge plus shift hclk cycles, met by core_rst_n after delay
    // clk_core edges (none if negative)
    task results_read_point(input int cell_index, input int shift, input int delay, output bit error,
                            output logic [31:0] data, output real address_ns, output real end_ns, output real reset_ns);
      ahb_seize();
      align_clocks();
      repeat (shift)
        @(posedge hclk);
      #(drive_ns);
      reset_ns = -1.0;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b0, record_address(cell_index), 32'h0));
      fork
        ahb_execute(1'b1);
        if (delay >= 0) begin
          repeat (delay)
            @(posedge clk_core);
          core_reset(16);
          reset_ns = core_reset_ns;
        end
      join
      error = ahb_ops[0].error;
      data = ahb_ops[0].rdata;
      address_ns = ahb_ops[0].address_ns;
      end_ns = ahb_ops[0].address_ns + hclk_period_ns * (ahb_ops[0].wait_states + 1);
      ahb_unseize();
    endtask

    // Position of an instant within the common period of clk_core and hclk
    function longint clock_phase_of(input real at_ns);
      return longint'(at_ns * 1000.0) % core_hclk_repeat_ps();
    endfunction

    // First edge of a clock after an instant, strictly later, from one earlier edge and the period, in ps.
    // An edge at the same instant samples the value from before it, as the design's flops do.
    function longint edge_after_ps(input longint edge_ps, input longint period_ps, input longint after_ps);
      longint next_ps;
      next_ps = edge_ps + (after_ps - edge_ps) / period_ps * period_ps;
      while (next_ps <= after_ps)
        next_ps += period_ps;
      return next_ps;
    endfunction

    // Grant and end of a low-word read without a reset, in ps, from the edge that ends its address phase. The
    // request leaves at the next hclk edge and passes two clk_core stages, the clk_core side grants port B at its
    // third edge, the grant passes two hclk stages and is taken at the third hclk edge, and the data phase ends
    // at the fourth hclk edge after that.
    function void results_read_rule(input longint address_ps, input longint core_edge_ps, input longint hclk_edge_ps,
                                    output longint core_grant_ps, output longint grant_ps, output longint end_ps);
      longint core_ps;
      longint hclk_ps;
      core_ps = longint'(core_period_ns * 1000.0);
      hclk_ps = longint'(hclk_period_ns * 1000.0);
      core_grant_ps = edge_after_ps(core_edge_ps, core_ps, address_ps + hclk_ps) + 2 * core_ps;
      grant_ps = edge_after_ps(hclk_edge_ps, hclk_ps, core_grant_ps) + 2 * hclk_ps;
      end_ps = grant_ps + 4 * hclk_ps;
    endfunction

    task results_core_reset_sweep(input int cell_index);
      real         latency [longint];
      real         measured_ns;
      real         reference_ns;
      real         grant_ns;
      real         address_ns;
      real         end_ns;
      real         reset_ns;
      real         seen_ns;
      real         shortest_ns;
      real         longest_ns;
      logic [31:0] expected;
      logic [31:0] data;
      bit          error;
      int          okay_points;
      int          error_points;
      int          granted_points;
      bit          passed_end;
      longint      repeat_ps;
      longint      hclk_ps;
      longint      core_edge_ps;
      longint      hclk_edge_ps;
      longint      address_ps;
      longint      core_grant_ps;
      longint      grant_ps;
      longint      rule_end_ps;
      int          core_phases;
      int          hclk_phases;
      int          cycles;
      int          rule_cycles;
      int          length_points;
      int          mismatches;
      string       phases [int];
      expected = shadow[cell_index][31:0];
      repeat_ps = core_hclk_repeat_ps();
      hclk_ps = longint'(hclk_period_ns * 1000.0);
      core_phases = int'(repeat_ps / longint'(core_period_ns * 1000.0));
      hclk_phases = int'(repeat_ps / hclk_ps);
      tolerate_errors = 1'b1;

      // Require an empty queue, so that no record write is deferred
      reg_expect(REG_STATUS, 32'h0, 32'h80, "STATUS[7] before the core reset sweep of a results read");

      // Measure the synchronized reset's latency at each clk_core phase of the repeat.
      // Delays that differ by less than the repeat's clk_core cycles assert the reset at different phases.
      shortest_ns = real'(repeat_ps);
      longest_ns = 0.0;
      for (int delay = 5; delay < 5 + core_phases; delay++) begin
        core_reset_latency(delay, measured_ns);
        latency[clock_phase_of(core_reset_ns)] = measured_ns;
        if (measured_ns < shortest_ns)
          shortest_ns = measured_ns;
        if (measured_ns > longest_ns)
          longest_ns = measured_ns;
      end
      if (latency.num() != core_phases)
        fail($sformatf("STATUS[6] latency measured at %0d phases of core_rst_n, the %0.1f ns repeat has %0d", latency.num(),
                       real'(repeat_ps) / 1000.0, core_phases));
      progress($sformatf("SWEEP core-reset-latency: %0d points, one at each clk_core phase of the %0.1f ns repeat, STATUS[6] set %0.1f to %0.1f ns after core_rst_n",
                         latency.num(), real'(repeat_ps) / 1000.0, shortest_ns, longest_ns));

      // Take one edge of each clock for the grant rule
      @(posedge clk_core);
      core_edge_ps = realtime_ps();
      @(posedge hclk);
      hclk_edge_ps = realtime_ps();

      // Read without a reset at every hclk phase of the repeat, and once more at the sweep's own
      length_points = 0;
      mismatches = 0;
      for (int shift = 0; shift <= hclk_phases; shift++) begin
        results_read_point(cell_index, shift % hclk_phases, -1, error, data, address_ns, end_ns, reset_ns);
        address_ps = longint'(address_ns * 1000.0);
        results_read_rule(address_ps, core_edge_ps, hclk_edge_ps, core_grant_ps, grant_ps, rule_end_ps);
        cycles = $rtoi((end_ns - address_ns) / hclk_period_ns + 0.5);
        rule_cycles = int'((rule_end_ps - address_ps) / hclk_ps);
        length_points++;
        if (error || data !== expected)
          fail($sformatf("results read of cell %0d without a reset: error %0d, data 0x%08h, 0x%08h was written", cell_index,
                         error, data, expected));
        if (cycles != rule_cycles) begin
          mismatches++;
          fail($sformatf("results read without a reset at hclk phase %0d of %0d took %0d hclk cycles from its address phase, the grant rule gives %0d (clk_core grant %0.1f ns and grant at the hclk edge %0.1f ns after the address phase)",
                         shift % hclk_phases, hclk_phases, cycles, rule_cycles, real'(core_grant_ps - address_ps) / 1000.0,
                         real'(grant_ps - address_ps) / 1000.0));
        end
        if (shift < hclk_phases)
          phases[cycles] = phases.exists(cycles) ? $sformatf("%s %0d", phases[cycles], shift) : $sformatf("%0d", shift);
        if (shift == 0)
          reference_ns = end_ns - address_ns;
      end
      if (!same_ns(end_ns - address_ns, reference_ns))
        fail($sformatf("results read repeated ended %0.1f ns after its address phase, the first %0.1f ns", end_ns - address_ns,
                       reference_ns));
      foreach (phases[length])
        progress($sformatf("results read without a reset: %0d hclk cycles from its address phase at hclk phases %s of %0d",
                           length, phases[length], hclk_phases));
      progress($sformatf("SWEEP results-read-lengths: %0d points, %0d lengths unlike the grant rule, at each hclk phase of the %0.1f ns repeat and once more at phase 0",
                         length_points, mismatches, real'(repeat_ps) / 1000.0));
      grant_ns = reference_ns - 4.0 * hclk_period_ns;
      progress($sformatf("results read without a reset: OKAY %0.1f ns after its address phase, grant at %0.1f ns",
                         reference_ns, grant_ns));

      // Sweep core_rst_n from the address phase to past the end
      okay_points = 0;
      error_points = 0;
      granted_points = 0;
      passed_end = 1'b0;
      for (int delay = 0; delay < 64 && !passed_end; delay++) begin
        results_read_point(cell_index, 0, delay, error, data, address_ns, end_ns, reset_ns);
        if (!latency.exists(clock_phase_of(reset_ns))) begin
          fail($sformatf("no STATUS[6] latency measured at the phase of core_rst_n %0d cycles into a results read", delay));
          recover_from_core_reset();
          break;
        end
        seen_ns = reset_ns + latency[clock_phase_of(reset_ns)] - address_ns;
        passed_end = seen_ns > reference_ns + 2.0 * hclk_period_ns;
        if (seen_ns >= grant_ns - 0.01) begin
          if (seen_ns < reference_ns)
            granted_points++;
          if (error || data !== expected || !same_ns(end_ns - address_ns, reference_ns))
            fail($sformatf("results read met by core_rst_n %0d cycles in (synchronized reset %0.1f ns after the address phase, grant at %0.1f ns) answered %s with 0x%08h at %0.1f ns, expected OKAY with 0x%08h at %0.1f ns",
                           delay, seen_ns, grant_ns, error ? "ERROR" : "OKAY", data, end_ns - address_ns, expected,
                           reference_ns));
          else
            okay_points++;
        end else begin
          if (!error)
            fail($sformatf("results read met by core_rst_n %0d cycles in answered OKAY, the synchronized reset rose %0.1f ns after the address phase, before the grant at %0.1f ns",
                           delay, seen_ns, grant_ns));
          else
            error_points++;
        end
        wait_core_reset_seen(1'b0, 400);
        check_known_record(cell_index, "after the core reset in a results read");
      end
      if (!passed_end || granted_points == 0 || error_points == 0)
        fail($sformatf("the core reset sweep of a results read gave %0d ERROR points, %0d OKAY points and %0d granted in flight",
                       error_points, okay_points, granted_points));
      progress($sformatf("core_rst_n swept across a results read: ERROR before the grant at %0.1f ns, OKAY from it (%0d and %0d points, %0d in flight)",
                         grant_ns, error_points, okay_points, granted_points));
      progress($sformatf("SWEEP results-core-reset: %0d points, %0d meets of a granted read in flight (%0d ERROR, %0d OKAY)",
                         error_points + okay_points, granted_points, error_points, okay_points));
      tolerate_errors = 1'b0;
    endtask

    // gnss: TIME_HI, PPS_HI and PPS_PHASE through hresetn and core_rst_n

    task expect_time_words(input logic [31:0] time_high, input logic [31:0] pps_high, input logic [31:0] phase,
                           input string when);
      reg_expect(REG_TIME_HI, time_high, 32'hFFFF_FFFF, $sformatf("TIME_HI %s", when));
      reg_expect(REG_PPS_HI, pps_high, 32'hFFFF_FFFF, $sformatf("PPS_HI %s", when));
      reg_expect(REG_PPS_PHASE, phase, 32'hFFFF_FFFF, $sformatf("PPS_PHASE %s", when));
    endtask

    task time_words_through_resets();
      logic [31:0] time_high;
      logic [31:0] pps_high;
      logic [31:0] phase;
      logic [31:0] data;

      // A pulse at k = 5, so that PPS_PHASE holds more than its reset value
      stream_mode = 2;
      stream_spacing = 12;
      repeat (30)
        core_tick();
      while (last_strobe_cycle != core_cycle)
        core_tick();
      pps_width = 3;
      pps_rise_cycle = core_cycle + 4;
      wait (core_cycle > pps_rise_cycle + pps_width);
      check_one_pulse("pulse ahead of the resets of the time words");
      stream_mode = 0;
      reg_read(REG_PPS_LO, data);
      reg_read(REG_PPS_HI, pps_high);
      reg_read(REG_PPS_PHASE, phase);
      reg_read(REG_TIME_LO, data);
      reg_read(REG_TIME_HI, time_high);
      if (phase !== 32'h105)
        fail($sformatf("PPS_PHASE reads 0x%08h after a pulse at k 5, expected 0x00000105", phase));

      // hresetn alone: all three read 0 in the first cycles after it, until a snapshot of their own kind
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
      ahb_ops.push_back(ahb_make(1'b0, REG_TIME_HI, 32'h0));
      ahb_ops.push_back(ahb_make(1'b0, REG_PPS_HI, 32'h0));
      ahb_ops.push_back(ahb_make(1'b0, REG_PPS_PHASE, 32'h0));
      ahb_execute(1'b1);
      if (ahb_ops[0].error || ahb_ops[1].error || ahb_ops[2].error || ahb_ops[0].rdata !== 32'h0 ||
          ahb_ops[1].rdata !== 32'h0 || ahb_ops[2].rdata !== 32'h0)
        fail($sformatf("first reads after hresetn: TIME_HI 0x%08h, PPS_HI 0x%08h, PPS_PHASE 0x%08h (errors %0d%0d%0d), all must read 0",
                       ahb_ops[0].rdata, ahb_ops[1].rdata, ahb_ops[2].rdata, ahb_ops[0].error, ahb_ops[1].error,
                       ahb_ops[2].error));
      ahb_unseize();
      reg_read(REG_TIME_LO, data);
      expect_time_words(time_high, 32'h0, 32'h0, "after hresetn and a TIME_LO snapshot");
      reg_read(REG_PPS_LO, data);
      expect_time_words(time_high, pps_high, phase, "after hresetn and both snapshots");

      // core_rst_n alone leaves all three until the next snapshots, which see the restarted time base
      fork
        core_reset(16);
      join_none
      wait_core_reset_seen(1'b1, 400);
      expect_time_words(time_high, pps_high, phase, "during core_rst_n");
      wait_core_reset_seen(1'b0, 400);
      expect_time_words(time_high, pps_high, phase, "after core_rst_n, before a snapshot");
      reg_read(REG_PPS_LO, data);
      reg_read(REG_TIME_LO, data);
      expect_time_words(32'h0, 32'h0, 32'h0, "after core_rst_n and both snapshots");
      progress("TIME_HI, PPS_HI and PPS_PHASE read 0 after hresetn until their snapshots, and keep their words through core_rst_n");
    endtask
