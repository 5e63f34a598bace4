// Always-on registers and interrupt

module cta_regs (
  input  logic        hclk,
  input  logic        hresetn,
  // register access in the data phase
  input  logic        access,
  input  logic        write,
  input  logic [7:2]  address,
  input  logic [7:0]  wdata,
  output logic [31:0] rdata,
  // status
  input  logic [2:0]  power_state,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_passed,
  input  logic [15:0] bist_result,
  input  logic [31:0] time_high,
  input  logic [31:0] pps_high,
  input  logic [2:0]  pps_cycles,
  input  logic        pps_seen,
  input  logic [7:0]  last_record,
  input  logic        core_rst_n,
  output logic        core_reset_active,
  // interrupt causes
  input  logic [4:0]  stat_flags,
  input  logic        stat_busy,
  input  logic        record_written,
  input  logic        power_reached,
  input  logic        mbist_finished,
  // control
  output logic        meas_on,
  output logic        pps_falling,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h43544131;

  logic       core_released;
  logic [4:0] flags;
  logic [4:0] flags_q;
  logic       busy;
  logic [7:0] irq_set;
  logic [7:0] irq_clear;
  logic       meas_on_q;
  logic       pps_falling_q;
  logic [7:0] irq_status_q;
  logic [7:0] irq_mask_q;
  logic       irq_q;

  // Bring the core reset state and the partition flags to hclk
  cta_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_rst_n),
    .data_out (core_released)
  );

  cta_sync #(
    .WIDTH (5)
  ) u_flags_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (stat_flags),
    .data_out (flags)
  );

  cta_sync u_busy_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (stat_busy),
    .data_out (busy)
  );

  assign core_reset_active = ~core_released;

  // Collect interrupt causes
  assign irq_set   = {flags[4] & ~flags_q[4], mbist_finished, power_reached, flags[3:0] & ~flags_q[3:0], record_written};
  assign irq_clear = (access & write & address == 6'h03) ? wdata : 8'h00;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      flags_q      <= '0;
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      flags_q      <= flags;
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q        <= |(irq_status_q & irq_mask_q);
    end
  end

  // Write CTRL and IRQ_MASK
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      meas_on_q     <= 1'b0;
      pps_falling_q <= 1'b0;
      irq_mask_q    <= '0;
    end else if (access & write) begin
      if (address == 6'h01) begin
        meas_on_q     <= wdata[0];
        pps_falling_q <= wdata[1];
      end
      if (address == 6'h04) begin
        irq_mask_q <= wdata;
      end
    end
  end

  // Read the registers
  always_comb begin
    case (address)
      6'h00:   rdata = ID_VALUE;
      6'h01:   rdata = {30'b0, pps_falling_q, meas_on_q};
      6'h02:   rdata = {24'b0, busy, core_reset_active, mbist_passed, mbist_done, mbist_running, power_state};
      6'h03:   rdata = {24'b0, irq_status_q};
      6'h04:   rdata = {24'b0, irq_mask_q};
      6'h06:   rdata = time_high;
      6'h08:   rdata = pps_high;
      6'h09:   rdata = {23'b0, pps_seen, 5'b0, pps_cycles};
      6'h0A:   rdata = {16'b0, bist_result};
      6'h0B:   rdata = {24'b0, last_record};
      default: rdata = 32'b0;
    endcase
  end

  assign meas_on     = meas_on_q;
  assign pps_falling = pps_falling_q;
  assign irq     = irq_q;

endmodule
