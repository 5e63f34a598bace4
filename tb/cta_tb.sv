// Cell timing analyzer testbench

module cta_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Ports of cta_top as the bench procedures set and read them
  logic        clk_core = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic [3:0]  fe_gain = '0;
  logic        fe_valid = 1'b0;
  logic        fe_gain_hold;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        pwr_req;
  logic        pwr_ack = 1'b0;
  logic        gnss_pps = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Copies of the inputs that drive the design
  logic        pin_core_rst_n;
  logic [11:0] pin_fe_i;
  logic [11:0] pin_fe_q;
  logic [3:0]  pin_fe_gain;
  logic        pin_fe_valid;
  logic        pin_hresetn;
  logic        pin_hsel;
  logic [15:0] pin_haddr;
  logic [1:0]  pin_htrans;
  logic        pin_hwrite;
  logic [2:0]  pin_hsize;
  logic [31:0] pin_hwdata;
  logic        pin_gnss_pps;
  logic        pin_trst_n;
  logic        pin_tms;
  logic        pin_tdi;
  logic        pin_test_mode;
  logic        pin_scan_en;
  logic [19:0] pin_scan_in;
  logic        pin_hready;

  cta_top dut (
    .clk_core     (clk_core),
    .core_rst_n   (pin_core_rst_n),
    .fe_i         (pin_fe_i),
    .fe_q         (pin_fe_q),
    .fe_gain      (pin_fe_gain),
    .fe_valid     (pin_fe_valid),
    .fe_gain_hold (fe_gain_hold),
    .hclk         (hclk),
    .hresetn      (pin_hresetn),
    .hsel         (pin_hsel),
    .haddr        (pin_haddr),
    .htrans       (pin_htrans),
    .hwrite       (pin_hwrite),
    .hsize        (pin_hsize),
    .hwdata       (pin_hwdata),
    .hready       (pin_hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .gnss_pps     (pin_gnss_pps),
    .tck          (tck),
    .trst_n       (pin_trst_n),
    .tms          (pin_tms),
    .tdi          (pin_tdi),
    .tdo          (tdo),
    .test_mode    (pin_test_mode),
    .scan_en      (pin_scan_en),
    .scan_in      (pin_scan_in),
    .scan_out     (scan_out)
  );

  // Run bookkeeping
  string  test_name = "workload";
  int     fail_count = 0;
  bit     run_finished = 1'b0;
  longint core_cycle = 0;
  longint hclk_cycle = 0;
  longint watchdog_cycles = 400000;
  real    core_period_ns = 8.0;
  real    hclk_period_ns = 10.0;
  real    tck_period_ns = 40.0;
  real    drive_ns = 1.0;
  real    core_reset_ns = -1.0;
  longint core_reset_cycle = -1;

  // Bus
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  typedef struct {
    bit          write;
    bit          other;     // addressed to another slave on the bus (hsel low)
    bit          allow_x;   // read data may be unknown
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          wait_states;
    bit          done;      // the data phase has ended
    real         address_ns;
    longint      address_core_cycle;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  bit      ahb_busy = 1'b0;
  bit      ahb_hold_off = 1'b0;
  longint  ahb_next_ticket = 0;
  longint  ahb_serving = 0;
  bit      tolerate_errors = 1'b0;
  int      ahb_timeout = 3000;
  int      other_slave_waits = 2;
  bit      other_data_phase = 1'b0;
  logic    other_ready = 1'b1;
  longint  ahb_transfers = 0;
  longint  ahb_errors = 0;
  bit      ahb_request = 1'b0;
  bit      ahb_batch_stop = 1'b0;
  bit      ahb_start_now = 1'b0;

  // Queue of writes run as one pipelined batch
  ahb_op_t write_batch [$];

  // Test access port
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7A_1001;

  localparam int     CASE_SAMPLES_MAX = 1 << 18;
  localparam int     CASE_COMMANDS_MAX = 4096;
  localparam int     CASE_WINDOWS_MAX = 64;
  localparam int     RING = 1 << 16;
  localparam longint GATE_OPEN = 64'h3FFF_FFFF_FFFF_FFFF;

  // Case files
  logic [63:0] case_params [0:15];
  logic [27:0] case_samples [0:CASE_SAMPLES_MAX-1];
  logic [31:0] case_replicas [0:1023];
  logic [43:0] case_windows [0:CASE_WINDOWS_MAX-1];
  logic [23:0] case_commands [0:CASE_COMMANDS_MAX-1];
  logic [63:0] case_records [0:CASE_COMMANDS_MAX-1];
  logic [19:0] case_peaks [0:CASE_COMMANDS_MAX-1];
  string       case_name = "";
  int          case_window_count = 0;
  int          case_commands_per_window = 0;
  int          case_sample_count = 0;
  longint      case_pps_time = 0;
  int          case_pps_k = 0;
  int          case_norm_shift = 12;
  int          case_drift_shift = 8;
  bit          case_has_peaks = 1'b0;
  logic [31:0] case_magnitudes [0:CASE_COMMANDS_MAX-1];
  bit          case_has_magnitudes = 1'b0;
  bit          case_replica_used [0:7];

  // Stream state
  longint stream_time = 0;
  longint stream_gate = 0;
  longint stream_shift = 0;
  bit     stream_from_case = 1'b0;
  int     stream_mode = 0;           // 0 nominal, 1 random 4 or 5 cycles, 2 fixed spacing
  int     stream_spacing = 4;
  int     stream_countdown = 8;
  int     stream_pattern = 0;
  longint strobe_cycle [0:RING-1];
  logic   hold_at_strobe [0:RING-1];
  longint last_strobe_cycle = 0;

  // Pulse plan: the pulse rises pps_lead cycles after the one before strobe pps_target
  longint pps_target = -1;
  int     pps_lead = 1;
  bit     pps_planned = 1'b0;
  longint pps_rise_cycle = -1;
  int     pps_width = 3;
  longint pps_last_rise = -1;
  int     pps_offset_s = 0;
  int     pps_offset_k = 0;


  // Always-on registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0010;
  localparam logic [15:0] REG_TIME_LO = 16'h0014;
  localparam logic [15:0] REG_TIME_HI = 16'h0018;
  localparam logic [15:0] REG_PPS_LO = 16'h001C;
  localparam logic [15:0] REG_PPS_HI = 16'h0020;
  localparam logic [15:0] REG_PPS_PHASE = 16'h0024;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0028;
  localparam logic [15:0] REG_LAST_RECORD = 16'h002C;

  // Measurement registers behind the bridge
  localparam logic [15:0] REG_MSTATUS = 16'h1000;
  localparam logic [15:0] REG_FLAGS = 16'h1004;
  localparam logic [15:0] REG_WIN_START_LO = 16'h1008;
  localparam logic [15:0] REG_WIN_START_HI = 16'h100C;
  localparam logic [15:0] REG_WIN_CTRL = 16'h1010;
  localparam logic [15:0] REG_WIN_TIME_LO = 16'h1014;
  localparam logic [15:0] REG_WIN_TIME_HI = 16'h1018;
  localparam logic [15:0] REG_WIN_COUNT = 16'h101C;
  localparam logic [15:0] REG_CMD = 16'h1020;
  localparam logic [15:0] REG_REP_CTRL = 16'h1024;
  localparam logic [15:0] REG_NORM_SHIFT = 16'h1028;
  localparam logic [15:0] REG_DRIFT_SHIFT = 16'h102C;
  localparam logic [15:0] REG_CTX_SEL = 16'h1030;
  localparam logic [15:0] REG_CTX_DATA = 16'h1040;
  localparam logic [15:0] REG_GAIN0 = 16'h1080;
  localparam logic [15:0] REG_GAIN1 = 16'h10C0;

  localparam int ID_VALUE = 32'h4354_4131;
  localparam int STATE_OFF = 0;
  localparam int STATE_ON = 4;
  localparam int WINDOW_SAMPLES = 4096;

  // Replicas

  int replica_map [0:7];

  // Sessions: the windows of a case replayed at a sample-time shift

  int     session_cmd [0:CASE_COMMANDS_MAX-1];
  longint session_wtime [0:CASE_COMMANDS_MAX-1];
  longint push_cycle [0:CASE_COMMANDS_MAX-1];
  longint record_cycle [0:CASE_COMMANDS_MAX-1];
  longint record_sample [0:CASE_COMMANDS_MAX-1];
  int     session_first_window = 0;
  int     session_length = 0;
  longint session_shift = 0;
  int     pushed = 0;
  int     recorded = 0;
  int     records_lost = 0;
  bit     engine_active = 1'b0;
  bit     record_service_running = 1'b0;
  bit     session_stop_push = 1'b0;
  int     session_threads = 0;
  bit     session_check_values = 1'b1;
  bit     session_check_context = 1'b0;
  bit     session_errors_allowed = 1'b0;
  int     record_mismatches = 0;
  int     contexts_checked = 0;
  longint irq_rises [$];
  logic [63:0] shadow [0:255];
  bit     shadow_known [0:255];

  // Load switch and monitors
  int  ack_rise_delay = 12;
  int  ack_fall_delay = 12;
  int  pwr_req_stable = 0;
  logic pwr_req_seen = 1'b0;
  bit  ahb_judged = 1'b0;
  bit  tap_judged = 1'b0;
  bit  core_judged = 1'b0;
  int  pwr_req_rises_against_ack = 0;
  logic pwr_req_before = 1'b0;


  // power: off, on, off, with records checked across the power-down

  logic [63:0] snapshot [0:255];

  // results: reads that meet updates, and the register map

  int polls_old = 0;
  int polls_new = 0;
  int polls_changed = 0;

  // drift: the filter state that the bench expects in each context

  bit          track_valid [0:255];
  logic [47:0] track_position [0:255];
  logic [31:0] track_drift [0:255];
  logic [7:0]  track_count [0:255];
  logic [31:0] track_time [0:255];
  logic [31:0] track_residual [0:255];

  // Bench procedures are class methods, so that each exists once in the compiled model
  class cta_bench;

  function string stamp();
    return $sformatf("[%0d ns, clk_core %0d]", longint'($realtime), core_cycle);
  endfunction

  task progress(input string message);
    if (!run_finished)
      $display("%s %s", stamp(), message);
  endtask

  task finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks in test %s", fail_count, test_name);
    $finish(0);
  endtask

  task fail(input string message);
    if (run_finished)
      return;
    fail_count++;
    $display("%s BENCH FAIL %s", stamp(), message);
    if (fail_count >= 40) begin
      $display("%s too many failures, stopping", stamp());
      finish_run();
    end
  endtask

  // End the run when a check cannot continue
  task abort_run(input string message);
    fail(message);
    finish_run();
  endtask

    `include "cta_tb_ahb.svh"
    `include "cta_tb_tap.svh"
    `include "cta_tb_stream.svh"
    `include "cta_tb_traffic.svh"
    `include "cta_tb_resets.svh"
    `include "cta_tb_tests.svh"
    `include "cta_tb_pps.svh"
    `include "cta_tb_gaps_top.svh"
    `include "cta_tb_gaps_meas.svh"

  endclass

  cta_bench bench = new();

  // Copy the inputs that the bench procedures set onto the design's inputs. The
  // sign-off build wakes neither continuous assignments nor the design's combinational
  // logic on writes from class methods, so a process that waits for a change makes
  // the copy. The copy also gives every reset a falling edge at time 0, which a
  // four-state simulation needs for the asynchronous resets to act at once.
  always begin
    wait ({core_rst_n, fe_i, fe_q, fe_gain, fe_valid, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata,
           gnss_pps, trst_n, tms, tdi, test_mode, scan_en, scan_in} !==
          {pin_core_rst_n, pin_fe_i, pin_fe_q, pin_fe_gain, pin_fe_valid, pin_hresetn, pin_hsel, pin_haddr,
           pin_htrans, pin_hwrite, pin_hsize, pin_hwdata, pin_gnss_pps, pin_trst_n, pin_tms, pin_tdi,
           pin_test_mode, pin_scan_en, pin_scan_in});
    {pin_core_rst_n, pin_fe_i, pin_fe_q, pin_fe_gain, pin_fe_valid, pin_hresetn, pin_hsel, pin_haddr,
     pin_htrans, pin_hwrite, pin_hsize, pin_hwdata, pin_gnss_pps, pin_trst_n, pin_tms, pin_tdi,
     pin_test_mode, pin_scan_en, pin_scan_in} =
      {core_rst_n, fe_i, fe_q, fe_gain, fe_valid, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata,
       gnss_pps, trst_n, tms, tdi, test_mode, scan_en, scan_in};
  end

  // The bus ready is the ready of the slave that owns the data phase
  always begin
    wait (pin_hready !== (other_data_phase ? other_ready : hreadyout));
    pin_hready = other_data_phase ? other_ready : hreadyout;
  end

  assign hready = pin_hready;

  // One process runs every batch; a batch starts at the next drive time, or in the current
  // drive slot when ahb_start_now is set
  initial
    forever begin
      wait (ahb_request === 1'b1);
      if (!ahb_start_now)
        bench.ahb_align();
      bench.ahb_run_batch();
      ahb_start_now = 1'b0;
      ahb_request = 1'b0;
    end

  // Every clk_core input changes at drive time after the rising edge
  initial begin
    bench.drive_no_strobe();
    forever begin
      @(posedge clk_core);
      core_cycle++;
      #(drive_ns);
      bench.stream_step();
      bench.pulse_step();
    end
  end

  initial
    forever begin
      @(posedge hclk);
      #(4.3);
      if (pwr_req !== pwr_req_seen) begin
        pwr_req_seen = pwr_req;
        pwr_req_stable = 0;
      end else if (pwr_req_stable < 1000000) begin
        pwr_req_stable++;
      end
      if (pwr_req === 1'b1 && pwr_ack === 1'b0 && pwr_req_stable >= ack_rise_delay)
        pwr_ack = 1'b1;
      else if (pwr_req !== 1'b1 && pwr_ack === 1'b1 && pwr_req_stable >= ack_fall_delay)
        pwr_ack = 1'b0;
    end

  // pwr_req may rise only while the switch reports off
  always @(posedge hclk) begin
    if (ahb_judged && test_mode === 1'b0 && pwr_req_before === 1'b0 && pwr_req === 1'b1 && pwr_ack !== 1'b0) begin
      pwr_req_rises_against_ack++;
      bench.fail("pwr_req rose while pwr_ack was still 1");
    end
    pwr_req_before <= pwr_req;
  end

  // Outputs are judged only after the reset of their domain has acted
  always @(posedge hclk)
    if (ahb_judged && hresetn === 1'b1 &&
        ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq) || $isunknown(pwr_req)))
      bench.fail($sformatf("unknown AHB-side output: hreadyout %b hresp %b irq %b pwr_req %b", hreadyout, hresp, irq, pwr_req));

  always @(posedge tck)
    if (tap_judged && trst_n === 1'b1 && $isunknown(tdo))
      bench.fail("tdo unknown");

  always @(posedge clk_core)
    if (core_judged && core_rst_n === 1'b1 && $isunknown(fe_gain_hold))
      bench.fail("fe_gain_hold unknown");

  // Rising edges of irq while records are being collected
  always @(posedge irq)
    if (engine_active)
      irq_rises.push_back(core_cycle);

  // Clocks
  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      core_period_ns = period_text.atoreal();
    if (core_period_ns < 2.0)
      core_period_ns = 8.0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(tck_period_ns / 2.0);
      tck = ~tck;
    end
  end

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Watchdog
  always @(posedge clk_core)
    if (core_cycle > watchdog_cycles)
      bench.abort_run($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, watchdog_cycles));


  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("%s test %s, clk_core period %0.2f ns", bench.stamp(), test_name, core_period_ns);
    case (test_name)
      "workload": bench.test_workload();
      "resets":   bench.test_resets();
      "power":    bench.test_power();
      "replica":  bench.test_replica();
      "results":  bench.test_results();
      "gnss":     bench.test_gnss();
      "pps_edge": bench.test_pps_edge();
      "mbist":    bench.test_mbist();
      "window":   bench.test_window();
      "peaks":    bench.test_peaks();
      "mbist_faults": bench.test_mbist_faults();
      "drift":    bench.test_drift();
      default:    bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
