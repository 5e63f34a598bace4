// Harness for the high time words with a preset sample counter

`timescale 1ns / 1ps

module gate_time_tb;

  localparam logic [15:0] REG_TIME_LO = 16'h0014;
  localparam logic [15:0] REG_TIME_HI = 16'h0018;
  localparam logic [15:0] REG_PPS_LO = 16'h001C;
  localparam logic [15:0] REG_PPS_HI = 16'h0020;
  localparam logic [15:0] REG_PPS_PHASE = 16'h0024;

  // Preset 128 strobes below a carry into the high word
  localparam logic [63:0] PRESET = 64'h0000_5A3C_FFFF_FF80;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;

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
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic [3:0]  fe_gain = '0;
  logic        fe_valid = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        gnss_pps = 1'b0;
  logic        trst_n = 1'b1;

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
    .hsize        (3'b010),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .pwr_req      (pwr_req),
    .pwr_ack      (1'b0),
    .gnss_pps     (gnss_pps),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (1'b1),
    .tdi          (1'b0),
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

  // Strobes every 4 clk_core cycles while the stream runs, counted from the last reset or preset
  bit     stream_on = 1'b0;
  longint strobes = 0;

  initial begin : stream
    forever begin
      repeat (3) @(posedge clk_core);
      #1.0;
      if (stream_on) begin
        fe_i = 12'($urandom);
        fe_q = 12'($urandom);
        fe_valid = 1'b1;
        strobes++;
        @(posedge clk_core);
        #1.0;
        fe_valid = 1'b0;
      end else begin
        @(posedge clk_core);
      end
    end
  end

  // Run the stream for a number of strobes, then let the last one reach the counter
  task automatic run_strobes(input int count);
    longint target;
    target = strobes + count;
    stream_on = 1'b1;
    wait (strobes == target);
    stream_on = 1'b0;
    repeat (8) @(posedge clk_core);
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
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

  // TIME_LO takes a snapshot, so TIME_HI follows it
  task automatic read_time(output logic [63:0] value);
    ahb_read(REG_TIME_LO, value[31:0]);
    ahb_read(REG_TIME_HI, value[63:32]);
  endtask

  task automatic read_pulse(output logic [63:0] value, output logic [31:0] phase);
    ahb_read(REG_PPS_LO, value[31:0]);
    ahb_read(REG_PPS_HI, value[63:32]);
    ahb_read(REG_PPS_PHASE, phase);
  endtask

  // Print the three words that hold the last snapshots, without taking a new one
  task automatic report_words(input string name);
    logic [31:0] time_high;
    logic [31:0] pps_high;
    logic [31:0] phase;
    ahb_read(REG_TIME_HI, time_high);
    ahb_read(REG_PPS_HI, pps_high);
    ahb_read(REG_PPS_PHASE, phase);
    result(name, $sformatf("%08h %08h %08h", time_high, pps_high, phase));
  endtask

  task automatic report_time(input string name, input longint expected);
    logic [63:0] value;
    read_time(value);
    result(name, $sformatf("%016h %016h", value, expected));
  endtask

  // Preset of the sample counter, by its RTL register or its netlist flops
  // The forces follow a static variable, since a force may not name a task's argument.
  logic [63:0] counter_value = PRESET;

  `include "gate_time_design.svh"

  task automatic preset_counter();
    @(negedge clk_core);
    force_counter();
    @(posedge clk_core);
    @(negedge clk_core);
    release_counter();
    strobes = 0;
    info($sformatf("sample counter preset to 0x%016h", PRESET));
  endtask

  task automatic ahb_reset_alone();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    info("hresetn alone at its minimum length");
  endtask

  task automatic core_reset_alone();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1.0;
    core_rst_n = 1'b1;
    strobes = 0;
    repeat (8) @(posedge hclk);
    info("core_rst_n alone at its minimum length");
  endtask

  task automatic run_test();
    logic [63:0] pulse_time;
    logic [31:0] phase;
    longint      earliest;

    // All resets from the start, asserted before the first clock edge, then the counter from 0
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
        repeat (2) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    repeat (8) @(posedge hclk);
    run_strobes(40);
    report_time("time_start", 40);

    // Preset, then the high word before and after its carry
    preset_counter();
    report_time("time_before_reading", PRESET);
    run_strobes(60);
    report_time("time_preset", PRESET + 60);
    run_strobes(100);
    report_time("time_carry", PRESET + 160);

    // A pulse captures S with the new high word
    earliest = strobes;
    stream_on = 1'b1;
    repeat (10) @(posedge clk_core);
    #2.5;
    gnss_pps = 1'b1;
    repeat (6) @(posedge clk_core);
    #2.5;
    gnss_pps = 1'b0;
    repeat (4) @(posedge clk_core);
    stream_on = 1'b0;
    repeat (8) @(posedge clk_core);
    read_pulse(pulse_time, phase);
    result("pulse", $sformatf("%016h %016h %016h %08h", pulse_time, PRESET + earliest, PRESET + strobes, phase));
    report_words("words_loaded");

    // hresetn alone: all three read 0 until a snapshot of their own kind
    ahb_reset_alone();
    report_words("words_after_hresetn");
    report_time("time_after_hresetn", PRESET + strobes);
    read_pulse(pulse_time, phase);
    report_words("words_after_snapshots");

    // core_rst_n alone leaves them, and the next snapshots see the restarted counter
    core_reset_alone();
    report_words("words_after_core_reset");
    read_time(pulse_time);
    read_pulse(pulse_time, phase);
    report_words("words_after_core_snapshots");
  endtask

  initial begin
    #(2000.0 * 1000.0);
    error("watchdog: the run passed 2000 us of simulated time");
    result("errors", $sformatf("%0d", errors));
    $display("GATE DONE");
    $finish;
  end

  initial begin
    info("test time_high");
    run_test();
    result("errors", $sformatf("%0d", errors));
    $display("GATE DONE");
    $finish;
  end

endmodule
