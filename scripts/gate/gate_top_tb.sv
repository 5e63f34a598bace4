// Top-level harness for the four-state and gate-level runs

`timescale 1ns / 1ps

module gate_top_tb;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0028;
  localparam logic [15:0] REG_LAST_RECORD = 16'h002C;
  localparam logic [15:0] REG_MSTATUS = 16'h1000;
  localparam logic [15:0] REG_WIN_START_LO = 16'h1008;
  localparam logic [15:0] REG_WIN_START_HI = 16'h100C;
  localparam logic [15:0] REG_WIN_CTRL = 16'h1010;
  localparam logic [15:0] REG_WIN_COUNT = 16'h101C;
  localparam logic [15:0] REG_CMD = 16'h1020;
  localparam logic [15:0] REG_REP_CTRL = 16'h1024;
  localparam logic [15:0] REPLICA_BASE = 16'h4000;
  localparam logic [15:0] RECORD_BASE = 16'h2000;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7A_1001;

  localparam int STATE_OFF = 0;
  localparam int STATE_ON = 4;

  // Minimum reset lengths of the interface specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;

  // Load switch of the board: rise, acknowledge, and fall after pwr_req drops
  localparam real SUPPLY_RISE_NS = 400.0;
  localparam real SUPPLY_ACK_NS = 100.0;
  localparam real SUPPLY_FALL_NS = 1200.0;

  // Clock edges never coincide, since no two clocks are related
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  real         core_period_ns;

  initial begin
    string period_text;
    if (!$value$plusargs("core_period_ns=%s", period_text)) $fatal(1, "the run gives no +core_period_ns");
    core_period_ns = period_text.atoreal();
    info($sformatf("clk_core period %.2f ns", core_period_ns));
    #(core_period_ns / 2.0);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #5.3;
    forever #5.0 hclk = ~hclk;
  end

  initial begin
    #21.7;
    forever #20.0 tck = ~tck;
  end

  // Inputs
  logic        core_rst_n = 1'b1;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic [3:0]  fe_gain = '0;
  logic        fe_valid = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        pwr_ack = 1'b0;
  logic        gnss_pps = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  // Outputs
  wire         fe_gain_hold;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire         pwr_req;
  wire         tdo;
  wire  [19:0] scan_out;

  cta_top dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_gain      (fe_gain),
    .fe_valid     (fe_valid),
    .fe_gain_hold (fe_gain_hold),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .gnss_pps     (gnss_pps),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run bookkeeping
  string  test_name;
  int     errors = 0;
  int     reported = 0;
  bit     bad_input = 1'b0;
  bit     pps_setting = 1'b0;
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // Stop a run that has failed many times over, since its later results tell no more
  localparam int ERROR_LIMIT = 500;

  task automatic error(input string text);
    errors++;
    if (reported < 20) begin
      $display("GATE ERROR %.1f ns: %s", $realtime, text);
      reported++;
    end
    if (errors == ERROR_LIMIT) begin
      $display("GATE INFO %.1f ns: stopped after %0d errors", $realtime, errors);
      result("error_limit", $sformatf("%0d", errors));
      result("errors", $sformatf("%0d", errors));
      $display("GATE DONE");
      $finish;
    end
  endtask

  task automatic info(input string text);
    $display("GATE INFO %.1f ns: %s", $realtime, text);
  endtask

  task automatic result(input string name, input string value);
    $display("GATE RESULT %s %s", name, value);
  endtask

  // Control outputs of cta_top, known from the end of the resets on
  bit check_outputs = 1'b0;
  int output_samples = 0;

  task automatic check_control_outputs();
    if (!check_outputs) begin
      return;
    end
    output_samples++;
    if ($isunknown(fe_gain_hold)) error("fe_gain_hold is unknown");
    if ($isunknown(hreadyout)) error("hreadyout is unknown");
    if ($isunknown(hresp)) error("hresp is unknown");
    if ($isunknown(irq)) error("irq is unknown");
    if ($isunknown(pwr_req)) error("pwr_req is unknown");
    if ($isunknown(tdo)) error("tdo is unknown");
  endtask

  // Control levels at the partition boundary, as the top drives and sees them
  bit check_boundary = 1'b0;

  task automatic check_boundary_controls();
    if (!check_boundary) begin
      return;
    end
    if ($isunknown(dut.u_meas.meas_rst_n)) error("meas_rst_n at the partition is unknown");
    if ($isunknown(dut.u_meas.br_req)) error("br_req at the partition is unknown");
    if ($isunknown(dut.u_meas.br_stop)) error("br_stop at the partition is unknown");
    if ($isunknown(dut.u_meas.bist_start)) error("bist_start at the partition is unknown");
  endtask

  always @(negedge hclk) begin
    check_control_outputs();
    check_boundary_controls();
  end

  // scan_out is defined in shift only, so unknown bits in functional operation are counted, not failed
  int scan_out_unknown [20];

  always @(negedge clk_core) begin
    if (check_outputs) begin
      for (int b = 0; b < 20; b++) begin
        if ($isunknown(scan_out[b])) scan_out_unknown[b]++;
      end
    end
  end

  task automatic report_scan_out();
    string counts = "";
    for (int b = 0; b < 20; b++) begin
      counts = {counts, $sformatf("%s%0d", b == 0 ? "" : " ", scan_out_unknown[b])};
    end
    result("scan_out_unknown", counts);
  endtask

  always @(negedge tck) begin
    #1.0;
    check_control_outputs();
  end

  // Clamp rules, checked on every falling clk_core edge
  bit supply_on = 1'b0;
  bit check_clamps = 1'b0;
  bit res_we_now = 1'b0;
  bit br_ack_now = 1'b0;
  int clamp_samples = 0;
  int clamped_samples = 0;
  int open_unknown [4];

  localparam int CLAMP_CONTROL = 0;
  localparam int CLAMP_RESULT = 1;
  localparam int CLAMP_BRIDGE = 2;
  localparam int CLAMP_SCAN = 3;

  task automatic clamp_rule(input string name, input int group, input logic enable, input logic out,
                            input logic value);
    bit clamping;
    if ($isunknown(enable)) begin
      error($sformatf("%s: isolation enable is unknown", name));
      return;
    end
    clamping = value ? enable : !enable;
    if (clamping) begin
      clamped_samples++;
      if (out !== value) begin
        error($sformatf("%s: clamped output is %b, not %b", name, out, value));
      end
    end else if (!supply_on) begin
      error($sformatf("%s: clamp open while the partition supply is off (output %b)", name, out));
    end else if ($isunknown(out)) begin
      case (group)
        CLAMP_CONTROL: error($sformatf("%s: unknown control level passes the open clamp", name));
        CLAMP_RESULT: if (res_we_now) error($sformatf("%s: unknown result data passes with res_we", name));
        CLAMP_BRIDGE: if (br_ack_now) error($sformatf("%s: unknown bridge data passes with br_ack", name));
        default: ;
      endcase
      open_unknown[group]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (check_clamps) begin
      clamp_samples++;
      check_all_clamps();
    end
  end

  // Partition outputs while its supply is off
  task automatic force_partition_outputs_unknown();
    force dut.u_meas.fe_gain_hold = 1'bx;
    force dut.u_meas.br_ack = 1'bx;
    force dut.u_meas.br_err = 1'bx;
    force dut.u_meas.br_rdata = 32'bx;
    force dut.u_meas.stat_idle = 1'bx;
    force dut.u_meas.stat_flags = 5'bx;
    force dut.u_meas.stat_busy = 1'bx;
    force dut.u_meas.res_we = 1'bx;
    force dut.u_meas.res_addr = 8'bx;
    force dut.u_meas.res_data = 64'bx;
    force dut.u_meas.bist_done = 1'bx;
    force dut.u_meas.bist_fail = 14'bx;
    force dut.u_meas.scan_out = 16'bx;
  endtask

  task automatic release_partition_outputs();
    release dut.u_meas.fe_gain_hold;
    release dut.u_meas.br_ack;
    release dut.u_meas.br_err;
    release dut.u_meas.br_rdata;
    release dut.u_meas.stat_idle;
    release dut.u_meas.stat_flags;
    release dut.u_meas.stat_busy;
    release dut.u_meas.res_we;
    release dut.u_meas.res_addr;
    release dut.u_meas.res_data;
    release dut.u_meas.bist_done;
    release dut.u_meas.bist_fail;
    release dut.u_meas.scan_out;
  endtask

  // BIST traffic and guard cycles at every SRAM port, sampled on the falling clock edge
  // A port may have no access, functional or BIST, in the two cycles on each side of a
  // BIST_EN change.
  localparam int SRAM_PORTS = 18;
  bit           check_srams = 1'b0;
  int           bist_writes [SRAM_PORTS];
  int           bist_reads [SRAM_PORTS];
  logic [511:0] bist_written [SRAM_PORTS];
  logic [511:0] bist_read [SRAM_PORTS];
  logic         port_en [SRAM_PORTS];
  logic [1:0]   port_history [SRAM_PORTS];
  int           port_after [SRAM_PORTS];
  int           bist_changes [SRAM_PORTS];

  task automatic sram_port_sample(input int port, input string name, input bit always_on, input logic en,
                                  input logic men, input logic bist_men, input logic bist_wen, input logic bist_ren,
                                  input logic [8:0] address);
    logic access;
    if (!check_srams || !(always_on || (supply_on && check_clamps && dut.u_meas.meas_rst_n === 1'b1))) begin
      port_en[port] = 1'bx;
      port_history[port] = '0;
      port_after[port] = 0;
      return;
    end
    if ($isunknown(en)) begin
      error($sformatf("%s: BIST_EN is unknown", name));
      return;
    end
    access = en ? bist_men : men;
    if ($isunknown(access)) begin
      error($sformatf("%s: memory enable is unknown", name));
      return;
    end
    if (!$isunknown(port_en[port]) && en != port_en[port]) begin
      bist_changes[port]++;
      if (port_history[port] != 2'b00) error($sformatf("%s: access in the two cycles before BIST_EN changed", name));
      port_after[port] = 2;
    end
    if (port_after[port] > 0) begin
      if (access) error($sformatf("%s: access in the two cycles after BIST_EN changed", name));
      port_after[port]--;
    end
    port_en[port] = en;
    port_history[port] = {port_history[port][0], access};
    if (en && access) begin
      if ($isunknown({bist_wen, bist_ren, address})) begin
        error($sformatf("%s: BIST access with unknown controls or address", name));
      end else if (bist_wen) begin
        bist_writes[port]++;
        bist_written[port][address] = 1'b1;
      end else if (bist_ren) begin
        bist_reads[port]++;
        bist_read[port][address] = 1'b1;
      end
    end
  endtask

  task automatic report_sram_ports();
    for (int port = 0; port < SRAM_PORTS; port++) begin
      $display("GATE SRAM %s %0d %0d %0d %0d %0d", sram_port_name(port), bist_writes[port], bist_reads[port],
               $countones(bist_written[port]), $countones(bist_read[port]), bist_changes[port]);
    end
  endtask

  // Load switch and the partition's supply
  task automatic supply_down();
    supply_on = 1'b0;
    force_partition_outputs_unknown();
    make_partition_state_unknown();
    info("partition supply off: every partition output and state element unknown");
  endtask

  task automatic supply_up();
    make_partition_state_unknown();
    release_partition_outputs();
    supply_on = 1'b1;
    info("partition supply on: state unknown until the partition reset acts");
  endtask

  bit board_fault = 1'b0;

  initial begin : board
    supply_down();
    forever begin
      wait (pwr_req === 1'b1 && test_mode === 1'b0);
      #(SUPPLY_RISE_NS);
      supply_up();
      #(SUPPLY_ACK_NS);
      pwr_ack = 1'b1;
      wait (pwr_req === 1'b0 || board_fault);
      if (board_fault) begin
        info("board fault: the supply drops while the partition is on");
      end else begin
        #(SUPPLY_FALL_NS);
      end
      supply_down();
      #(SUPPLY_ACK_NS);
      pwr_ack = 1'b0;
      wait (board_fault == 1'b0);
    end
  end

  // Sample stream: a strobe every 4 or 5 cycles with known samples
  bit     stream_on = 1'b1;
  longint strobe_edge [$];

  initial begin : stream
    forever begin
      repeat (3 + $urandom % 2) @(posedge clk_core);
      #1.0;
      if (stream_on) begin
        fe_i = 12'($urandom);
        fe_q = 12'($urandom);
        fe_gain = 4'($urandom % 8);
        fe_valid = 1'b1;
        @(posedge clk_core);
        #1.0;
        strobe_edge.push_back(core_cycle);
        fe_valid = 1'b0;
      end
    end
  end

  // AHB-Lite master, one transfer at a time, with hready tied to hreadyout
  int ahb_timeout = 2000;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit failed);
    int waits;
    @(negedge hclk);
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'($urandom);
    waits = 0;
    while (hreadyout !== 1'b1) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        error($sformatf("AHB hreadyout %b hresp %b in the data phase of 0x%04h", hreadyout, hresp, address));
      end
      if (++waits > ahb_timeout) begin
        error($sformatf("AHB transfer to 0x%04h still waiting after %0d cycles", address, waits));
        break;
      end
      @(negedge hclk);
    end
    failed = hresp !== 1'b0;
    rdata = hrdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          failed;
    ahb_transfer(1'b1, address, value, unused, failed);
    if (failed) error($sformatf("write of 0x%08h to 0x%04h answered ERROR", value, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit failed;
    ahb_transfer(1'b0, address, 32'h0, value, failed);
    if (failed) error($sformatf("read of 0x%04h answered ERROR", address));
    else if ($isunknown(value)) error($sformatf("read of 0x%04h returned unknown bits %b", address, value));
  endtask

  task automatic read_power_state(output int state);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    state = int'(status[2:0]);
  endtask

  task automatic wait_power_state(input int state, input int timeout_ns, input string what);
    int     now_state;
    longint began;
    began = $time;
    read_power_state(now_state);
    while (now_state != state) begin
      if ($time - began > longint'(timeout_ns) * 1000) begin
        error($sformatf("%s: power state %0d after %0d ns, expected %0d", what, now_state, timeout_ns, state));
        return;
      end
      #200.0;
      read_power_state(now_state);
    end
    info($sformatf("%s: power state %0d reached", what, state));
  endtask

  // Test access port: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_step(input bit tms_value);
    logic unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic value;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], value);
      captured[i] = value;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic value;
    captured = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data[i], value);
      captured[i] = value;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== IR_CAPTURE) error($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_check_idcode();
    logic [31:0] value;
    tap_load_ir(IR_IDCODE);
    tap_shift_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) error($sformatf("IDCODE reads 0x%08h, expected 0x%08h", value, IDCODE_VALUE));
    else info($sformatf("IDCODE reads 0x%08h through the TAP", value));
  endtask

  // Resets at their minimum lengths, all together
  // At the start the resets are asserted before the first clock edge, as at power-on.
  task automatic resets_together(input bit skip_tap, input bit at_start);
    fork
      begin
        if (!at_start) @(negedge clk_core);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #1.0;
        core_rst_n = 1'b1;
      end
      begin
        if (!at_start) @(negedge hclk);
        hresetn = 1'b0;
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
      end
      begin
        if (!skip_tap) begin
          if (!at_start) @(negedge tck);
          trst_n = 1'b0;
          tms = 1'b1;
          repeat (TAP_RESET_CYCLES) @(posedge tck);
          @(negedge tck);
          trst_n = 1'b1;
          tms = 1'b0;
        end
      end
    join
    info($sformatf("resets released: core_rst_n %0d clk_core cycles, hresetn %0d hclk, trst_n %0d tck%s",
                   CORE_RESET_CYCLES, AHB_RESET_CYCLES, TAP_RESET_CYCLES, skip_tap ? " (left out)" : ""));
  endtask

  task automatic core_reset_alone();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1.0;
    core_rst_n = 1'b1;
    info("core_rst_n alone at its minimum length");
  endtask

  task automatic ahb_reset_alone();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    info("hresetn alone at its minimum length");
  endtask

  task automatic tap_reset_alone();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    info("trst_n alone at its minimum length");
  endtask

  // Clamps, partition state and SRAM faults of the design under test
  `include "gate_top_design.svh"

  `include "gate_top_tests.svh"

  // Watchdog in simulated time
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) begin
      limit_us = 2000;
    end
    #(limit_us * 1000.0);
    error($sformatf("watchdog: the run passed %0d us of simulated time", limit_us));
    result("errors", $sformatf("%0d", errors));
    $display("GATE DONE");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    bad_input = $test$plusargs("bad");
    pps_setting = $test$plusargs("pps_setting");
    info($sformatf("test %s%s", test_name, bad_input ? " on its bad input" : ""));
    case (test_name)
      "resets": test_resets();
      "power": test_power();
      "mbist": test_mbist();
      "gnss": test_gnss();
      "pps_reset": test_pps_reset();
      "pps_switch": test_pps_switch();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    result("errors", $sformatf("%0d", errors));
    $display("GATE DONE");
    $finish;
  end

endmodule
