// IEEE 1149.1 test access port driver

    // TMS and TDI change on the falling edge, TDO is taken on the rising edge
    task tap_clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    endtask

    task tap_step(input bit tms_value);
      logic unused;
      tap_clock(tms_value, 1'b0, unused);
    endtask

    // Five clocks with TMS high reach Test-Logic-Reset from any state
    task tap_reset_by_tms();
      repeat (5)
        tap_step(1'b1);
      tap_step(1'b0);
    endtask

    // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
    task tap_shift_ir(input logic [3:0] ir_in, output logic [3:0] ir_out);
      logic bit_out;
      tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      for (int i = 0; i < 4; i++) begin
        tap_clock(i == 3, ir_in[i], bit_out);
        ir_out[i] = bit_out;
      end
      tap_step(1'b1);
      tap_step(1'b0);
    endtask

    // From Run-Test/Idle through Shift-DR and back to Run-Test/Idle
    task tap_shift_dr(input int length, input logic [63:0] dr_in, output logic [63:0] dr_out);
      logic bit_out;
      dr_out = '0;
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1, dr_in[i], bit_out);
        dr_out[i] = bit_out;
      end
      tap_step(1'b1);
      tap_step(1'b0);
    endtask

    // Shift-DR with a stop in Pause-DR after pause_at bits; the register must hold its place
    task tap_shift_dr_paused(input int length, input int pause_at, input logic [63:0] dr_in, output logic [63:0] dr_out);
      logic bit_out;
      dr_out = '0;
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == pause_at - 1 || i == length - 1, dr_in[i], bit_out);
        dr_out[i] = bit_out;
        if (i == pause_at - 1) begin
          tap_step(1'b0);
          tap_step(1'b0);
          tap_step(1'b1);
          tap_step(1'b0);
        end
      end
      tap_step(1'b1);
      tap_step(1'b0);
    endtask

    // Shift-IR with a stop in Pause-IR after two bits
    task tap_shift_ir_paused(input logic [3:0] ir_in, output logic [3:0] ir_out);
      logic bit_out;
      tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      for (int i = 0; i < 4; i++) begin
        tap_clock(i == 1 || i == 3, ir_in[i], bit_out);
        ir_out[i] = bit_out;
        if (i == 1) begin
          tap_step(1'b0);
          tap_step(1'b1);
          tap_step(1'b0);
        end
      end
      tap_step(1'b1);
      tap_step(1'b0);
    endtask

    // Capture then Exit1 and Update with no shift, from Run-Test/Idle back to it
    task tap_capture_update(input bit instruction);
      if (instruction)
        tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
    endtask

    task tap_load_ir(input logic [3:0] code);
      logic [3:0] captured;
      tap_shift_ir(code, captured);
      if (captured !== IR_CAPTURE)
        fail($sformatf("TAP Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
    endtask

    task tap_check_idcode(input string when);
      logic [63:0] value;
      tap_shift_dr(32, 64'hFFFF_FFFF, value);
      if (value[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE %s reads 0x%08h, expected 0x%08h", when, value[31:0], IDCODE_VALUE));
      else
        progress($sformatf("IDCODE %s reads 0x%08h", when, value[31:0]));
    endtask

    // A one-bit register delays TDI by one clock after a captured 0
    task tap_check_bypass(input logic [3:0] code);
      logic [63:0] pattern;
      logic [63:0] value;
      pattern = {$urandom, $urandom};
      tap_load_ir(code);
      tap_shift_dr(33, pattern, value);
      if (value[0] !== 1'b0 || value[32:1] !== pattern[31:0])
        fail($sformatf("instruction %b: bypass shifted out 0x%09h for 0x%08h, expected 0x%09h",
                       code, value[32:0], pattern[31:0], {pattern[31:0], 1'b0}));
    endtask

    // MBIST_STAT is {passed, done, fail[15:0]}
    task tap_read_mbist_stat(output logic [17:0] status);
      logic [63:0] value;
      tap_load_ir(IR_MBIST_STAT);
      tap_shift_dr(18, 64'h0, value);
      status = value[17:0];
    endtask

    // Loading MBIST_START and entering Run-Test/Idle requests a test; TMS stays low to hold it
    task tap_request_mbist();
      tap_load_ir(IR_MBIST_START);
    endtask

    // The first rising edge after the release already takes TMS low to Run-Test/Idle
    task tap_reset_pin(input int cycles);
      @(negedge tck);
      #(3.0);
      trst_n = 1'b0;
      tms = 1'b1;
      repeat (cycles)
        @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      tms = 1'b0;
    endtask
