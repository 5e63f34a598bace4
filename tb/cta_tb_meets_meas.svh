// Meets of the measurement side

    longint meets_next_start = -1;
    int     meets_generation = -1;

    function bit words_all_zero(input logic [31:0] words [0:7]);
      foreach (words[w])
        if (words[w] !== 32'h0)
          return 1'b0;
      return 1'b1;
    endfunction

    // A cell without a valid context reads 0 in all eight CTX_DATA words
    task expect_empty_context(input int cell_index, input string when);
      logic [31:0] words [0:7];
      read_context(cell_index, words);
      if (!words_all_zero(words))
        fail($sformatf("CTX_DATA of cell %0d %s reads %p, expected 0 in all eight words", cell_index, when, words));
    endtask

    function logic [31:0] waiting_command(input int cell_index, input int replica);
      return {8'h0, 12'd3700, 1'b0, 3'(replica), 8'(cell_index)};
    endfunction

    // replica: a write to the old half one update slot after ACTIVE was switched

    // Call right after the REP_CTRL write that switched ACTIVE while the search of the last
    // command pushed runs on half A. The replica of that search is overwritten with noise from
    // its last word down, so that a search still reading it would see the words it reads last.
    // Word 0 keeps its value, because the run reads it later to show that a refused write left
    // half A untouched.
    task meets_replica_write_after_switch();
      int          n;
      int          command;
      int          replica;
      int          cell_index;
      int          errors;
      int          total;
      longint      switched;
      logic [31:0] noise [0:127];
      logic [31:0] data;
      n = pushed - 1;
      command = session_cmd[n];
      replica = replica_map[command_replica(command)];
      cell_index = command_cell(command);
      switched = core_cycle;
      foreach (noise[w])
        noise[w] = $urandom;

      // Write one update slot after the switch completed
      while (core_cycle < switched + 576)
        @(posedge clk_core);
      total = 0;
      for (int w = 127; w >= 1; w--) begin
        batch_add_write(replica_address(0, replica, w), noise[w]);
        if (write_batch.size() == 4 || w == 1) begin
          batch_flush(errors);
          total += errors;
        end
      end
      if (total != 0)
        fail($sformatf("%0d writes of half A replica %0d from 576 cycles after ACTIVE moved to B answered ERROR", total, replica));
      for (int w = 127; w >= 1; w -= 42) begin
        reg_read(replica_address(0, replica, w), data);
        if (data !== noise[w])
          fail($sformatf("half A replica %0d word %0d reads 0x%08h after the writes past the switch, 0x%08h was written",
                         replica, w, data, noise[w]));
      end

      // Check the search that ran on half A against the model
      while (recorded <= n) begin
        @(posedge clk_core);
        if (core_cycle > switched + 20000)
          abort_run($sformatf("no record for command %0d (cell %0d) after ACTIVE was switched during its search", command,
                              cell_index));
      end
      if (shadow[cell_index] !== case_records[command])
        fail($sformatf("record of command %0d (cell %0d), searched on half A while ACTIVE moved to B: 0x%016h, the model gives 0x%016h",
                       command, cell_index, shadow[cell_index], case_records[command]));
      progress($sformatf("half A replica %0d rewritten from 576 cycles after the switch and read back, the record of its search as the model's", replica));
    endtask

    // resets: records kept across a core reset

    task meets_records_kept_by_core_reset();
      logic [63:0] earlier [0:255];
      logic [63:0] later [0:255];
      int          changed;
      int          written;
      read_all_records(earlier);
      core_reset(16);
      recover_from_core_reset();
      read_all_records(later);
      changed = 0;
      written = 0;
      for (int c = 0; c < 256; c++) begin
        written += shadow_known[c];
        if (later[c] !== earlier[c]) begin
          changed++;
          if (changed <= 4)
            fail($sformatf("record of cell %0d reads 0x%016h after an idle core reset, 0x%016h before it", c, later[c],
                           earlier[c]));
        end
      end
      if (changed > 4)
        fail($sformatf("%0d records changed across an idle core reset", changed));
      progress($sformatf("all 256 records, %0d of them written in this run, read back unchanged after an idle core reset", written));
    endtask

    // drift: shifts written with no command queued or running

    task meets_shifts_written_idle();
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[7] !== 1'b0)
        fail("STATUS[7] reads 1 before the first command, the shifts must be written with it at 0");
      if (case_norm_shift == 12 || case_drift_shift == 8)
        abort_run($sformatf("case %s keeps a reset value of NORM_SHIFT or DRIFT_SHIFT, so its records cannot show the write", case_name));
      reg_write(REG_NORM_SHIFT, 32'(case_norm_shift));
      reg_write(REG_DRIFT_SHIFT, 32'(case_drift_shift));
      reg_expect(REG_NORM_SHIFT, 32'(case_norm_shift), 32'hFFFF_FFFF, "NORM_SHIFT written with STATUS[7] at 0");
      reg_expect(REG_DRIFT_SHIFT, 32'(case_drift_shift), 32'hFFFF_FFFF, "DRIFT_SHIFT written with STATUS[7] at 0");
      progress($sformatf("NORM_SHIFT %0d and DRIFT_SHIFT %0d written with STATUS[7] at 0, the records show their use",
                         case_norm_shift, case_drift_shift));
    endtask

    // window: a queue emptied by a drop, and the flag at the last record

    // Call once the queue has emptied by dropping stale commands, with FLAGS and IRQ_STATUS cleared before
    task meets_drop_sets_no_queue_flag();
      repeat (8)
        @(posedge hclk);
      reg_expect(REG_FLAGS, 32'h0, 32'h20, "FLAGS[5] after the queue emptied by dropping stale commands");
      check_irq_status(32'h0, 32'h80, "IRQ_STATUS[7] after the queue emptied by dropping stale commands");
    endtask

    // FLAGS[5] comes at the record write that finds the queue empty, while the last command still searches
    task meets_queue_flag_with_last_command();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] last;
      logic [31:0] interrupts;
      logic [31:0] queue;
      int          replica;
      int          errors;
      longint      start;
      replica = 0;
      while (!case_replica_used[replica])
        replica++;
      progress("two commands pushed, FLAGS[5] watched");
      batch_add_write(REG_CMD, {8'h0, 12'd100, 1'b0, 3'(replica), 8'd250});
      batch_add_write(REG_CMD, {8'h0, 12'd900, 1'b0, 3'(replica), 8'd251});
      batch_flush(errors);
      if (errors != 0)
        fail("CMD writes of the two commands answered ERROR");
      reg_write(REG_FLAGS, 32'h20);
      reg_write(REG_IRQ_STATUS, 32'h80);
      reg_read(REG_MSTATUS, queue);
      if (queue[7:4] == 4'd0)
        abort_run($sformatf("MSTATUS 0x%08h: the second command left the queue before FLAGS[5] was cleared", queue));

      // Watch FLAGS, then read the state at once
      start = core_cycle;
      reg_read(REG_FLAGS, data);
      while (data[5] !== 1'b1) begin
        if (core_cycle - start > 4000)
          abort_run("FLAGS[5] not set within 4000 cycles of two commands");
        reg_read(REG_FLAGS, data);
      end
      reg_read(REG_STATUS, status);
      reg_read(REG_LAST_RECORD, last);
      reg_read(REG_IRQ_STATUS, interrupts);
      reg_read(REG_MSTATUS, queue);
      if (last[7:0] !== 8'd250)
        fail($sformatf("LAST_RECORD reads cell %0d when FLAGS[5] is first seen, expected the first command's cell 250", last[7:0]));
      if (status[7] !== 1'b1)
        fail("STATUS[7] reads 0 when FLAGS[5] is first seen, the last command must still be running");
      if (interrupts[7] !== 1'b1)
        fail("IRQ_STATUS[7] reads 0 after FLAGS[5] was set");
      if (queue[7:4] !== 4'd0 || queue[0] !== 1'b1)
        fail($sformatf("MSTATUS 0x%08h when FLAGS[5] is first seen, expected an empty queue and the last search running", queue));

      // Wait for the last record
      start = core_cycle;
      reg_read(REG_STATUS, status);
      while (status[7] !== 1'b0) begin
        if (core_cycle - start > 4000)
          abort_run("STATUS[7] still 1 4000 cycles after FLAGS[5]");
        reg_read(REG_STATUS, status);
      end
      reg_expect(REG_LAST_RECORD, 32'd251, 32'hFF, "LAST_RECORD once STATUS[7] reads 0");
      progress("FLAGS[5] and IRQ_STATUS[7] set at the first record with the last command still searching");
    endtask

    // window: ARM while a capture fills, and WIN_START written after ARM

    // Call while a capture that started at start fills. The next capture is armed to start after it.
    task meets_arm_while_filling(input longint start);
      logic [31:0] status;
      logic [31:0] count;
      longint      other;
      reg_write(REG_FLAGS, 32'h5);
      reg_read(REG_MSTATUS, status);
      meets_generation = int'(status[15:8]);
      meets_next_start = start + WINDOW_SAMPLES + 200;
      arm_window(meets_next_start);

      // Write WIN_START again after ARM
      other = meets_next_start + 64'h155_5555;
      reg_write(REG_WIN_START_LO, other[31:0]);
      reg_write(REG_WIN_START_HI, {22'h0, other[41:32]});
      reg_expect(REG_WIN_START_LO, other[31:0], 32'hFFFF_FFFF, "WIN_START_LO written after ARM");
      reg_expect(REG_WIN_START_HI, {22'h0, other[41:32]}, 32'hFFFF_FFFF, "WIN_START_HI written after ARM");

      reg_read(REG_MSTATUS, status);
      reg_read(REG_WIN_COUNT, count);
      if (status[2] !== 1'b1 || status[1] !== 1'b1 || int'(status[15:8]) != (meets_generation + 1) % 256 ||
          count >= WINDOW_SAMPLES)
        fail($sformatf("MSTATUS 0x%08h WIN_COUNT %0d after an ARM during the capture, expected it running and armed at generation %0d",
                       status, count, (meets_generation + 1) % 256));
      progress($sformatf("next capture armed for %0d while the capture of %0d fills", meets_next_start, start));
    endtask

    // Call after the capture armed by meets_arm_while_filling has ended and before the next one starts
    task meets_replace_filling_capture();
      logic [31:0] status;
      logic [31:0] flags;
      logic [31:0] count;
      logic [31:0] low;
      logic [31:0] high;
      longint      second;
      longint      third;
      second = meets_next_start;
      if (second < 0 || stream_time >= second)
        abort_run("the capture armed during a fill is not ahead of the stream");

      // Check FLAGS[0] of the filling capture against the new generation
      reg_read(REG_FLAGS, flags);
      reg_read(REG_MSTATUS, status);
      if (flags[0] !== 1'b1)
        fail("FLAGS[0] not set after the capture during which the next ARM was written");
      if (int'(status[15:8]) != (meets_generation + 1) % 256 || status[3:1] !== 3'b101)
        fail($sformatf("MSTATUS 0x%08h with FLAGS[0] of the earlier capture, expected generation %0d, complete and armed",
                       status, (meets_generation + 1) % 256));
      reg_write(REG_FLAGS, 32'h5);

      // Check that the armed capture starts at the time its ARM took
      wait_stream(second + 200, 20000, "the capture armed during a fill");
      reg_read(REG_WIN_TIME_LO, low);
      reg_read(REG_WIN_TIME_HI, high);
      reg_read(REG_FLAGS, flags);
      if ({high[9:0], low} !== second[41:0])
        fail($sformatf("WIN_TIME reads %0d, ARM took %0d before WIN_START was written again", {high[9:0], low}, second));
      if (flags[2] !== 1'b0)
        fail("FLAGS[2] set by a capture that started at its armed time");

      // Replace it by an ARM while it fills
      third = second + 600;
      arm_window(third);
      reg_read(REG_MSTATUS, status);
      if (int'(status[15:8]) != (meets_generation + 2) % 256 || status[2:1] !== 2'b11)
        fail($sformatf("MSTATUS 0x%08h after an ARM during the capture, expected it running and armed at generation %0d",
                       status, (meets_generation + 2) % 256));
      wait_stream(third + 100, 20000, "the capture that replaces the filling one");
      reg_read(REG_WIN_TIME_LO, low);
      reg_read(REG_WIN_TIME_HI, high);
      reg_read(REG_WIN_COUNT, count);
      reg_read(REG_MSTATUS, status);
      reg_read(REG_FLAGS, flags);
      if ({high[9:0], low} !== third[41:0] || count > 32'(stream_time - third))
        fail($sformatf("WIN_TIME %0d WIN_COUNT %0d at sample %0d, the capture armed for %0d must have replaced the one of %0d",
                       {high[9:0], low}, count, stream_time, third, second));
      if (status[3:1] !== 3'b010)
        fail($sformatf("MSTATUS 0x%08h after the replacing capture started, expected running and not armed", status));
      if (flags[0] !== 1'b0)
        fail("FLAGS[0] set when the filling capture was replaced");

      // Pass the end of the replaced capture
      wait_stream(second + WINDOW_SAMPLES + 4, 40000, "the end of the replaced capture");
      reg_expect(REG_FLAGS, 32'h0, 32'h1, "FLAGS[0] past the end of the replaced capture");

      // Check the replacing capture at its end. The gain hold is not checked, because it was
      // already high at the capture's start.
      wait_stream(third + WINDOW_SAMPLES + 2, 40000, "the end of the replacing capture");
      reg_read(REG_WIN_TIME_LO, low);
      reg_read(REG_WIN_TIME_HI, high);
      reg_read(REG_WIN_COUNT, count);
      reg_read(REG_MSTATUS, status);
      if ({high[9:0], low} !== third[41:0] || count !== 32'(WINDOW_SAMPLES) || status[3:1] !== 3'b100)
        fail($sformatf("WIN_TIME %0d WIN_COUNT %0d MSTATUS 0x%08h after the replacing capture of %0d, expected it complete",
                       {high[9:0], low}, count, status, third));
      reg_expect(REG_FLAGS, 32'h1, 32'h1, "FLAGS[0] after the replacing capture");
      progress($sformatf("the capture of %0d replaced at %0d without FLAGS[0], the one armed during the fill before it started at %0d",
                         second, third, second));
    endtask

    // mbist: a capture filling and commands queued when the engines start

    task meets_capture_across_mbist();
      logic [31:0] words [0:7];
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] count;
      longint      start;
      longint      next;
      int          valid_cell;
      int          free_cell;
      int          replica;
      progress("capture filling and two commands queued when MBIST starts");

      // Read a context before the cell's first update, and one that MBIST must clear
      valid_cell = command_cell(session_cmd[0]);
      free_cell = 0;
      while (free_cell < 255 && shadow_known[free_cell])
        free_cell++;
      if (shadow_known[free_cell])
        abort_run("every cell has a record in this run, so none is left without a context");
      expect_empty_context(free_cell, "before its first update");
      read_context(valid_cell, words);
      if (words_all_zero(words))
        abort_run($sformatf("CTX_DATA of cell %0d reads 0 before MBIST, so its clear cannot be seen", valid_cell));

      // Arm, queue two commands that wait for their span, and let the capture fill
      replica = command_replica(session_cmd[0]);
      stream_gate = GATE_OPEN;
      reg_write(REG_FLAGS, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'hFF);
      start = stream_time + 80;
      arm_window(start);
      reg_write(REG_CMD, waiting_command(valid_cell, replica));
      reg_write(REG_CMD, waiting_command(free_cell, replica));
      wait_stream(start + 40, 4000, "the capture before MBIST");
      reg_read(REG_MSTATUS, status);
      reg_read(REG_WIN_COUNT, count);
      if (status[7:0] !== 8'h24 || count == 0)
        abort_run($sformatf("MSTATUS 0x%08h WIN_COUNT %0d before MBIST, expected the capture filling and two commands queued",
                            status, count));

      // Run MBIST with the queue held
      tap_request_mbist();
      wait_mbist_running(20000);
      reg_expect(REG_STATUS, 32'h80, 32'h80, "STATUS[7] during MBIST with two commands queued");
      wait_mbist_done(200000, status);
      check_mbist_passed("with a capture filling");
      wait_power_state(STATE_ON, 20000, "after MBIST with a capture filling");

      // Check the abandoned capture and the kept queue
      reg_read(REG_MSTATUS, status);
      reg_read(REG_WIN_COUNT, count);
      if (status[3:1] !== 3'b000 || count !== 32'h0)
        fail($sformatf("MSTATUS 0x%08h WIN_COUNT %0d after MBIST, the capture filling when it started must be abandoned",
                       status, count));
      if (status[7:4] !== 4'd2 || status[0] !== 1'b0)
        fail($sformatf("MSTATUS 0x%08h after MBIST, the two queued commands must stay with no search", status));
      reg_expect(REG_FLAGS, 32'h0, 32'h1, "FLAGS[0] after MBIST abandoned the capture");
      reg_expect(REG_STATUS, 32'h80, 32'h80, "STATUS[7] after MBIST with two commands queued");
      expect_empty_context(valid_cell, "after MBIST");

      // Mark half A loaded, so that only the window holds the head. Nothing reads its unknown words.
      reg_write(REG_REP_CTRL, 32'h2);
      repeat (600)
        @(posedge clk_core);
      reg_expect(REG_MSTATUS, 32'h20, 32'hF1, "MSTATUS one update slot after LOADED_A, the head must wait for a window");

      // Arm again to drop both commands and capture
      next = stream_time + 80;
      arm_window(next);
      reg_read(REG_MSTATUS, status);
      while (status[7:4] != 0) begin
        if (stream_time > next)
          abort_run($sformatf("MSTATUS 0x%08h: the queued commands not dropped by the next ARM", status));
        reg_read(REG_MSTATUS, status);
      end
      reg_expect(REG_FLAGS, 32'h8, 32'h28, "FLAGS after the next ARM dropped the commands (refused set, queue empty clear)");
      reg_expect(REG_STATUS, 32'h0, 32'h80, "STATUS[7] after the queued commands were dropped");
      check_irq_status(32'h10, 32'h92, "IRQ_STATUS after the drop (refused set, window captured and queue drained clear)");
      if (start + WINDOW_SAMPLES + 4 > stream_time)
        wait_stream(start + WINDOW_SAMPLES + 4, 40000, "the end of the abandoned capture");
      reg_read(REG_FLAGS, data);
      reg_read(REG_MSTATUS, status);
      if (data[0] !== 1'b0 || status[3:2] !== 2'b01)
        fail($sformatf("FLAGS 0x%08h MSTATUS 0x%08h past the end of the abandoned capture, expected no FLAGS[0] and the new capture running",
                       data, status));
      check_window_capture(next, 1'b0);
      reg_expect(REG_FLAGS, 32'h1, 32'h1, "FLAGS[0] after the capture armed after MBIST");
      progress("capture abandoned by MBIST, queue kept and dropped by the next ARM, which captured normally");
    endtask
