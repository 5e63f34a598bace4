// Correlator lane array

module meas_search #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // job from the scheduler
  input  logic        job_start,
  input  logic [7:0]  job_cell,
  input  logic [2:0]  job_replica,
  input  logic        job_half,
  input  logic [11:0] job_offset,
  input  logic [41:0] job_wtime,
  output logic        search_ready,
  output logic        search_busy,

  // window read port
  // Bits 31:28 and 63:60 of a window word are always zero and are not read.
  output logic        win_rd_en,
  output logic [10:0] win_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] win_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // replica read port
  output logic        rep_rd_en,
  output logic        rep_rd_half,
  output logic [9:0]  rep_rd_addr,
  input  logic [31:0] rep_rd_data,

  // dump stream toward the peak unit
  output logic        dump_valid,
  output logic [5:0]  dump_lag,
  output logic [35:0] dump_i,
  output logic [35:0] dump_q,
  output logic        dump_first,
  output logic        dump_last,
  output logic [7:0]  dump_cell,
  output logic [11:0] dump_offset,
  output logic [41:0] dump_wtime,
  output logic        dump_over
);

  localparam int GROUP = 4;
  localparam int GROUPS = LANES / GROUP;

  logic        lane_clk;
  logic        lane_enable;
  logic        dump_clk;
  logic        dump_enable;
  logic        window_low;
  logic        replica_low;
  logic        mark_first;
  logic        mark_last;

  logic [26:0] window_high_q;
  logic [15:0] replica_high_q;
  logic [26:0] feed_sample;
  logic [15:0] feed_replica;

  logic [15:0] root_replica_q;
  logic        root_first_q;
  logic        root_last_q;
  logic [15:0] group_replica_q [GROUPS];
  logic [GROUPS-1:0] group_first_q;
  logic [GROUPS-1:0] group_last_q;

  logic [26:0] line [LANES+1];
  logic [35:0] chain_i [LANES+1];
  logic [35:0] chain_q [LANES+1];

  // Sequence the passes
  meas_search_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .job_cell     (job_cell),
    .job_replica  (job_replica),
    .job_half     (job_half),
    .job_offset   (job_offset),
    .job_wtime    (job_wtime),
    .win_over_low (win_rd_data[27]),
    .win_over_high(win_rd_data[59]),
    .search_ready (search_ready),
    .search_busy  (search_busy),
    .win_rd_en    (win_rd_en),
    .win_rd_addr  (win_rd_addr),
    .rep_rd_en    (rep_rd_en),
    .rep_rd_half  (rep_rd_half),
    .rep_rd_addr  (rep_rd_addr),
    .lane_enable  (lane_enable),
    .dump_enable  (dump_enable),
    .window_low   (window_low),
    .replica_low  (replica_low),
    .mark_first   (mark_first),
    .mark_last    (mark_last),
    .dump_valid   (dump_valid),
    .dump_lag     (dump_lag),
    .dump_first   (dump_first),
    .dump_last    (dump_last),
    .dump_cell    (dump_cell),
    .dump_offset  (dump_offset),
    .dump_wtime   (dump_wtime),
    .dump_over    (dump_over)
  );

  // Gate the lane array clock between jobs
  meas_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Gate the dump chain clock outside its copy and shift-out cycles
  meas_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_enable),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  // Split the read words into samples
  // The lower sample goes straight on in the cycle that the word arrives and
  // the upper one is held for the next cycle.
  always_ff @(posedge lane_clk) begin
    if (window_low) begin
      window_high_q <= win_rd_data[58:32];
    end
    if (replica_low) begin
      replica_high_q <= rep_rd_data[31:16];
    end
  end

  assign feed_sample = window_low ? win_rd_data[26:0] : window_high_q;
  assign feed_replica = replica_low ? rep_rd_data[15:0] : replica_high_q;

  // Broadcast the replica through a balanced tree
  always_ff @(posedge lane_clk) begin
    root_replica_q <= feed_replica;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_first_q <= 1'b0;
      root_last_q <= 1'b0;
    end else begin
      root_first_q <= mark_first;
      root_last_q <= mark_last;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge lane_clk) begin
      group_replica_q[g] <= root_replica_q;
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_first_q[g] <= 1'b0;
        group_last_q[g] <= 1'b0;
      end else begin
        group_first_q[g] <= root_first_q;
        group_last_q[g] <= root_last_q;
      end
    end
  end

  // Chain the lanes in lag order
  // The delay line enters at the highest lag and the dump chain leaves at
  // lag 0, so each lane talks only to its neighbours.
  assign line[LANES] = feed_sample;
  assign chain_i[LANES] = '0;
  assign chain_q[LANES] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    meas_lane u_lane (
      .clk        (lane_clk),
      .dump_clk   (dump_clk),
      .rst_n      (rst_n),
      .sample_in  (line[k+1]),
      .sample_out (line[k]),
      .replica_in (group_replica_q[k / GROUP]),
      .first_in   (group_first_q[k / GROUP]),
      .last_in    (group_last_q[k / GROUP]),
      .dump_i_in  (chain_i[k+1]),
      .dump_q_in  (chain_q[k+1]),
      .dump_i_out (chain_i[k]),
      .dump_q_out (chain_q[k])
    );
  end

  assign dump_i = chain_i[0];
  assign dump_q = chain_q[0];

endmodule
