// Gains, context reads at peak reports, capture across MBIST

    // drift: gains written with bit 4 clear

    logic [15:0] written_gain [2][16];
    bit          gain_written [2][16];

    function logic [15:0] gain_in_use(input int which, input int g);
      if (gain_written[which][g])
        return written_gain[which][g];
      return gain_reset(which, g);
    endfunction

    // The reset values of K0[1] and K0[2] have bit 4 set, so write both with it clear and let
    // the bench's filter follow. K0 larger by 16 moves x0 by 1/64 sample for every 64 samples of
    // residual, and the drift run's residuals are hundreds of samples.
    task drift_write_gains();
      logic [15:0] values [3] = '{16'h0000, 16'hFFEF, 16'hD545};
      foreach (gain_written[which, g])
        gain_written[which][g] = 1'b0;
      for (int g = 1; g <= 2; g++) begin
        reg_write(REG_GAIN0 + 16'(4 * g), 32'(values[g]));
        reg_expect(REG_GAIN0 + 16'(4 * g), 32'(values[g]), 32'hFFFF_FFFF, $sformatf("GAIN0[%0d]", g));
        written_gain[0][g] = values[g];
        gain_written[0][g] = 1'b1;
      end
      progress($sformatf("GAIN0[1] 0x%04h and GAIN0[2] 0x%04h written, bit 4 clear", values[1], values[2]));
    endtask

    // drift: context reads started in the cycle of another cell's peak report

    localparam int REPORT_COMMANDS = 32;
    localparam int REPORT_FIRST_CELL = 60;
    localparam int REPORT_VALID_CELL = 20;
    localparam int REPORT_INVALID_CELL = 250;

    // Pairs of commands acquire and then update cells 60 to 75, with replicas planted at interior
    // lags. The bench correlates and filters them itself.
    task make_report_case(input longint start);
      int     lag;
      int     fraction;
      bit     flat;
      bit     edge_flag;
      bit     over;
      longint magnitude;
      longint position;
      int     offset;
      int     replica;
      logic [15:0] part;

      case_name = "reports";
      case_window_count = 1;
      case_commands_per_window = REPORT_COMMANDS;
      case_windows[0] = 44'(start);
      case_sample_count = int'(start) + WINDOW_SAMPLES + 512;
      if (case_sample_count > CASE_SAMPLES_MAX)
        abort_run($sformatf("case reports: %0d samples, more than the case memory holds", case_sample_count));
      for (longint t = stream_time - stream_shift; t < case_sample_count; t++)
        case_samples[t] = {4'($urandom_range(0, 3)), 12'($signed($urandom_range(0, 2)) - 1),
                           12'($signed($urandom_range(0, 2)) - 1)};

      for (int k = 0; k < REPORT_COMMANDS; k++) begin
        offset = 24 + 112 * k;
        replica = k % 2;
        case_commands[k] = {8'(REPORT_FIRST_CELL + k / 2), 1'b0, 3'(replica), 12'(offset)};
        for (int n = 0; n < 256; n++) begin
          position = start + offset + 4 + (5 * k) % 40 + n;
          part = {8'(replica_part(replica, n, 1'b1)), 8'(replica_part(replica, n, 1'b0))};
          case_samples[position][23:12] = case_samples[position][23:12] + 12'($signed(part[15:8]));
          case_samples[position][11:0] = case_samples[position][11:0] + 12'($signed(part[7:0]));
        end
      end

      for (int k = 0; k < REPORT_COMMANDS; k++) begin
        expected_peak(k, lag, fraction, flat, edge_flag, magnitude, over);
        case_records[k] = tracked_record(k, lag, fraction, flat, edge_flag, over);
      end
      progress($sformatf("case reports: %0d commands on cells %0d to %0d, window at sample %0d", REPORT_COMMANDS,
                         REPORT_FIRST_CELL, REPORT_FIRST_CELL + REPORT_COMMANDS / 2 - 1, start + stream_shift));
    endtask

    // One transfer while the bench holds the bus
    task seized_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                         output bit error);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(write, addr, wdata));
      ahb_execute(1'b0);
      rdata = ahb_ops[0].rdata;
      error = ahb_ops[0].error;
      if (error)
        fail($sformatf("%s of 0x%04h answered ERROR", write ? "write" : "read", addr));
    endtask

    // Rising edges of irq while reports are met
    real irq_rise_ns = 0.0;
    int  irq_rise_count = 0;
    bit  irq_watch = 1'b0;

    task watch_irq();
      while (irq_watch) begin
        @(posedge irq);
        irq_rise_ns = $realtime;
        irq_rise_count++;
      end
    endtask

    // Wait for the record interrupt of a report, give the time at which irq rose, and clear it
    task wait_report_irq(input int report, output real rise_ns);
      logic [31:0] unused;
      bit          error;
      longint      start;
      start = hclk_cycle;
      while (irq_rise_count <= report) begin
        if (hclk_cycle - start > 4000)
          abort_run($sformatf("no record interrupt for report %0d within 4000 hclk cycles", report));
        @(posedge hclk);
        #(drive_ns);
      end
      if (irq_rise_count != report + 1)
        fail($sformatf("%0d record interrupts by report %0d", irq_rise_count, report));
      rise_ns = irq_rise_ns;
      seized_transfer(1'b1, REG_IRQ_STATUS, 32'h1, unused, error);
    endtask

    // Address edge, as ns from the report's place in the slot pattern, at or below the bound, or
    // at or above it
    function int aimed_offset(input int report, input int bound, input bit upward);
      longint slot;
      longint index;
      slot = longint'(576.0 * core_period_ns) * report;
      index = (slot + bound) / 10;
      if (10 * index - slot > bound)
        index--;
      if (upward && 10 * index - slot < bound)
        index++;
      return int'(10 * index - slot);
    endfunction

    // Reports come back to back, one update slot apart, once the whole window is captured. A
    // CTX_DATA read is aimed at each report by its address edge against the first report's
    // interrupt. A read that starts in the cycle of the report or before it is served at once,
    // with the wait states of a read far ahead of the report. One that starts later waits for
    // the update. Bisecting on that boundary finds the last address edge that is still served at
    // once, and a read placed less than one clk_core period before it starts in the report's own
    // cycle. Acquisition reports are met with a read of a valid cell, update reports with a read
    // of a cell that has no context.
    task context_reads_at_reports();
      logic [31:0] valid_word;
      logic [31:0] data;
      logic [31:0] unused;
      bit          error;
      real         first_rise_ns;
      real         rise_ns;
      real         drift_ns;
      real         address_ns;
      longint      start;
      int          pushed_commands;
      int          early;
      int          late;
      int          offset;
      int          middle;
      int          hits [2];
      int          probes;
      int          base_waits;
      bit          served_at_once;
      bit          acquisition;
      logic [63:0] record;
      bit          error_low;
      bit          error_high;

      if (core_period_ns != 8.0 || hclk_period_ns != 10.0)
        abort_run("reads aimed at reports need clk_core at 8 ns and hclk at 10 ns");

      // Word 0 of the valid cell
      reg_write(REG_CTX_SEL, REPORT_VALID_CELL);
      reg_read(REG_CTX_DATA, valid_word);
      if (valid_word === 32'h0)
        abort_run($sformatf("word 0 of cell %0d reads 0, so a read that misses its valid bit would not show",
                            REPORT_VALID_CELL));

      // Capture the whole window before any command is queued
      start = stream_time - stream_shift + 300;
      make_report_case(start);
      reg_write(REG_IRQ_STATUS, 32'hFF);
      reg_write(REG_IRQ_MASK, 32'h1);
      irq_rise_count = 0;
      irq_watch = 1'b1;
      fork
        watch_irq();
      join_none
      arm_window(start + stream_shift);
      wait_stream(start + stream_shift + WINDOW_SAMPLES + 2, 40000, "the report window");
      repeat (16)
        @(posedge clk_core);
      reg_expect(REG_WIN_COUNT, 32'(WINDOW_SAMPLES), 32'hFFFF_FFFF, "WIN_COUNT of the report window");
      ahb_seize();
      for (pushed_commands = 0; pushed_commands < 8; pushed_commands++)
        seized_transfer(1'b1, REG_CMD, command_word(pushed_commands), unused, error);

      early = -1600;
      late = -400;
      base_waits = 0;
      hits = '{0, 0};
      probes = 0;
      first_rise_ns = 0.0;
      for (int report = 0; report < REPORT_COMMANDS; report++) begin
        acquisition = report % 2 == 0;
        seized_transfer(1'b1, REG_CTX_SEL, acquisition ? REPORT_VALID_CELL : REPORT_INVALID_CELL, unused, error);

        if (report > 0) begin
          // Far ahead, within the update, then halfway, and last just below the boundary
          middle = (early + late) / 2;
          if (report == 1)
            offset = aimed_offset(report, early, 1'b0);
          else if (report == 2)
            offset = aimed_offset(report, late, 1'b1);
          else if (late - early > 2 && aimed_offset(report, middle, 1'b0) > early)
            offset = aimed_offset(report, middle, 1'b0);
          else if (late - early > 2 && aimed_offset(report, middle, 1'b1) < late)
            offset = aimed_offset(report, middle, 1'b1);
          else
            offset = aimed_offset(report, early, 1'b0);
          address_ns = first_rise_ns + 576.0 * core_period_ns * real'(report) + real'(offset);
          if ($realtime > address_ns - hclk_period_ns)
            abort_run($sformatf("report %0d: the read aimed at %0d ns could not be placed in time", report, offset));

          // Drive the address in the cycle before its edge
          while ($realtime < address_ns - hclk_period_ns + drive_ns - 0.01) begin
            @(posedge hclk);
            #(drive_ns);
          end
          ahb_ops.delete();
          ahb_ops.push_back(ahb_make(1'b0, REG_CTX_DATA, 32'h0));
          ahb_execute(1'b1);
          if (report == 1)
            base_waits = ahb_ops[0].wait_states;
          served_at_once = ahb_ops[0].wait_states <= base_waits + 2;
          data = ahb_ops[0].rdata;
          probes++;
          if (ahb_ops[0].address_ns < address_ns - 0.01 || ahb_ops[0].address_ns > address_ns + 0.01)
            abort_run($sformatf("report %0d: the read's address phase ended at %0.1f ns, it was aimed at %0.1f ns", report,
                                ahb_ops[0].address_ns, address_ns));
          if (ahb_ops[0].error)
            fail($sformatf("report %0d: CTX_DATA read answered ERROR", report));
          else if (acquisition && data !== valid_word)
            fail($sformatf("report %0d (acquisition of cell %0d): CTX_DATA read of cell %0d at %0d ns reads 0x%08h, expected 0x%08h",
                           report, command_cell(report), REPORT_VALID_CELL, offset, data, valid_word));
          else if (!acquisition && data !== 32'h0)
            fail($sformatf("report %0d (update of cell %0d): CTX_DATA read of cell %0d, which has no context, at %0d ns reads 0x%08h, expected 0",
                           report, command_cell(report), REPORT_INVALID_CELL, offset, data));

          // Move the boundary, or count a read that started in the report's cycle
          if (report == 2 && served_at_once)
            abort_run($sformatf("a read %0d ns ahead of the report's interrupt did not wait for the update", -offset));
          if (served_at_once && offset >= late)
            fail($sformatf("report %0d: a read at %0d ns was served at once, one at %0d ns waited for the update",
                           report, offset, late));
          else if (!served_at_once && offset <= early)
            fail($sformatf("report %0d: a read at %0d ns waited for the update, one at %0d ns was served at once",
                           report, offset, early));
          else if (served_at_once) begin
            if (late - early <= 2 && offset > late - 8)
              hits[acquisition]++;
            if (offset > early)
              early = offset;
          end else if (offset < late) begin
            late = offset;
          end
        end

        // Each report lies one update slot after the one before
        wait_report_irq(report, rise_ns);
        if (report == 0)
          first_rise_ns = rise_ns;
        drift_ns = rise_ns - first_rise_ns - 576.0 * core_period_ns * real'(report);
        if (drift_ns > 1.5 * hclk_period_ns || drift_ns < -1.5 * hclk_period_ns)
          abort_run($sformatf("report %0d: record interrupt %0.1f ns away from one update slot a report, so reads cannot be aimed",
                              report, drift_ns));
        if (pushed_commands < REPORT_COMMANDS) begin
          seized_transfer(1'b1, REG_CMD, command_word(pushed_commands), unused, error);
          pushed_commands++;
        end
      end
      ahb_unseize();
      irq_watch = 1'b0;
      reg_write(REG_IRQ_MASK, 32'h0);
      progress($sformatf("%0d CTX_DATA reads aimed at reports: the last read served at once starts %0d ns from the interrupt's place, %0d reads of cell %0d at an acquisition and %0d of cell %0d at an update started in the report's cycle",
                         probes, early, hits[1], REPORT_VALID_CELL, hits[0], REPORT_INVALID_CELL));
      if (late - early > 2)
        fail($sformatf("reads aimed at reports: the boundary lies between %0d and %0d ns, not found to 2 ns", early, late));
      if (hits[1] < 2 || hits[0] < 2)
        fail($sformatf("reads aimed at reports: %0d reads at an acquisition and %0d at an update started in the report's cycle, expected 2 of each",
                       hits[1], hits[0]));

      // Every cell ends with the record of its update
      for (int j = 0; j < REPORT_COMMANDS / 2; j++) begin
        read_record(REPORT_FIRST_CELL + j, record, error_low, error_high);
        if (error_low || error_high || record !== case_records[2 * j + 1])
          fail($sformatf("cell %0d after the report case: record 0x%016h (errors %0d %0d), expected 0x%016h",
                         REPORT_FIRST_CELL + j, record, error_low, error_high, case_records[2 * j + 1]));
      end
      progress("case reports: every record checked");
    endtask

    // mbist: a capture armed across MBIST

    // Arm a capture whose start time arrives during the partition's March. The arm is kept, and the
    // capture starts, late, at the first strobe after the clk_core part of MBIST has ended, with
    // WIN_TIME the actual start. The part ends at most 3 clk_core cycles before the handover edge T,
    // and a strobe starts a capture 3 cycles after it reaches the port, so the bench takes the
    // first two strobes from T - 8 cycles on.
    task capture_across_mbist();
      logic [31:0] status;
      logic [31:0] flags;
      logic [31:0] low;
      logic [31:0] high;
      real         running_ns;
      real         before_ns;
      real         done_ns;
      longint      running_cycle;
      longint      done_cycle;
      longint      handover_cycle;
      longint      start;
      longint      first_after;
      longint      actual;
      longint      limit;
      longint      gate;
      gate = stream_gate;
      stream_gate = GATE_OPEN;
      reg_write(REG_FLAGS, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'hFF);
      start = stream_time + 700;
      arm_window(start);
      progress($sformatf("capture armed at sample %0d, then MBIST requested", start));
      tap_request_mbist();
      mbist_watch_running(running_ns, running_cycle);
      watch_register(REG_STATUS, 32'h10, 32'h10, 20000, before_ns, done_ns, done_cycle, status);

      // The start time must arrive in the partition's March, between R and T
      handover_cycle = done_cycle - longint'(2576.0 * hclk_period_ns / core_period_ns);
      if (stream_time <= start || strobe_cycle[int'(start % RING)] <= running_cycle ||
          strobe_cycle[int'(start % RING)] >= handover_cycle)
        abort_run($sformatf("the start time %0d did not arrive in the partition's March (clk_core %0d to %0d)", start,
                            running_cycle, handover_cycle));
      first_after = stream_time;
      while (first_after > 0 && strobe_cycle[int'((first_after - 1) % RING)] >= handover_cycle - 8)
        first_after--;
      wait_mbist_done(20000, status);
      check_mbist_passed("with a capture armed across it");

      // The capture follows MBIST and ends with FLAGS[0]
      limit = first_after + WINDOW_SAMPLES + 64;
      reg_read(REG_FLAGS, flags);
      while (flags[0] !== 1'b1 && stream_time < limit) begin
        repeat (64)
          @(posedge hclk);
        reg_read(REG_FLAGS, flags);
      end
      if (flags[0] !== 1'b1) begin
        fail($sformatf("no window captured by sample %0d after the clk_core part of MBIST ended at sample %0d, the capture armed at %0d was lost",
                       limit, first_after, start));
        stream_gate = gate;
        return;
      end
      reg_read(REG_WIN_TIME_LO, low);
      reg_read(REG_WIN_TIME_HI, high);
      actual = {high[9:0], low};
      progress($sformatf("capture armed at %0d started at %0d, the clk_core part of MBIST ended by sample %0d", start, actual,
                         first_after));
      if (actual < first_after)
        fail($sformatf("capture armed across MBIST started at sample %0d, %0d samples before the clk_core part ended (first strobe after it %0d)",
                       actual, first_after - actual, first_after));
      if (actual > first_after + 1)
        fail($sformatf("capture armed across MBIST started at sample %0d, %0d samples after the first strobe after the clk_core part ended",
                       actual, actual - first_after));
      if (flags[2] !== 1'b1)
        fail($sformatf("FLAGS 0x%08h after the capture armed across MBIST, expected the late start bit", flags));
      check_irq_status(32'h8, 32'h8, "IRQ_STATUS late window start after MBIST");
      reg_expect(REG_WIN_CTRL, 32'h0, 32'h1, "WIN_CTRL.ARM after the capture started");
      check_window_capture(actual, 1'b1);
      reg_write(REG_FLAGS, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'hFF);
      stream_gate = gate;
    endtask
