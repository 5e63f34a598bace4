// Harness for one MBIST with the testbench's SRAM models

`timescale 1ns / 1ps

module gate_march_tb;

  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0028;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7A_1001;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;

  // Load switch of the board
  localparam real SUPPLY_RISE_NS = 400.0;
  localparam real SUPPLY_FALL_NS = 1200.0;

  // A test takes about 65 us
  localparam real MBIST_LIMIT_NS = 300_000.0;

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

  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        pwr_ack = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;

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
    .fe_i         (12'b0),
    .fe_q         (12'b0),
    .fe_gain      (4'b0),
    .fe_valid     (1'b0),
    .fe_gain_hold (fe_gain_hold),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (1'b0),
    .hsize        (3'b010),
    .hwdata       (32'b0),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .gnss_pps     (1'b0),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'b0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("GATE ERROR %.1f ns: %s", $realtime, text);
    end
  endtask

  task automatic info(input string text);
    $display("GATE INFO %.1f ns: %s", $realtime, text);
  endtask

  task automatic result(input string name, input string value);
    $display("GATE RESULT %s %s", name, value);
  endtask

  // Acknowledge the power requests as the board's load switch does
  initial begin : board
    forever begin
      wait (pwr_req === 1'b1);
      #(SUPPLY_RISE_NS);
      pwr_ack = 1'b1;
      wait (pwr_req === 1'b0);
      #(SUPPLY_FALL_NS);
      pwr_ack = 1'b0;
    end
  end

  // AHB-Lite master, one read at a time
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        error($sformatf("AHB hreadyout %b hresp %b in the data phase of 0x%04h", hreadyout, hresp, address));
      end
      if (++waits > 2000) begin
        error($sformatf("AHB read of 0x%04h still waiting after %0d cycles", address, waits));
        break;
      end
      @(negedge hclk);
    end
    rdata = hrdata;
    if (hresp !== 1'b0) error($sformatf("read of 0x%04h answered ERROR", address));
    else if ($isunknown(rdata)) error($sformatf("read of 0x%04h returned unknown bits %b", address, rdata));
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

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic       value;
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
    if (captured !== IR_CAPTURE) error($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_shift_dr(input int length, output logic [31:0] captured);
    logic value;
    captured = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, 1'b0, value);
      captured[i] = value;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // BIST_RESULT as polled during the test, one entry for each run of equal reads
  logic [15:0] segment_value [$];
  real         segment_first [$];
  real         segment_last [$];
  int          segment_reads [$];

  task automatic note_result(input logic [15:0] value);
    int last;
    last = segment_value.size() - 1;
    if (last >= 0 && segment_value[last] === value) begin
      segment_last[last] = $realtime;
      segment_reads[last]++;
    end else begin
      segment_value.push_back(value);
      segment_first.push_back($realtime);
      segment_last.push_back($realtime);
      segment_reads.push_back(1);
    end
  endtask

  task automatic run_test();
    logic [31:0] status;
    logic [31:0] value;
    real         started;
    real         done_before;
    real         done_seen;
    bit          running_seen;

    // All resets from the start, asserted before the first clock edge
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #1.0;
        core_rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b0;
      end
    join
    repeat (8) @(posedge hclk);

    // Request MBIST with the domain off
    tap_load_ir(IR_IDCODE);
    tap_shift_dr(32, value);
    if (value !== IDCODE_VALUE) error($sformatf("IDCODE reads 0x%08h, expected 0x%08h", value, IDCODE_VALUE));
    tap_load_ir(IR_MBIST_START);
    info("MBIST_START loaded and Run-Test/Idle entered");

    // Poll STATUS and BIST_RESULT in turn until STATUS shows the test done
    started = $realtime;
    running_seen = 1'b0;
    done_before = -1.0;
    done_seen = -1.0;
    while (done_seen < 0.0) begin
      if ($realtime - started > MBIST_LIMIT_NS) begin
        error($sformatf("MBIST not done within %.0f us", MBIST_LIMIT_NS / 1000.0));
        return;
      end
      ahb_read(REG_STATUS, status);
      if (status[3] === 1'b1 && !running_seen) begin
        running_seen = 1'b1;
        info("STATUS shows MBIST running");
      end
      if (running_seen && status[4] === 1'b1 && status[3] === 1'b0) begin
        done_seen = $realtime;
      end else begin
        done_before = $realtime;
        ahb_read(REG_BIST_RESULT, value);
        note_result(value[15:0]);
      end
    end
    info($sformatf("STATUS shows MBIST done after %.1f us", (done_seen - started) / 1000.0));

    // The three reports after the test
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BIST_RESULT, value);
    result("status", $sformatf("%08h", status));
    result("bist_result", $sformatf("%08h", value));
    tap_load_ir(IR_MBIST_STAT);
    tap_shift_dr(18, value);
    result("mbist_stat", $sformatf("%05h", value[17:0]));
    result("done_edge", $sformatf("%.1f %.1f", done_before, done_seen));
    foreach (segment_value[s]) begin
      $display("GATE SEGMENT %04h %.1f %.1f %0d", segment_value[s], segment_first[s], segment_last[s],
               segment_reads[s]);
    end
  endtask

  initial begin
    #(2000.0 * 1000.0);
    error("watchdog: the run passed 2000 us of simulated time");
    result("errors", $sformatf("%0d", errors));
    $display("GATE DONE");
    $finish;
  end

  initial begin
    info("test mbist_order");
    run_test();
    result("errors", $sformatf("%0d", errors));
    $display("GATE DONE");
    $finish;
  end

endmodule
