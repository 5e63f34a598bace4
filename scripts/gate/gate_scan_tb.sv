// Scan shift harness

`timescale 1ns / 1ps

module gate_scan_tb;

  // Chain list, snapshot and monitors of the level under test
  `include "gate_scan_chains.svh"

  localparam real HALF_PERIOD_NS = 20.0;

  logic             clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  string            shifted_in [CHAINS];
  string            shifted_out [CHAINS];
  bit               shifting = 1'b0;

`ifdef GATE_LEVEL_TOP
  cta_top dut (
    .clk_core     (clock),
    .core_rst_n   (1'b1),
    .fe_i         (12'h000),
    .fe_q         (12'h000),
    .fe_gain      (4'h0),
    .fe_valid     (1'b0),
    .fe_gain_hold (),
    .hclk         (clock),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (16'h0000),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'b010),
    .hwdata       (32'h0000_0000),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .irq          (),
    .pwr_req      (),
    .pwr_ack      (1'b1),
    .gnss_pps     (1'b0),
    .tck          (clock),
    .trst_n       (1'b1),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  // The top holds the partition reset released in test mode, and so does this harness
  cta_meas dut (
    .clk_core     (clock),
    .meas_rst_n   (1'b1),
    .fe_i         (12'h000),
    .fe_q         (12'h000),
    .fe_gain      (4'h0),
    .fe_valid     (1'b0),
    .fe_gain_hold (),
    .time_count   (42'h0),
    .time_pps     (48'h0),
    .br_req       (1'b0),
    .br_write     (1'b0),
    .br_addr      (12'h000),
    .br_wdata     (32'h0000_0000),
    .br_ack       (),
    .br_err       (),
    .br_rdata     (),
    .br_stop      (1'b0),
    .stat_idle    (),
    .stat_flags   (),
    .stat_busy    (),
    .res_we       (),
    .res_addr     (),
    .res_data     (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  function automatic string bit_text(input logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
  endfunction

  // Count the levels that the reset and isolation registers take while shifting
  always @(posedge clock) begin
    if (shifting) begin
      count_monitors();
    end
  end

  // Shift every chain, toggling all clock ports together
  initial begin
    int seed;
    int cycles;
    string values [CHAINS];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = SHIFT_CYCLES;
    $display("GATE INFO shifting %0d cycles through %0d chains, seed %0d", cycles, CHAINS, seed);
    for (int c = 0; c < CHAINS; c++) begin
      shifted_in[c] = "";
      shifted_out[c] = "";
    end

    #(HALF_PERIOD_NS);
    shifting = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[FIRST_CHAIN + c] = 1'($urandom);
        shifted_in[c] = {shifted_in[c], bit_text(scan_in[FIRST_CHAIN + c])};
      end
      #(HALF_PERIOD_NS / 2);
      for (int c = 0; c < CHAINS; c++) begin
        shifted_out[c] = {shifted_out[c], bit_text(scan_out[FIRST_CHAIN + c])};
      end
      #(HALF_PERIOD_NS / 2);
      clock = 1'b1;
      #(HALF_PERIOD_NS);
      clock = 1'b0;
      if (k % 100 == 99) begin
        $display("GATE INFO %0d cycles shifted", k + 1);
      end
    end
    shifting = 1'b0;
    #(HALF_PERIOD_NS / 2);

    take_snapshot(values);
    for (int c = 0; c < CHAINS; c++) begin
      $display("GATE SHIFT %0d IN %s", FIRST_CHAIN + c, shifted_in[c]);
      $display("GATE SHIFT %0d OUT %s", FIRST_CHAIN + c, shifted_out[c]);
      $display("GATE SNAP %0d %s", FIRST_CHAIN + c, values[c]);
    end
    report_monitors();
    $display("GATE DONE");
    $finish;
  end

endmodule
