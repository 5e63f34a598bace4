// Tests of the top-level harness

  // CTRL read back against the value that it must hold
  task automatic check_ctrl(input logic [31:0] expected, input string when);
    logic [31:0] value;
    reg_read(REG_CTRL, value);
    if (value !== expected) error($sformatf("CTRL reads 0x%08h %s, expected 0x%08h", value, when, expected));
    else info($sformatf("CTRL reads 0x%08h %s", value, when));
  endtask

  // Resets at their minimum lengths, together and alone, with every control output known
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] ctrl_on;
    bit          failed;

    // Power the domain up with PPS_FALLING set where the design has it, to see what each reset does to it
    ctrl_on = pps_setting ? 32'h3 : 32'h1;
    resets_together(bad_input, 1'b1);
    check_outputs = 1'b1;
    check_boundary = 1'b1;
    check_clamps = 1'b1;

    // Access in the first cycle after the resets
    reg_read(REG_ID, value);
    if (value !== 32'h4354_4131) error($sformatf("ID reads 0x%08h", value));
    tap_check_idcode();

    // Domain on, one bridge access, then each reset alone in mid-traffic
    reg_write(REG_CTRL, ctrl_on);
    wait_power_state(STATE_ON, 20000, "power-up");
    reg_read(REG_MSTATUS, value);

    fork
      core_reset_alone();
      repeat (4) ahb_transfer(1'b0, REG_MSTATUS, 32'h0, unused, failed);
    join
    #2000.0;
    wait_power_state(STATE_ON, 20000, "domain after the core reset");
    reg_read(REG_MSTATUS, value);
    if (pps_setting) check_ctrl(ctrl_on, "after core_rst_n alone");

    fork
      ahb_reset_alone();
      begin
        repeat (2) @(posedge hclk);
        ahb_transfer(1'b0, REG_STATUS, 32'h0, unused, failed);
      end
    join
    wait_power_state(STATE_OFF, 20000, "power-down after hresetn");
    if (pps_setting) check_ctrl(32'h0, "after hresetn alone");

    fork
      tap_reset_alone();
      repeat (3) reg_read(REG_ID, value);
    join
    tap_check_idcode();

    // Resets together again with traffic and the domain on
    reg_write(REG_CTRL, ctrl_on);
    wait_power_state(STATE_ON, 20000, "second power-up");
    fork
      resets_together(1'b0, 1'b0);
      ahb_transfer(1'b0, REG_MSTATUS, 32'h0, unused, failed);
    join
    wait_power_state(STATE_OFF, 20000, "power-down after the resets");
    if (pps_setting) check_ctrl(32'h0, "after the resets together");
    #2000.0;
    result("output_samples", $sformatf("%0d", output_samples));
    result("clamp_samples", $sformatf("%0d", clamp_samples));
    report_scan_out();
  endtask

  // Load replica 0 of half A, arm a capture at once and run two commands for one cell_index
  task automatic track(input int cell_index, input int phase, output logic [63:0] records [2]);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    bit          failed;

    reg_write(REG_REP_CTRL, 32'h1);
    reg_write(REG_WIN_START_LO, 32'h0);
    reg_write(REG_WIN_START_HI, 32'h0);
    reg_write(REG_WIN_CTRL, 32'h1);
    for (int w = 0; w < 128; w++) begin
      reg_write(REPLICA_BASE + 16'(4 * w), $urandom);
    end
    reg_write(REG_REP_CTRL, 32'h2);
    info($sformatf("phase %0d: replica loaded and capture armed", phase));
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_write(REG_CMD, {8'h00, 12'd0, 1'b0, 3'd0, 8'(cell_index)});
    reg_write(REG_CMD, {8'h00, 12'd40, 1'b0, 3'd0, 8'(cell_index)});

    for (int n = 0; n < 2; n++) begin
      longint began;
      began = $time;
      value = 0;
      while (value[0] !== 1'b1) begin
        if ($time - began > 200_000_000) begin
          error($sformatf("phase %0d: record %0d of cell %0d not written within 200 us", phase, n, cell_index));
          records[n] = 'x;
          return;
        end
        #500.0;
        reg_read(REG_IRQ_STATUS, value);
      end
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_read(REG_LAST_RECORD, value);
      if (value !== 32'(cell_index)) error($sformatf("LAST_RECORD is %0d, expected %0d", value, cell_index));
      ahb_transfer(1'b0, RECORD_BASE + 16'(8 * cell_index), 32'h0, low, failed);
      if (failed) error("record low word read answered ERROR");
      ahb_transfer(1'b0, RECORD_BASE + 16'(8 * cell_index + 4), 32'h0, high, failed);
      if (failed) error("record high word read answered ERROR");
      records[n] = {high, low};
      if ($isunknown(records[n])) begin
        error($sformatf("phase %0d: record %0d of cell %0d has unknown bits %b", phase, n, cell_index, records[n]));
      end else if (records[n][58] !== (n == 0)) begin
        error($sformatf("phase %0d: record %0d of cell %0d has the first-update flag %b", phase, n, cell_index,
                        records[n][58]));
      end
      info($sformatf("phase %0d: record %0d of cell %0d is 0x%016h (%s)", phase, n, cell_index, records[n],
                     n == 0 ? "acquisition" : "tracking update"));
    end
  endtask

  // Domain off, on, off, on, off, with the partition unknown whenever its supply is off
  task automatic test_power();
    logic [63:0] records [2];
    logic [63:0] first_records [2];
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    bit          failed;
    int          cell_index;

    cell_index = 5;
    resets_together(1'b0, 1'b1);
    check_outputs = 1'b1;
    check_boundary = 1'b1;
    check_clamps = 1'b1;
    check_srams = 1'b1;
    wait_power_state(STATE_OFF, 20000, "power-down after the resets");
    #3000.0;

    for (int phase = 1; phase <= 2; phase++) begin
      reg_write(REG_CTRL, 32'h1);
      wait_power_state(STATE_ON, 20000, $sformatf("power-up %0d", phase));
      if (phase == 2 && bad_input) begin
        fork
          begin
            #20000.0;
            board_fault = 1'b1;
          end
        join_none
      end
      track(cell_index, phase, records);
      if (phase == 1) begin
        first_records = records;
      end else if (records[1] === first_records[1]) begin
        error("the record after the second power-up equals the one before it");
      end
      board_fault = 1'b0;
      reg_write(REG_CTRL, 32'h0);
      wait_power_state(STATE_OFF, 40000, $sformatf("power-down %0d", phase));

      // The always-on results keep the record, and the bridge refuses
      ahb_transfer(1'b0, RECORD_BASE + 16'(8 * cell_index), 32'h0, low, failed);
      ahb_transfer(1'b0, RECORD_BASE + 16'(8 * cell_index + 4), 32'h0, high, failed);
      if (failed || {high, low} !== records[1]) begin
        error($sformatf("record of cell %0d reads 0x%016h with the domain off, expected 0x%016h", cell_index,
                        {high, low}, records[1]));
      end
      ahb_transfer(1'b0, REG_MSTATUS, 32'h0, value, failed);
      if (!failed) error("MSTATUS read with the domain off was not answered ERROR");
      #3000.0;
    end
    result("clamp_samples", $sformatf("%0d", clamp_samples));
    result("clamped_samples", $sformatf("%0d", clamped_samples));
    result("open_unknown", $sformatf("%0d %0d %0d %0d", open_unknown[0], open_unknown[1], open_unknown[2],
                                     open_unknown[3]));
    report_scan_out();
  endtask

  // MBIST from the TAP with the domain off, and an optional stuck bit
  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] value;
    string       fault;
    longint      began;

    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    resets_together(1'b0, 1'b1);
    check_outputs = 1'b1;
    check_boundary = 1'b1;
    check_clamps = 1'b1;
    wait_power_state(STATE_OFF, 20000, "power-down after the resets");
    for (int port = 0; port < SRAM_PORTS; port++) begin
      bist_written[port] = '0;
      bist_read[port] = '0;
      port_en[port] = 1'bx;
    end
    check_srams = 1'b1;
    if (fault != "none") begin
      fork
        run_fault(fault);
      join_none
      info($sformatf("fault %s injected", fault));
    end

    tap_check_idcode();
    tap_load_ir(IR_MBIST_START);
    info("MBIST_START loaded and Run-Test/Idle entered");
    began = $time;
    status = '0;
    while (status[16] !== 1'b1) begin
      if ($time - began > 1_000_000_000) begin
        error("MBIST not done within 1 ms");
        return;
      end
      #5000.0;
      tap_load_ir(IR_MBIST_STAT);
      tap_shift_dr(18, 32'h0, status);
    end
    if ($isunknown(status[17:0])) error($sformatf("MBIST_STAT has unknown bits %b", status[17:0]));
    info($sformatf("MBIST_STAT after %0d us: passed %b, done %b, fail %016b", ($time - began) / 1000, status[17],
                   status[16], status[15:0]));

    reg_read(REG_BIST_RESULT, value);
    if (value[15:0] !== status[15:0]) error($sformatf("BIST_RESULT 0x%04h differs from MBIST_STAT", value[15:0]));
    reg_read(REG_STATUS, value);
    if (value[5:3] !== {status[17], 2'b10}) error($sformatf("STATUS MBIST bits %b", value[5:3]));
    wait_power_state(STATE_OFF, 40000, "power-down after MBIST");
    report_sram_ports();
    result("mbist_passed", $sformatf("%b", status[17]));
    result("mbist_fail", $sformatf("%04h", status[15:0]));
  endtask

  // GNSS pulses of each selected edge at every phase against clk_core and every distance from a strobe
  // A pulse holds its active level for PPS_ACTIVE_CYCLES, longer than the hold-off, so that a capture
  // of its trailing edge would be seen as a second change of time_pps.
  localparam int PPS_ACTIVE_CYCLES = 6;

  longint  pps_change_edge;
  realtime pps_change_time;
  int      pps_changes = 0;
  int      pps_captures = 0;
  realtime pps_last_change = -1.0;

  always @(dut.u_meas.time_pps) begin
    if (core_rst_n === 1'b1) begin
      if (pps_changes == 0) begin
        pps_change_edge = core_cycle;
        pps_change_time = $realtime;
      end
      pps_changes++;
      if ($realtime != pps_last_change) pps_captures++;
      pps_last_change = $realtime;
    end
  end

  task automatic gnss_pulses(input string setting, input bit falling_pulses, input int pulses, input int phases);
    int          measured;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] phase_word;
    logic [47:0] pps;

    measured = 0;
    for (int i = 0; i < pulses; i++) begin
      real     phase_ns;
      longint  e0;
      realtime edge_time;
      longint  s;
      int      k;
      int      edges;
      int      offset;

      // Edge at a phase after a rising clk_core edge, a varying number of cycles after a strobe
      phase_ns = 8.0 * ((i % phases) + 0.5) / phases;
      wait (strobe_edge.size() > 0 && core_cycle == strobe_edge[$]);
      repeat ((i / phases) % 5) @(posedge clk_core);
      @(posedge clk_core);
      #(phase_ns);
      e0 = core_cycle + 1;
      pps_changes = 0;
      edge_time = $realtime;
      gnss_pps = !falling_pulses;
      repeat (PPS_ACTIVE_CYCLES) @(posedge clk_core);
      #1.0;
      gnss_pps = falling_pulses;
      repeat (8) @(posedge clk_core);
      #1.0;
      if (pps_changes != 1) begin
        error($sformatf("%s edge pulse %0d at phase %.2f ns: time_pps changed %0d times", setting, i, phase_ns,
                        pps_changes));
        if (pps_changes == 0) continue;
      end
      edges = int'(pps_change_edge - e0);

      // Timestamp against the strobes and the cycles since the last one
      pps = dut.u_meas.time_pps;
      reg_read(16'h001C, low);
      reg_read(16'h0020, high);
      reg_read(16'h0024, phase_word);
      s = longint'({high, low});
      k = int'(phase_word[2:0]);
      if (s[41:0] !== pps[47:6]) error($sformatf("pulse %0d: PPS_LO %0d against time_pps %0d", i, s, pps[47:6]));
      if (pps[5:0] !== (k >= 4 ? 6'd63 : 6'(16 * k))) error($sformatf("pulse %0d: fraction %0d for k %0d", i,
                                                                      pps[5:0], k));
      if (s < 1 || s > strobe_edge.size()) begin
        error($sformatf("pulse %0d: sample time %0d outside the %0d strobes sent", i, s, strobe_edge.size()));
        continue;
      end
      offset = int'(e0 - (strobe_edge[s - 1] + k));
      measured++;
      $display("GATE PULSE %s %0d %.3f %0d %.3f %0d %0d %0d", setting, i, phase_ns, edges,
               pps_change_time - edge_time, s, k, offset);
      repeat (8) @(posedge clk_core);
    end
    result($sformatf("pulses_%s", setting), $sformatf("%0d", measured));
  endtask

  // The run names the settings in +edges, and writes CTRL before each one only where the design has PPS_FALLING
  task automatic test_gnss();
    string edge_list;
    string gnss_bad;
    string settings [$];
    int    pulses;
    int    start;

    if (!$value$plusargs("pulses=%d", pulses)) pulses = 160;
    if (!$value$plusargs("edges=%s", edge_list)) edge_list = "rising";
    if (!$value$plusargs("gnss_bad=%s", gnss_bad)) gnss_bad = "none";
    start = 0;
    for (int c = 0; c <= edge_list.len(); c++) begin
      if (c == edge_list.len() || edge_list[c] == ",") begin
        settings.push_back(edge_list.substr(start, c - 1));
        start = c + 1;
      end
    end

    stream_on = 1'b0;
    resets_together(1'b0, 1'b1);
    check_outputs = 1'b1;
    check_boundary = 1'b1;
    check_clamps = 1'b1;
    repeat (12) @(posedge clk_core);
    strobe_edge.delete();
    stream_on = 1'b1;
    repeat (40) @(posedge clk_core);

    foreach (settings[n]) begin
      bit falling;
      bit falling_pulses;
      if (settings[n] != "rising" && settings[n] != "falling") begin
        error($sformatf("unknown GNSS pulse edge %s", settings[n]));
        continue;
      end
      falling = settings[n] == "falling";

      // Select the edge, then move the pulse to its inactive level
      if (pps_setting && falling && gnss_bad == "unwritten") begin
        info("bad input: CTRL.PPS_FALLING is not written");
      end else if (pps_setting) begin
        reg_write(REG_CTRL, {30'b0, falling, 1'b0});
        check_ctrl({30'b0, falling, 1'b0}, $sformatf("after selecting the %s edge", settings[n]));
      end
      falling_pulses = falling && gnss_bad != "wrong_edge";
      if (falling != falling_pulses) info("bad input: rising pulses with the falling edge selected");
      repeat (8) @(posedge clk_core);
      #1.0;
      gnss_pps = falling_pulses;
      repeat (8) @(posedge clk_core);
      info($sformatf("%0d pulses of the %s edge", pulses, settings[n]));
      gnss_pulses(settings[n], falling_pulses, pulses, 32);
    end

    // Clear the setting by hresetn alone with the pulse held high, then take rising edges without a write
    if (pps_setting && settings.size() > 0 && settings[settings.size() - 1] == "falling") begin
      ahb_reset_alone();
      check_ctrl(32'h0, "after hresetn alone");
      repeat (8) @(posedge clk_core);
      #1.0;
      gnss_pps = 1'b0;
      repeat (8) @(posedge clk_core);
      info("32 pulses of the rising edge after hresetn alone");
      gnss_pulses("hresetn", 1'b0, 32, 32);
    end
    result("captures", $sformatf("%0d", pps_captures));
  endtask
