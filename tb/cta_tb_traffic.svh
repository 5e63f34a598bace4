// Power, replicas, windows and records

    function logic [15:0] record_address(input int cell_index);
      return 16'h2000 + 16'(cell_index * 8);
    endfunction

    function logic [15:0] replica_address(input int half, input int replica, input int word);
      return 16'h4000 + 16'(half * 16'h1000) + 16'(replica * 16'h200) + 16'(word * 4);
    endfunction

    // Power

    task read_power_state(output int state);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      state = int'(status[2:0]);
    endtask

    task wait_power_state(input int state, input int timeout_hclk, input string what);
      int     now_state;
      longint start;
      start = hclk_cycle;
      read_power_state(now_state);
      while (now_state != state) begin
        if (hclk_cycle - start > timeout_hclk)
          abort_run($sformatf("%s: power state %0d after %0d hclk cycles, expected %0d", what, now_state, timeout_hclk, state));
        repeat (4)
          @(posedge hclk);
        read_power_state(now_state);
      end
    endtask

    task power_on();
      reg_write(REG_CTRL, 32'h1);
      wait_power_state(STATE_ON, 20000, "power-up");
      if (pwr_req !== 1'b1)
        fail("pwr_req is not 1 with the domain ON");
      progress("domain ON");
    endtask

    task power_off();
      reg_write(REG_CTRL, 32'h0);
      wait_power_state(STATE_OFF, 20000, "power-down");
      if (pwr_req !== 1'b0 && test_mode === 1'b0)
        fail("pwr_req is not 0 with the domain OFF");
      progress("domain OFF");
    endtask

    task replica_map_identity();
      foreach (replica_map[r])
        replica_map[r] = r;
    endtask

    // Write the replicas that the case uses into one half, in their own slots or in reverse order
    task write_replicas(input int half, input bit noise, input bit reverse);
      int errors;
      int total;
      total = 0;
      for (int r = 0; r < 8; r++) begin
        if (!case_replica_used[r])
          continue;
        for (int w = 0; w < 128; w++) begin
          batch_add_write(replica_address(half, reverse ? 7 - r : r, w), noise ? $urandom : case_replicas[128 * r + w]);
          if (write_batch.size() == 4) begin
            batch_flush(errors);
            total += errors;
          end
        end
      end
      batch_flush(errors);
      total += errors;
      if (total != 0)
        fail($sformatf("%0d replica writes to half %s answered ERROR", total, half ? "B" : "A"));
    endtask

    // Load half A with A inactive, then make it active and loaded
    task load_half_a();
      replica_map_identity();
      reg_write(REG_REP_CTRL, 32'h1);
      write_replicas(0, 1'b0, 1'b0);
      reg_write(REG_REP_CTRL, 32'h2);
      reg_expect(REG_REP_CTRL, 32'h2, 32'h7, "REP_CTRL after loading half A");
      progress("replica half A loaded");
    endtask

    function longint window_start(input int w);
      return longint'(case_windows[w]) + session_shift;
    endfunction

    function string describe_record(input logic [63:0] record);
      return $sformatf("phase %0d sfn %0d te %0d first %0d edge %0d flat %0d over %0d sat %0d",
                       record[24:0], record[31:25], $signed(record[56:32]), record[58], record[59], record[60],
                       record[61], record[62]);
    endfunction

    task read_context(input int cell_index, output logic [31:0] words [0:7]);
      reg_write(REG_CTX_SEL, 32'(cell_index));
      for (int w = 0; w < 8; w++)
        reg_read(REG_CTX_DATA + 16'(4 * w), words[w]);
    endtask

    // Peak and measurement kept in the context, against the case
    task check_context(input int n);
      logic [31:0] words [0:7];
      int          command;
      int          cell_index;
      logic [5:0]  lag;
      logic [6:0]  fraction;
      logic [47:0] measurement;
      logic [47:0] expected;
      command = session_cmd[n];
      cell_index = command_cell(command);
      read_context(cell_index, words);
      lag = words[7][21:16];
      fraction = words[7][28:22];
      measurement = {words[7][15:0], words[6]};
      if (case_has_peaks) begin
        if (lag !== case_peaks[command][17:12] || fraction !== case_peaks[command][10:4])
          fail($sformatf("command %0d cell %0d: peak at lag %0d fraction %0d, the case plants lag %0d fraction %0d",
                         command, cell_index, lag, $signed(fraction), case_peaks[command][17:12],
                         $signed(case_peaks[command][11:4])));
      end
      contexts_checked++;
      expected = 48'(64 * (longint'(session_wtime[n][41:0]) + command_offset(command) + lag)) + 48'($signed(fraction));
      if (measurement !== expected)
        fail($sformatf("command %0d cell %0d: context measurement z 0x%012h, 64 (W + o + L0) + F gives 0x%012h",
                       command, cell_index, measurement, expected));
      if (case_has_magnitudes && words[5] !== case_magnitudes[command])
        fail($sformatf("command %0d cell %0d: peak magnitude %0d in the context, the correlation gives %0d", command, cell_index,
                       words[5], case_magnitudes[command]));
    endtask

    task check_record(input int n, input longint seen_cycle);
      logic [63:0] record;
      logic [63:0] expected;
      bit          error_low;
      bit          error_high;
      int          command;
      int          cell_index;
      longint      span_end;
      logic [31:0] words [0:7];
      command = session_cmd[n];
      cell_index = command_cell(command);
      expected = case_records[command];
      record_cycle[n] = seen_cycle;
      record_sample[n] = stream_time;

      // A search starts only when its span o .. o + 302 has been written
      span_end = session_wtime[n] + command_offset(command) + 302;
      if (span_end < stream_time && stream_time - span_end < RING && seen_cycle < strobe_cycle[int'(span_end % RING)] + 256)
        fail($sformatf("record of command %0d (cell %0d, offset %0d) at cycle %0d, only %0d cycles after sample %0d of its span arrived",
                       command, cell_index, command_offset(command), seen_cycle,
                       seen_cycle - strobe_cycle[int'(span_end % RING)], span_end));
      if (span_end >= stream_time)
        fail($sformatf("record of command %0d (cell %0d, offset %0d) written before sample %0d of its span was driven",
                       command, cell_index, command_offset(command), span_end));

      read_record(cell_index, record, error_low, error_high);
      if (error_low || error_high) begin
        if (session_errors_allowed) begin
          records_lost++;
          progress($sformatf("record of command %0d (cell %0d) not readable, answered ERROR", command, cell_index));
          return;
        end
        fail($sformatf("record of command %0d (cell %0d) read answered ERROR (low %0d, high %0d)", command, cell_index,
                       error_low, error_high));
        return;
      end
      shadow[cell_index] = record;
      shadow_known[cell_index] = 1'b1;
      if (session_check_values && record !== expected) begin
        record_mismatches++;
        fail($sformatf("record of command %0d (window %0d, cell %0d, replica %0d, offset %0d, window time %0d): got 0x%016h, expected 0x%016h",
                       command, command / case_commands_per_window, cell_index, command_replica(command), command_offset(command),
                       session_wtime[n], record, expected));
        $display("    got      %s", describe_record(record));
        $display("    expected %s", describe_record(expected));
        if (record_mismatches <= 4) begin
          read_context(cell_index, words);
          $display("    context: x0 0x%012h n %0d x1 0x%08h t 0x%08h rs 0x%08h mag 0x%08h z 0x%012h L0 %0d F %0d",
                   {words[1][15:0], words[0]}, words[1][23:16], words[2], words[3], words[4], words[5],
                   {words[7][15:0], words[6]}, words[7][21:16], $signed(words[7][28:22]));
        end
      end
      if (session_check_context && (n + 1 >= session_length || command_cell(session_cmd[n + 1]) != cell_index))
        check_context(n);
    endtask

    // Each record write sets IRQ_STATUS[0]; the service clears it and reads the record
    task record_service();
      logic [31:0] last;
      longint      seen;
      record_service_running = 1'b1;
      while (engine_active) begin
        @(posedge hclk);
        if (irq !== 1'b1)
          continue;
        seen = core_cycle;
        if (irq_rises.size() > 0)
          seen = irq_rises.pop_front();
        reg_write(REG_IRQ_STATUS, 32'h1);
        reg_read(REG_LAST_RECORD, last);
        if (!engine_active)
          break;
        if (recorded >= pushed) begin
          fail($sformatf("record of cell %0d written with no command outstanding", last[7:0]));
          continue;
        end
        // Two writes may meet before the clear; LAST_RECORD tells them apart when the cells differ
        if (recorded + 1 < pushed && last[7:0] != 8'(command_cell(session_cmd[recorded])) &&
            last[7:0] == 8'(command_cell(session_cmd[recorded + 1]))) begin
          check_record(recorded, seen);
          recorded++;
        end
        check_record(recorded, seen);
        recorded++;
      end
      record_service_running = 1'b0;
    endtask

    task session_begin(input int first_window, input int last_window, input longint shift);
      session_first_window = first_window;
      session_shift = shift;
      session_length = 0;
      for (int w = first_window; w <= last_window; w++)
        for (int j = 0; j < case_commands_per_window; j++) begin
          session_cmd[session_length] = w * case_commands_per_window + j;
          session_wtime[session_length] = window_start(w);
          session_length++;
        end
      pushed = 0;
      recorded = 0;
      records_lost = 0;
      session_stop_push = 1'b0;
      irq_rises.delete();
      reg_write(REG_IRQ_STATUS, 32'hFF);
      reg_write(REG_IRQ_MASK, 32'h1);
      engine_active = 1'b1;
      fork
        record_service();
      join_none
    endtask

    task session_end();
      session_stop_push = 1'b1;
      while (session_threads != 0)
        @(posedge hclk);
      engine_active = 1'b0;
      while (record_service_running)
        @(posedge hclk);
      reg_write(REG_IRQ_MASK, 32'h0);
    endtask

    // Shift that puts the case's first pulse and window comfortably ahead of the stream.
    // Records do not change with the shift, because the pulse moves with the windows.
    function longint replay_shift();
      longint first;
      first = case_pps_time < longint'(case_windows[0]) ? case_pps_time : longint'(case_windows[0]);
      return stream_time + 96 - first;
    endfunction

    // Registers, replicas and pulse for a replay of the case ahead of the stream
    task session_prepare();
      longint shift;
      stream_gate = stream_time;
      load_half_a();
      reg_write(REG_NORM_SHIFT, 32'(case_norm_shift));
      reg_write(REG_DRIFT_SHIFT, 32'(case_drift_shift));
      shift = replay_shift();
      session_shift = shift;
      stream_shift = shift;
      stream_from_case = 1'b1;
      for (int w = 0; w + 1 < case_window_count; w++)
        if (case_windows[w + 1] < case_windows[w] + WINDOW_SAMPLES + 8)
          abort_run($sformatf("case %s: window %0d starts less than 4104 samples after window %0d", case_name, w + 1, w));
      place_pulse(case_pps_time + shift, case_pps_k);
      stream_gate = longint'(case_windows[0]) + shift;
      progress($sformatf("case %s replayed %0d samples later", case_name, shift));
      fork
        check_pulse(case_pps_time + shift, case_pps_k);
      join_none
    endtask

    function logic [31:0] command_word(input int command);
      return {8'h0, 12'(command_offset(command)), 1'b0, 3'(replica_map[command_replica(command)]), 8'(command_cell(command))};
    endfunction

    task push_command(input int n);
      bit error;
      ahb_write(REG_CMD, command_word(session_cmd[n]), error);
      if (error) begin
        if (!session_errors_allowed)
          fail($sformatf("CMD write of command %0d answered ERROR", session_cmd[n]));
        session_stop_push = 1'b1;
        return;
      end
      push_cycle[n] = core_cycle;
      pushed++;
    endtask

    // At most eight commands are outstanding, so the queue never overflows
    task push_until(input int last);
      session_threads++;
      while (pushed <= last && !session_stop_push) begin
        if (pushed - recorded >= 8) begin
          @(posedge hclk);
          continue;
        end
        push_command(pushed);
      end
      session_threads--;
    endtask

    task arm_window(input longint start);
      reg_write(REG_WIN_START_LO, start[31:0]);
      reg_write(REG_WIN_START_HI, {22'h0, start[41:32]});
      reg_write(REG_WIN_CTRL, 32'h1);
    endtask

    // Arm window w of the session and push its commands
    task session_window(input int w);
      longint start;
      int     last;
      session_threads++;
      start = window_start(w);
      if (stream_time > start)
        fail($sformatf("sample stream at %0d already passed the start %0d of window %0d", stream_time, start, w));
      arm_window(start);
      if (w + 1 < case_window_count)
        stream_gate = window_start(w + 1);
      else
        stream_gate = GATE_OPEN;
      progress($sformatf("window %0d armed at sample %0d", w, start));
      last = (w - session_first_window + 1) * case_commands_per_window - 1;
      push_until(last);
      session_threads--;
    endtask

    // Registers that tell why traffic stalled
    task report_state();
      logic [31:0] values [6];
      logic [15:0] addresses [6];
      bit          error;
      addresses = '{REG_STATUS, REG_MSTATUS, REG_FLAGS, REG_REP_CTRL, REG_WIN_COUNT, REG_WIN_CTRL};
      foreach (addresses[i])
        ahb_read(addresses[i], values[i], error);
      progress($sformatf("STATUS 0x%08h MSTATUS 0x%08h FLAGS 0x%08h REP_CTRL 0x%08h WIN_COUNT %0d WIN_CTRL 0x%08h",
                         values[0], values[1], values[2], values[3], values[4], values[5]));
    endtask

    task wait_records(input int count, input longint timeout_cycles, input string what);
      longint start;
      start = core_cycle;
      while (recorded < count) begin
        @(posedge clk_core);
        if (core_cycle - start > timeout_cycles) begin
          report_state();
          abort_run($sformatf("%s: %0d of %0d records after %0d clk_core cycles (%0d commands pushed)",
                              what, recorded, count, timeout_cycles, pushed));
        end
      end
    endtask

    // Gain hold over every strobe of a window whose first sample is start
    task check_gain_hold(input longint start, input bit check_after);
      int wrong;
      wrong = 0;
      for (longint t = start + 2; t <= start + WINDOW_SAMPLES - 1; t++)
        if (hold_at_strobe[int'(t % RING)] !== 1'b1)
          wrong++;
      if (wrong != 0)
        fail($sformatf("fe_gain_hold low at %0d strobes of the window that starts at %0d", wrong, start));
      if (start >= 1 && hold_at_strobe[int'((start - 1) % RING)] !== 1'b0)
        fail($sformatf("fe_gain_hold high at the strobe before the window that starts at %0d", start));
      if (check_after && hold_at_strobe[int'((start + WINDOW_SAMPLES + 1) % RING)] !== 1'b0)
        fail($sformatf("fe_gain_hold still high one strobe after the window that starts at %0d", start));
    endtask

    task check_window_capture(input longint start, input bit check_after);
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] count;
      logic [31:0] status;
      wait_stream(start + WINDOW_SAMPLES + 2, 200000, "the end of a window");
      reg_read(REG_WIN_TIME_LO, low);
      reg_read(REG_WIN_TIME_HI, high);
      reg_read(REG_WIN_COUNT, count);
      reg_read(REG_MSTATUS, status);
      if ({high[9:0], low} !== start[41:0] || high[31:10] !== '0)
        fail($sformatf("WIN_TIME reads %0d, the capture was armed to start at %0d", {high[9:0], low}, start));
      if (count !== 32'(WINDOW_SAMPLES))
        fail($sformatf("WIN_COUNT reads %0d after the window, expected 4096", count));
      if (status[3] !== 1'b1 || status[2] !== 1'b0)
        fail($sformatf("MSTATUS 0x%08h after the window: capture running %0d, window complete %0d", status, status[2], status[3]));
      check_gain_hold(start, check_after);
    endtask

    task session_wait_window(input int w);
      int count;
      count = (w - session_first_window + 1) * case_commands_per_window;
      wait_records(count, 150000, $sformatf("window %0d", w));
      check_window_capture(window_start(w), w + 1 >= case_window_count || window_start(w + 1) > window_start(w) + WINDOW_SAMPLES + 2);
      progress($sformatf("window %0d: %0d records checked%s", w, case_commands_per_window,
                         session_check_context ? $sformatf(", %0d peaks in the contexts so far", contexts_checked) : ""));
    endtask

    task run_session(input int first_window, input int last_window);
      session_begin(first_window, last_window, session_shift);
      for (int w = first_window; w <= last_window; w++) begin
        session_window(w);
        session_wait_window(w);
      end
      session_end();
    endtask

    // Power the domain and run the case from the calibration pulse on
    task bring_up_case(input string name);
      load_case(name);
      power_on();
      calibrate_pulse();
      session_prepare();
    endtask
