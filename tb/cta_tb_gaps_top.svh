// Pulse time and time words across resets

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
