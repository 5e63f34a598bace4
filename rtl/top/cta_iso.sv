// Isolation enable and clamps of the partition outputs

module cta_iso (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,
  // handshakes with the power sequencer
  input  logic        isolate_release,
  output logic        isolate_released,
  input  logic        stop_request,
  output logic        br_stop,
  // partition outputs as driven
  input  logic        meas_fe_gain_hold,
  input  logic        meas_br_ack,
  input  logic        meas_br_err,
  input  logic [31:0] meas_br_rdata,
  input  logic        meas_stat_idle,
  input  logic [4:0]  meas_stat_flags,
  input  logic        meas_stat_busy,
  input  logic        meas_res_we,
  input  logic [7:0]  meas_res_addr,
  input  logic [63:0] meas_res_data,
  input  logic        meas_bist_done,
  input  logic [13:0] meas_bist_fail,
  input  logic [15:0] meas_scan_out,
  // partition outputs as seen by the top
  output logic        fe_gain_hold,
  output logic        br_ack,
  output logic        br_err,
  output logic [31:0] br_rdata,
  output logic        stat_idle,
  output logic [4:0]  stat_flags,
  output logic        stat_busy,
  output logic        res_we,
  output logic [7:0]  res_addr,
  output logic [63:0] res_data,
  output logic        bist_done,
  output logic [13:0] bist_fail,
  output logic [15:0] scan_out
);

  logic       release_request;
  logic [3:0] hold_q;
  logic       iso_n_q;
  logic       iso_n;
  logic       isolate;

  cta_sync u_release_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (isolate_release),
    .data_out (release_request)
  );

  cta_sync u_stop_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (stop_request),
    .data_out (br_stop)
  );

  // Keep isolation on for 8 cycles after the core reset, then follow the sequencer
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_q  <= '0;
      iso_n_q <= 1'b0;
    end else begin
      if (!hold_q[3]) begin
        hold_q <= hold_q + 4'd1;
      end
      iso_n_q <= hold_q[3] & release_request;
    end
  end

  // Open the clamps in scan test so that the partition's chains reach the ports
  assign iso_n            = iso_n_q | test_mode;
  assign isolate          = ~iso_n;
  assign isolate_released = iso_n_q;

  // Clamp to 0
  cta_clamp_and u_clamp_fe_gain_hold (
    .data_in  (meas_fe_gain_hold),
    .iso_n    (iso_n),
    .data_out (fe_gain_hold)
  );

  cta_clamp_and u_clamp_br_ack (
    .data_in  (meas_br_ack),
    .iso_n    (iso_n),
    .data_out (br_ack)
  );

  cta_clamp_and u_clamp_br_err (
    .data_in  (meas_br_err),
    .iso_n    (iso_n),
    .data_out (br_err)
  );

  cta_clamp_and u_clamp_br_rdata [31:0] (
    .data_in  (meas_br_rdata),
    .iso_n    (iso_n),
    .data_out (br_rdata)
  );

  cta_clamp_and u_clamp_stat_idle (
    .data_in  (meas_stat_idle),
    .iso_n    (iso_n),
    .data_out (stat_idle)
  );

  cta_clamp_and u_clamp_stat_flags [4:0] (
    .data_in  (meas_stat_flags),
    .iso_n    (iso_n),
    .data_out (stat_flags)
  );

  cta_clamp_and u_clamp_stat_busy (
    .data_in  (meas_stat_busy),
    .iso_n    (iso_n),
    .data_out (stat_busy)
  );

  cta_clamp_and u_clamp_res_we (
    .data_in  (meas_res_we),
    .iso_n    (iso_n),
    .data_out (res_we)
  );

  cta_clamp_and u_clamp_res_addr [7:0] (
    .data_in  (meas_res_addr),
    .iso_n    (iso_n),
    .data_out (res_addr)
  );

  cta_clamp_and u_clamp_res_data [63:0] (
    .data_in  (meas_res_data),
    .iso_n    (iso_n),
    .data_out (res_data)
  );

  cta_clamp_and u_clamp_bist_done (
    .data_in  (meas_bist_done),
    .iso_n    (iso_n),
    .data_out (bist_done)
  );

  cta_clamp_and u_clamp_scan_out [15:0] (
    .data_in  (meas_scan_out),
    .iso_n    (iso_n),
    .data_out (scan_out)
  );

  // Clamp to 1, so that an unpowered partition never reports a passing test
  cta_clamp_or u_clamp_bist_fail [13:0] (
    .data_in  (meas_bist_fail),
    .isolate  (isolate),
    .data_out (bist_fail)
  );

endmodule
