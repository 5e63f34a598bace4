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
    localparam int REPORT_PHASE_FIRST_CELL = 76;
    localparam int REPORT_VALID_CELL = 20;
    localparam int REPORT_INVALID_CELL = 250;
    localparam int REPORT_SLOT_CYCLES = 576;
    localparam int REPORT_SPAN_LAST = 302;

    // Pairs of commands acquire and then update cells, with replicas planted at interior lags.
    // The bench correlates and filters them itself. Window 1 follows window 0 in the case.
    task make_report_case(input int window, input longint start, input int first_cell);
      int     lag;
      int     fraction;
      bit     flat;
      bit     edge_flag;
      bit     over;
      longint magnitude;
      longint position;
      int     offset;
      int     replica;
      int     command;
      logic [15:0] part;

      case_name = "reports";
      case_window_count = window + 1;
      case_commands_per_window = REPORT_COMMANDS;
      case_windows[window] = 44'(start);
      case_sample_count = int'(start) + WINDOW_SAMPLES + 512;
      if (case_sample_count > CASE_SAMPLES_MAX)
        abort_run($sformatf("case reports: %0d samples, more than the case memory holds", case_sample_count));
      for (longint t = stream_time - stream_shift; t < case_sample_count; t++)
        case_samples[t] = {4'($urandom_range(0, 3)), 12'($signed($urandom_range(0, 2)) - 1),
                           12'($signed($urandom_range(0, 2)) - 1)};

      // Vary the planted lag from command to command
      for (int k = 0; k < REPORT_COMMANDS; k++) begin
        command = window * REPORT_COMMANDS + k;
        offset = 24 + 112 * k;
        replica = k % 2;
        case_commands[command] = {8'(first_cell + k / 2), 1'b0, 3'(replica), 12'(offset)};
        for (int n = 0; n < 256; n++) begin
          position = start + offset + 4 + (5 * k) % 40 + n;
          part = {8'(replica_part(replica, n, 1'b1)), 8'(replica_part(replica, n, 1'b0))};
          case_samples[position][23:12] = case_samples[position][23:12] + 12'($signed(part[15:8]));
          case_samples[position][11:0] = case_samples[position][11:0] + 12'($signed(part[7:0]));
        end
      end

      for (int k = 0; k < REPORT_COMMANDS; k++) begin
        command = window * REPORT_COMMANDS + k;
        expected_peak(command, lag, fraction, flat, edge_flag, magnitude, over);
        case_records[command] = tracked_record(command, lag, fraction, flat, edge_flag, over);
      end
      progress($sformatf("case reports: %0d commands on cells %0d to %0d, window at sample %0d", REPORT_COMMANDS,
                         first_cell, first_cell + REPORT_COMMANDS / 2 - 1, start + stream_shift));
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

    // Clock periods in ps as the clock processes make them, and their finest common step
    function longint report_core_ps();
      return 2 * longint'(core_period_ns * 500.0);
    endfunction

    function longint report_hclk_ps();
      return 2 * longint'(hclk_period_ns * 500.0);
    endfunction

    function longint report_common_step(input longint first, input longint second);
      longint remainder;
      while (second != 0) begin
        remainder = first % second;
        first = second;
        second = remainder;
      end
      return first;
    endfunction

    // Rising clk_core edges strictly before a time, which is core_cycle just after that time
    function longint core_edges_before_ps(input longint time_ps);
      longint half;
      half = report_core_ps() / 2;
      if (time_ps <= half)
        return 0;
      return (time_ps + half - 1) / (2 * half);
    endfunction

    function longint report_ps(input real time_ns);
      return longint'(time_ns * 1000.0);
    endfunction

    // Address edge, in ps from the report's place in the slot pattern, at or below the bound, or
    // at or above it
    function longint aimed_offset(input int report, input longint bound, input bit upward);
      longint slot;
      longint index;
      slot = REPORT_SLOT_CYCLES * report_core_ps() * report;
      index = (slot + bound) / report_hclk_ps();
      if (report_hclk_ps() * index - slot > bound)
        index--;
      if (upward && report_hclk_ps() * index - slot < bound)
        index++;
      return report_hclk_ps() * index - slot;
    endfunction

    // Drive a CTX_DATA read whose address phase ends at the given time, from the cycle before it
    task aimed_context_read(input int report, input real address_ns, output logic [31:0] data, output int waits,
                            output bit error);
      if ($realtime > address_ns - hclk_period_ns)
        abort_run($sformatf("report %0d: the read aimed at %0.3f ns could not be placed in time", report, address_ns));
      while ($realtime < address_ns - hclk_period_ns + drive_ns - 0.01) begin
        @(posedge hclk);
        #(drive_ns);
      end
      ahb_ops.delete();
      ahb_ops.push_back(ahb_make(1'b0, REG_CTX_DATA, 32'h0));
      ahb_execute(1'b1);
      if (ahb_ops[0].address_ns < address_ns - 0.01 || ahb_ops[0].address_ns > address_ns + 0.01)
        abort_run($sformatf("report %0d: the read's address phase ended at %0.3f ns, it was aimed at %0.3f ns", report,
                            ahb_ops[0].address_ns, address_ns));
      if (ahb_ops[0].error)
        fail($sformatf("report %0d: CTX_DATA read answered ERROR", report));
      data = ahb_ops[0].rdata;
      waits = ahb_ops[0].wait_states;
      error = ahb_ops[0].error;
    endtask

    // Check a read against the interface specification: the valid cell's word at an acquisition,
    // 0 for the cell without a context at an update
    task check_report_read(input string sweep, input int report, input int command, input bit acquisition,
                           input longint offset_ps, input string origin, input logic [31:0] data,
                           input logic [31:0] valid_word);
      if (acquisition && data !== valid_word)
        fail($sformatf("%s report %0d (acquisition of cell %0d): CTX_DATA read of cell %0d at %0.1f ns from %s reads 0x%08h, expected 0x%08h",
                       sweep, report, command_cell(command), REPORT_VALID_CELL, real'(offset_ps) / 1000.0, origin, data,
                       valid_word));
      else if (!acquisition && data !== 32'h0)
        fail($sformatf("%s report %0d (update of cell %0d): CTX_DATA read of cell %0d, which has no context, at %0.1f ns from %s reads 0x%08h, expected 0",
                       sweep, report, command_cell(command), REPORT_INVALID_CELL, real'(offset_ps) / 1000.0, origin, data));
    endtask

    // Count the reads served at once that started in the report's own cycle: less than one
    // clk_core period below the first address edge that waits
    function void count_report_meets(input longint offsets [$], input bit served [$], input bit kinds [$],
                                     input longint early, input longint late, output int meets [2]);
      meets = '{0, 0};
      if (late - early >= report_core_ps())
        return;
      foreach (offsets[i])
        if (served[i] && offsets[i] > late - report_core_ps() && offsets[i] <= early)
          meets[kinds[i]]++;
    endfunction

    // Reports come back to back, one update slot apart, once the whole window is captured. A
    // CTX_DATA read is aimed at each report by its address edge against the first report's
    // interrupt. A read that starts in the cycle of the report or before it is served at once,
    // with the wait states of a read far ahead of the report. One that starts later waits for
    // the update. Bisecting on that boundary finds the last address edge that is still served at
    // once, and a read placed less than one clk_core period before the first edge that waits
    // starts in the report's own cycle. Acquisition reports are met with a read of a valid cell,
    // update reports with a read of a cell that has no context. Where the slot is a whole number
    // of hclk cycles (432 at 7.5 ns), every report of the train has one phase against hclk and its
    // reads miss some clk_core cycles, so the reads of window 1 set the report's phase as well.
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
      longint      early;
      longint      late;
      longint      offset;
      longint      middle;
      longint      step;
      int          meets [2];
      int          probes;
      int          waits;
      int          base_waits;
      bit          served_at_once;
      bit          acquisition;
      longint      offsets [$];
      bit          served [$];
      bit          kinds [$];
      logic [63:0] record;
      bit          error_low;
      bit          error_high;

      // Word 0 of the valid cell
      reg_write(REG_CTX_SEL, REPORT_VALID_CELL);
      reg_read(REG_CTX_DATA, valid_word);
      if (valid_word === 32'h0)
        abort_run($sformatf("word 0 of cell %0d reads 0, so a read that misses its valid bit would not show",
                            REPORT_VALID_CELL));

      // Capture the whole window before any command is queued
      start = stream_time - stream_shift + 300;
      make_report_case(0, start, REPORT_FIRST_CELL);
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

      // Find the step of the train's address edges against its reports
      step = report_common_step(REPORT_SLOT_CYCLES * report_core_ps() % report_hclk_ps(), report_hclk_ps());
      early = -200 * report_core_ps();
      late = -50 * report_core_ps();
      base_waits = 0;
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
          else if (late - early > step && aimed_offset(report, middle, 1'b0) > early)
            offset = aimed_offset(report, middle, 1'b0);
          else if (late - early > step && aimed_offset(report, middle, 1'b1) < late)
            offset = aimed_offset(report, middle, 1'b1);
          else
            offset = aimed_offset(report, early, 1'b0);
          address_ns = first_rise_ns + real'(REPORT_SLOT_CYCLES * report_core_ps() * report + offset) / 1000.0;
          aimed_context_read(report, address_ns, data, waits, error);
          if (report == 1)
            base_waits = waits;
          served_at_once = waits <= base_waits + 2;
          probes++;
          offsets.push_back(offset);
          served.push_back(served_at_once);
          kinds.push_back(acquisition);
          if (!error)
            check_report_read("train", report, report, acquisition, offset, "the interrupt's place", data, valid_word);

          // Move the boundary
          if (report == 2 && served_at_once)
            abort_run($sformatf("a read %0.1f ns ahead of the report's interrupt did not wait for the update",
                                -real'(offset) / 1000.0));
          if (served_at_once && offset >= late)
            fail($sformatf("train report %0d: a read at %0.1f ns was served at once, one at %0.1f ns waited for the update",
                           report, real'(offset) / 1000.0, real'(late) / 1000.0));
          else if (!served_at_once && offset <= early)
            fail($sformatf("train report %0d: a read at %0.1f ns waited for the update, one at %0.1f ns was served at once",
                           report, real'(offset) / 1000.0, real'(early) / 1000.0));
          else if (served_at_once && offset > early)
            early = offset;
          else if (!served_at_once && offset < late)
            late = offset;
        end

        // Each report lies one update slot after the one before
        wait_report_irq(report, rise_ns);
        if (report == 0)
          first_rise_ns = rise_ns;
        drift_ns = rise_ns - first_rise_ns - real'(REPORT_SLOT_CYCLES * report_core_ps() * report) / 1000.0;
        if (drift_ns > 1.5 * hclk_period_ns || drift_ns < -1.5 * hclk_period_ns)
          abort_run($sformatf("report %0d: record interrupt %0.1f ns away from one update slot a report, so reads cannot be aimed",
                              report, drift_ns));
        if (pushed_commands < REPORT_COMMANDS) begin
          seized_transfer(1'b1, REG_CMD, command_word(pushed_commands), unused, error);
          pushed_commands++;
        end
      end
      ahb_unseize();
      count_report_meets(offsets, served, kinds, early, late, meets);
      progress($sformatf("%0d CTX_DATA reads aimed at back-to-back reports: the last read served at once starts %0.1f ns from the interrupt's place, the first that waits %0.1f ns, %0d reads of cell %0d at an acquisition and %0d of cell %0d at an update started in the report's cycle",
                         probes, real'(early) / 1000.0, real'(late) / 1000.0, meets[1], REPORT_VALID_CELL, meets[0],
                         REPORT_INVALID_CELL));
      progress($sformatf("SWEEP context-reads-train: %0d points, %0d meets, address edges %0.1f ns apart against the reports",
                         probes, meets[0] + meets[1], real'(step) / 1000.0));

      // Every cell ends with the record of its update
      for (int j = 0; j < REPORT_COMMANDS / 2; j++) begin
        read_record(REPORT_FIRST_CELL + j, record, error_low, error_high);
        if (error_low || error_high || record !== case_records[2 * j + 1])
          fail($sformatf("cell %0d after the report case: record 0x%016h (errors %0d %0d), expected 0x%016h",
                         REPORT_FIRST_CELL + j, record, error_low, error_high, case_records[2 * j + 1]));
      end
      progress("case reports: every record checked");

      context_reads_at_phases(valid_word);
      irq_watch = 1'b0;
      reg_write(REG_IRQ_MASK, 32'h0);
    endtask

    // Strobe edge and address edge that place a read nearest to target, in ps from the strobe's
    // clk_core edge: at or below it (mode -1), at or above it (mode 1) or either way (mode 0).
    // Every clk_core phase of the clocks' repeat is tried from first_cycle on.
    function void plan_report_phase(input longint first_cycle, input longint target, input int mode,
                                    input longint core_base_cycle, input longint core_base_ps,
                                    input longint hclk_base_ps, output longint cycle, output longint offset);
      longint phases;
      longint edge_ps;
      longint below;
      longint candidate;
      longint distance;
      longint best;
      phases = report_hclk_ps() / report_common_step(report_core_ps(), report_hclk_ps());
      cycle = -1;
      offset = 0;
      best = 0;
      for (longint c = first_cycle; c < first_cycle + phases; c++) begin
        edge_ps = core_base_ps + (c - core_base_cycle) * report_core_ps();
        below = hclk_base_ps + report_hclk_ps() * ((edge_ps + target - hclk_base_ps) / report_hclk_ps());
        for (int up = 0; up < 2; up++) begin
          candidate = below + up * report_hclk_ps() - edge_ps;
          if ((mode < 0 && candidate > target) || (mode > 0 && candidate < target))
            continue;
          distance = candidate > target ? candidate - target : target - candidate;
          if (cycle < 0 || distance < best) begin
            cycle = c;
            offset = candidate;
            best = distance;
          end
        end
      end
    endfunction

    // Each command of window 1 waits at the head of the queue for its span while the stream is
    // held at the span's last sample. The bench lets that sample through at a clk_core edge of
    // its choice, so every report lies at one fixed number of cycles after its strobe edge, at a
    // clk_core phase against hclk that the bench sets. The stream runs at a fixed spacing, so
    // the strobes that follow keep their place too. Reads are aimed in ps from the strobe edge,
    // on the finest step between the edges of the two clocks, and the boundary is bisected to at
    // most a quarter of a clk_core period. Then reads are aimed at clk_core edges against it: at
    // the first, middle and last phase of the report's own cycle, one cycle before it and one
    // cycle after, each at an acquisition and at an update.
    task context_reads_at_phases(input logic [31:0] valid_word);
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] unused;
      bit          error;
      real         rise_ns;
      longint      start;
      longint      gate;
      longint      next_gate;
      longint      saved_gate;
      int          saved_mode;
      int          saved_spacing;
      longint      core_base_cycle;
      longint      core_base_ps;
      longint      hclk_base_ps;
      longint      step;
      longint      resolution;
      longint      strobe_edge_ps;
      longint      interrupt_ps;
      longint      rise_ps;
      longint      early;
      longint      late;
      longint      target;
      longint      offset;
      longint      cycle;
      longint      last;
      longint      targets [$];
      int          mode;
      int          command;
      int          reports;
      int          waits;
      int          base_waits;
      int          meets [2];
      bit          served_at_once;
      bit          acquisition;
      bit          bisected;
      longint      offsets [$];
      bit          served [$];
      bit          kinds [$];
      logic [63:0] record;
      bit          error_low;
      bit          error_high;

      step = report_common_step(report_core_ps(), report_hclk_ps());
      resolution = (report_core_ps() / 4) / step * step;
      if (resolution < step)
        resolution = step;

      // Hold the stream at the first span's last sample from the arm on
      saved_gate = stream_gate;
      saved_mode = stream_mode;
      saved_spacing = stream_spacing;
      stream_mode = 2;
      stream_spacing = 4;
      start = stream_time - stream_shift + 300;
      make_report_case(1, start, REPORT_PHASE_FIRST_CELL);
      gate = start + stream_shift + command_offset(REPORT_COMMANDS) + REPORT_SPAN_LAST;
      stream_gate = gate;
      arm_window(start + stream_shift);

      // Take both clocks' edges from the bench's clock processes
      @(posedge hclk);
      hclk_base_ps = report_ps($realtime);
      @(posedge clk_core);
      #(drive_ns / 2.0);
      core_base_cycle = core_cycle;
      core_base_ps = report_ps($realtime - drive_ns / 2.0);

      ahb_seize();
      early = 0;
      late = 0;
      interrupt_ps = 0;
      base_waits = 0;
      bisected = 1'b0;
      reports = 0;
      for (int j = 0; j < REPORT_COMMANDS; j++) begin
        command = REPORT_COMMANDS + j;
        acquisition = j % 2 == 0;
        if (bisected && targets.size() == 0 && acquisition)
          break;
        seized_transfer(1'b1, REG_CTX_SEL, acquisition ? REPORT_VALID_CELL : REPORT_INVALID_CELL, unused, error);
        seized_transfer(1'b1, REG_CMD, command_word(command), unused, error);

        // Check that the command waits alone for its span
        wait_stream(gate - 1, 40000, "the span of a phase report");
        seized_transfer(1'b0, REG_MSTATUS, 32'h0, status, error);
        if (status[0] !== 1'b0 || status[7:4] !== 4'd1)
          abort_run($sformatf("phase report %0d: MSTATUS 0x%08h with the stream held at the span's last sample, expected the command waiting alone",
                              j, status));

        // Far ahead, within the update, then halfway, and at last at clk_core edges
        if (j == 0) begin
          target = 100 * report_core_ps();
          mode = 0;
        end else if (j == 1) begin
          target = interrupt_ps - 50 * report_core_ps();
          mode = 1;
        end else if (late - early > resolution) begin
          target = early + (late - early) / 2;
          mode = 0;
        end else begin
          if (!bisected) begin
            bisected = 1'b1;
            last = early;
            while (last - step > late - report_core_ps())
              last -= step;
            targets.push_back(early);
            targets.push_back(last);
            if (early - last >= 2 * step)
              targets.push_back(early - (early - last) / step / 2 * step);
            targets.push_back(early - report_core_ps());
            targets.push_back(early + report_core_ps());

            // Aim at each edge twice, at an acquisition and at an update
            for (int i = targets.size() - 1; i >= 0; i--)
              targets.insert(i, targets[i]);
          end
          if (targets.size() == 0)
            targets.push_back(early);
          target = targets.pop_front();
          mode = -1;
        end
        plan_report_phase(core_cycle + 4, target, mode, core_base_cycle, core_base_ps, hclk_base_ps, cycle, offset);
        if (j > 1 && !bisected && (offset <= early || offset >= late))
          abort_run($sformatf("phase report %0d: no address edge between %0.3f and %0.3f ns", j, real'(early) / 1000.0,
                              real'(late) / 1000.0));

        // Let the span's last sample through at the chosen edge
        do begin
          @(posedge clk_core);
          #(drive_ns / 2.0);
        end while (core_cycle < cycle);
        next_gate = j + 1 < REPORT_COMMANDS ? start + stream_shift + command_offset(command + 1) + REPORT_SPAN_LAST : saved_gate;
        stream_gate = next_gate;
        strobe_edge_ps = core_base_ps + (cycle - core_base_cycle) * report_core_ps();
        if (core_cycle != cycle || report_ps($realtime - drive_ns / 2.0) != strobe_edge_ps)
          abort_run($sformatf("phase report %0d: clk_core edge %0d at %0.3f ns, expected edge %0d at %0.3f ns", j, core_cycle,
                              $realtime - drive_ns / 2.0, cycle, real'(strobe_edge_ps) / 1000.0));
        #(drive_ns);
        if (stream_time != gate + 1 || strobe_cycle[int'(gate % RING)] != cycle)
          abort_run($sformatf("phase report %0d: the span's last sample was not driven after clk_core edge %0d", j, cycle));
        gate = next_gate;

        aimed_context_read(REPORT_COMMANDS + j, real'(strobe_edge_ps + offset) / 1000.0, data, waits, error);
        if (j == 0)
          base_waits = waits;
        served_at_once = waits <= base_waits + 2;
        reports++;
        offsets.push_back(offset);
        served.push_back(served_at_once);
        kinds.push_back(acquisition);
        if (!error)
          check_report_read("phase", j, command, acquisition, offset, "the span's last strobe", data, valid_word);

        // Move the boundary
        if (j == 0) begin
          early = offset;
        end else if (j == 1) begin
          if (served_at_once)
            abort_run($sformatf("a read %0.1f ns ahead of the report's interrupt did not wait for the update",
                                real'(interrupt_ps - offset) / 1000.0));
          late = offset;
        end else if (served_at_once && offset >= late) begin
          fail($sformatf("phase report %0d: a read at %0.3f ns was served at once, one at %0.3f ns waited for the update",
                         j, real'(offset) / 1000.0, real'(late) / 1000.0));
        end else if (!served_at_once && offset <= early) begin
          fail($sformatf("phase report %0d: a read at %0.3f ns waited for the update, one at %0.3f ns was served at once",
                         j, real'(offset) / 1000.0, real'(early) / 1000.0));
        end else if (served_at_once && offset > early) begin
          early = offset;
        end else if (!served_at_once && offset < late) begin
          late = offset;
        end

        // Check that each report lies a fixed time after its strobe edge
        wait_report_irq(REPORT_COMMANDS + j, rise_ns);
        rise_ps = report_ps(rise_ns) - strobe_edge_ps;
        if (j == 0)
          interrupt_ps = rise_ps;
        else if (rise_ps - interrupt_ps > 3 * report_hclk_ps() / 2 || interrupt_ps - rise_ps > 3 * report_hclk_ps() / 2)
          abort_run($sformatf("phase report %0d: record interrupt %0.1f ns after the span's last strobe, %0.1f ns for the first, so reads cannot be aimed",
                              j, real'(rise_ps) / 1000.0, real'(interrupt_ps) / 1000.0));
      end
      ahb_unseize();
      stream_gate = saved_gate;
      stream_mode = saved_mode;
      stream_spacing = saved_spacing;

      count_report_meets(offsets, served, kinds, early, late, meets);
      progress($sformatf("%0d CTX_DATA reads aimed from the span's last strobe: the last read served at once starts %0.3f ns after it, the first that waits %0.3f ns, %0d reads of cell %0d at an acquisition and %0d of cell %0d at an update started in the report's cycle",
                         reports, real'(early) / 1000.0, real'(late) / 1000.0, meets[1], REPORT_VALID_CELL, meets[0],
                         REPORT_INVALID_CELL));
      progress($sformatf("SWEEP context-reads-phases: %0d points, %0d meets, address edges %0.1f ns apart against the reports",
                         reports, meets[0] + meets[1], real'(step) / 1000.0));
      if (!bisected || targets.size() != 0)
        fail($sformatf("reads aimed from the span's last strobe: %0d reports did not find the boundary to %0.3f ns and reach its clk_core edges (between %0.3f and %0.3f ns)",
                       reports, real'(resolution) / 1000.0, real'(early) / 1000.0, real'(late) / 1000.0));
      if (late - early >= report_core_ps())
        fail($sformatf("reads aimed from the span's last strobe: the boundary lies between %0.3f and %0.3f ns, not found to one clk_core cycle",
                       real'(early) / 1000.0, real'(late) / 1000.0));
      if (meets[1] < 2 || meets[0] < 2)
        fail($sformatf("reads aimed from the span's last strobe: %0d reads at an acquisition and %0d at an update started in the report's cycle, expected 2 of each",
                       meets[1], meets[0]));

      // Every cell ends with the record of its update
      for (int j = 0; j < reports / 2; j++) begin
        read_record(REPORT_PHASE_FIRST_CELL + j, record, error_low, error_high);
        if (error_low || error_high || record !== case_records[REPORT_COMMANDS + 2 * j + 1])
          fail($sformatf("cell %0d after the phase reports: record 0x%016h (errors %0d %0d), expected 0x%016h",
                         REPORT_PHASE_FIRST_CELL + j, record, error_low, error_high,
                         case_records[REPORT_COMMANDS + 2 * j + 1]));
      end
      progress($sformatf("case reports: every record of the %0d phase reports checked", reports));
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

      // The start time must arrive in the partition's March, between R and T. T lies 2576 hclk
      // cycles before the edge that set STATUS[4], and handover_cycle counts the clk_core edges
      // before it.
      if (before_ns < 0.0 || report_ps(done_ns - before_ns) != report_hclk_ps())
        abort_run($sformatf("STATUS[4] read 0 at %0.1f ns and 1 at %0.1f ns, so its edge is not known to one hclk cycle",
                            before_ns, done_ns));
      handover_cycle = core_edges_before_ps(report_ps(done_ns - 2576.0 * hclk_period_ns));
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
