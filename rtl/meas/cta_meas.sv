// Measurement partition

module cta_meas #(
  parameter int LANES = 24
) (
  input  logic         clk_core,
  input  logic         meas_rst_n,

  // front end
  input  logic [11:0]  fe_i,
  input  logic [11:0]  fe_q,
  input  logic [3:0]   fe_gain,
  input  logic         fe_valid,
  output logic         fe_gain_hold,

  // time base
  input  logic [41:0]  time_count,
  input  logic [47:0]  time_pps,

  // bridge
  input  logic         br_req,
  input  logic         br_write,
  input  logic [11:0]  br_addr,
  input  logic [31:0]  br_wdata,
  output logic         br_ack,
  output logic         br_err,
  output logic [31:0]  br_rdata,
  input  logic         br_stop,

  // status
  output logic         stat_idle,
  output logic [4:0]   stat_flags,
  output logic         stat_busy,

  // result records
  output logic         res_we,
  output logic [7:0]   res_addr,
  output logic [63:0]  res_data,

  // MBIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic [13:0]  bist_fail,

  // scan, stitched by the flow
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic [5:0]   meas_flags;

  logic         clk;
  logic         rst_sync;
  logic         rst_n;

  // pin registers
  logic [47:0]  time_pps_q;
  logic         stop_q;
  logic         bist_start_q;
  logic         res_we_q;
  logic [7:0]   res_addr_q;
  logic [63:0]  res_data_q;
  logic         record_clk;
  logic         record_enable;

  // capture and window
  logic         arm;
  logic [41:0]  start_time;
  logic         capture_allowed;
  logic         cap_wr_en;
  logic [10:0]  cap_wr_addr;
  logic [63:0]  cap_wr_data;
  logic         cap_wr_ready;
  logic [12:0]  win_count;
  logic [41:0]  win_time;
  logic         capture_armed;
  logic         capture_running;
  logic         window_complete;
  logic         capture_start;
  logic         flag_captured;
  logic         flag_over;
  logic         flag_late;

  // scheduler and search
  logic         cmd_push;
  logic [7:0]   cmd_cell;
  logic [2:0]   cmd_replica;
  logic [11:0]  cmd_offset;
  logic         queue_full;
  logic [3:0]   queue_level;
  logic [7:0]   generation;
  logic         search_running;
  logic         flag_dropped;
  logic         flag_queue_empty;
  logic         bridge_busy;
  logic         search_ready;
  logic         search_busy;
  logic         job_start;
  logic [7:0]   job_cell;
  logic [2:0]   job_replica;
  logic         job_half;
  logic [11:0]  job_offset;
  logic [41:0]  job_wtime;
  logic         win_rd_en;
  logic [10:0]  win_rd_addr;
  logic [63:0]  win_rd_data;
  logic         rep_rd_en;
  logic         rep_rd_half;
  logic [9:0]   rep_rd_addr;
  logic [31:0]  rep_rd_data;

  // replica bridge port
  logic         rep_active;
  logic [1:0]   rep_loaded;
  logic         rep_br_req;
  logic         rep_br_write;
  logic [10:0]  rep_br_addr;
  logic [31:0]  rep_br_wdata;
  logic         rep_br_ack;
  logic [31:0]  rep_br_rdata;

  // peak and tracker
  logic         dump_valid;
  logic [5:0]   dump_lag;
  logic [35:0]  dump_i;
  logic [35:0]  dump_q;
  logic         dump_first;
  logic         dump_last;
  logic [7:0]   dump_cell;
  logic [11:0]  dump_offset;
  logic [41:0]  dump_wtime;
  logic         dump_over;
  logic         pk_valid;
  logic [7:0]   pk_cell;
  logic [11:0]  pk_offset;
  logic [41:0]  pk_wtime;
  logic         pk_over;
  logic [5:0]   pk_lag;
  logic [6:0]   pk_frac;
  logic [31:0]  pk_mag;
  logic         pk_edge;
  logic         pk_flat;
  logic [4:0]   norm_shift;
  logic [4:0]   drift_shift;
  logic [255:0] gain0_flat;
  logic [255:0] gain1_flat;
  logic         tracker_res_we;
  logic [7:0]   tracker_res_addr;
  logic [63:0]  tracker_res_data;
  logic         tracker_busy;
  logic         ctx_rd_req;
  logic [7:0]   ctx_rd_cell;
  logic [2:0]   ctx_rd_word;
  logic         ctx_rd_ack;
  logic [31:0]  ctx_rd_data;

  // MBIST
  logic         bist_active;
  logic         bist_clear_valid;
  logic         wide_en;
  logic         wide_men;
  logic         wide_wen;
  logic         wide_ren;
  logic [8:0]   wide_addr;
  logic [63:0]  wide_din;
  logic         narrow_men;
  logic [31:0]  narrow_din;
  logic [255:0] win_bist_rdata;
  logic [255:0] rep_bist_rdata;
  logic [127:0] ctx_bist_rdata;

  assign clk = clk_core;

  // Synchronize the reset release
  meas_sync u_rst_sync (
    .clk   (clk),
    .rst_n (meas_rst_n),
    .d     (1'b1),
    .q     (rst_sync)
  );

  // Hold the reset inactive in scan mode so that shifting never resets a flop.
  assign rst_n = rst_sync || scan_mode;

  // Register the input pins
  always_ff @(posedge clk) begin
    time_pps_q <= time_pps;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      stop_q <= br_stop;
      bist_start_q <= bist_start;
    end
  end

  // Capture samples into the window
  meas_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fe_i            (fe_i),
    .fe_q            (fe_q),
    .fe_gain         (fe_gain),
    .fe_valid        (fe_valid),
    .time_count      (time_count),
    .arm             (arm),
    .start_time      (start_time),
    .capture_allowed (capture_allowed),
    .bist_active     (bist_active),
    .cap_wr_en       (cap_wr_en),
    .cap_wr_addr     (cap_wr_addr),
    .cap_wr_data     (cap_wr_data),
    .cap_wr_ready    (cap_wr_ready),
    .win_count       (win_count),
    .win_time        (win_time),
    .capture_armed   (capture_armed),
    .capture_running (capture_running),
    .window_complete (window_complete),
    .capture_start   (capture_start),
    .gain_hold       (fe_gain_hold),
    .flag_captured   (flag_captured),
    .flag_over       (flag_over),
    .flag_late       (flag_late)
  );

  meas_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .win_rd_en    (win_rd_en),
    .win_rd_addr  (win_rd_addr),
    .win_rd_data  (win_rd_data),
    .cap_wr_en    (cap_wr_en),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .cap_wr_ready (cap_wr_ready),
    .bist_en      (wide_en),
    .bist_men     (wide_men),
    .bist_wen     (wide_wen),
    .bist_ren     (wide_ren),
    .bist_addr    (wide_addr),
    .bist_din     (wide_din),
    .bist_bm      ({64{1'b1}}),
    .bist_rdata   (win_bist_rdata)
  );

  // Hold replicas
  meas_replica u_replica (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_active  (bist_active),
    .rep_rd_en    (rep_rd_en),
    .rep_rd_half  (rep_rd_half),
    .rep_rd_addr  (rep_rd_addr),
    .rep_rd_data  (rep_rd_data),
    .rep_br_req   (rep_br_req),
    .rep_br_write (rep_br_write),
    .rep_br_addr  (rep_br_addr),
    .rep_br_wdata (rep_br_wdata),
    .rep_br_ack   (rep_br_ack),
    .rep_br_rdata (rep_br_rdata),
    .bist_en      (wide_en),
    .bist_men     (narrow_men),
    .bist_wen     (wide_wen),
    .bist_ren     (wide_ren),
    .bist_addr    (wide_addr[7:0]),
    .bist_din     (narrow_din),
    .bist_bm      ({32{1'b1}}),
    .bist_rdata   (rep_bist_rdata)
  );

  // Schedule commands
  meas_sched u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_push         (cmd_push),
    .cmd_cell         (cmd_cell),
    .cmd_replica      (cmd_replica),
    .cmd_offset       (cmd_offset),
    .queue_full       (queue_full),
    .queue_level      (queue_level),
    .arm              (arm),
    .capture_start    (capture_start),
    .capture_running  (capture_running),
    .window_complete  (window_complete),
    .win_count        (win_count),
    .win_time         (win_time),
    .capture_allowed  (capture_allowed),
    .generation       (generation),
    .rep_active       (rep_active),
    .rep_loaded       (rep_loaded),
    .search_ready     (search_ready),
    .search_busy      (search_busy),
    .job_start        (job_start),
    .job_cell         (job_cell),
    .job_replica      (job_replica),
    .job_half         (job_half),
    .job_offset       (job_offset),
    .job_wtime        (job_wtime),
    .res_we           (tracker_res_we),
    .tracker_busy     (tracker_busy),
    .stop             (stop_q),
    .bridge_busy      (bridge_busy),
    .search_running   (search_running),
    .flag_dropped     (flag_dropped),
    .flag_queue_empty (flag_queue_empty),
    .stat_busy        (stat_busy),
    .stat_idle        (stat_idle)
  );

  // Correlate
  meas_search #(
    .LANES (LANES)
  ) u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .job_cell     (job_cell),
    .job_replica  (job_replica),
    .job_half     (job_half),
    .job_offset   (job_offset),
    .job_wtime    (job_wtime),
    .search_ready (search_ready),
    .search_busy  (search_busy),
    .win_rd_en    (win_rd_en),
    .win_rd_addr  (win_rd_addr),
    .win_rd_data  (win_rd_data),
    .rep_rd_en    (rep_rd_en),
    .rep_rd_half  (rep_rd_half),
    .rep_rd_addr  (rep_rd_addr),
    .rep_rd_data  (rep_rd_data),
    .dump_valid   (dump_valid),
    .dump_lag     (dump_lag),
    .dump_i       (dump_i),
    .dump_q       (dump_q),
    .dump_first   (dump_first),
    .dump_last    (dump_last),
    .dump_cell    (dump_cell),
    .dump_offset  (dump_offset),
    .dump_wtime   (dump_wtime),
    .dump_over    (dump_over)
  );

  // Select and interpolate the peak
  meas_peak u_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .norm_shift  (norm_shift),
    .dump_valid  (dump_valid),
    .dump_lag    (dump_lag),
    .dump_i      (dump_i),
    .dump_q      (dump_q),
    .dump_first  (dump_first),
    .dump_last   (dump_last),
    .dump_cell   (dump_cell),
    .dump_offset (dump_offset),
    .dump_wtime  (dump_wtime),
    .dump_over   (dump_over),
    .pk_valid    (pk_valid),
    .pk_cell     (pk_cell),
    .pk_offset   (pk_offset),
    .pk_wtime    (pk_wtime),
    .pk_over     (pk_over),
    .pk_lag      (pk_lag),
    .pk_frac     (pk_frac),
    .pk_mag      (pk_mag),
    .pk_edge     (pk_edge),
    .pk_flat     (pk_flat)
  );

  // Track cells
  meas_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pk_valid         (pk_valid),
    .pk_cell          (pk_cell),
    .pk_offset        (pk_offset),
    .pk_wtime         (pk_wtime),
    .pk_over          (pk_over),
    .pk_lag           (pk_lag),
    .pk_frac          (pk_frac),
    .pk_mag           (pk_mag),
    .pk_edge          (pk_edge),
    .pk_flat          (pk_flat),
    .time_pps         (time_pps_q),
    .gain0_flat       (gain0_flat),
    .gain1_flat       (gain1_flat),
    .drift_shift      (drift_shift),
    .res_we           (tracker_res_we),
    .res_addr         (tracker_res_addr),
    .res_data         (tracker_res_data),
    .tracker_busy     (tracker_busy),
    .ctx_rd_req       (ctx_rd_req),
    .ctx_rd_cell      (ctx_rd_cell),
    .ctx_rd_word      (ctx_rd_word),
    .ctx_rd_ack       (ctx_rd_ack),
    .ctx_rd_data      (ctx_rd_data),
    .bist_active      (bist_active),
    .bist_clear_valid (bist_clear_valid),
    .ctx_bist_en      ({2{wide_en}}),
    .ctx_bist_men     ({2{wide_men}}),
    .ctx_bist_wen     ({2{wide_wen}}),
    .ctx_bist_ren     ({2{wide_ren}}),
    .ctx_bist_addr    ({2{wide_addr}}),
    .ctx_bist_din     ({2{wide_din}}),
    .ctx_bist_bm      ({128{1'b1}}),
    .ctx_bist_rdata   (ctx_bist_rdata)
  );

  // Serve the bridge and the registers
  meas_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .br_req           (br_req),
    .br_write         (br_write),
    .br_addr          (br_addr),
    .br_wdata         (br_wdata),
    .br_ack           (br_ack),
    .br_err           (br_err),
    .br_rdata         (br_rdata),
    .bridge_busy      (bridge_busy),
    .arm              (arm),
    .start_time       (start_time),
    .capture_armed    (capture_armed),
    .capture_running  (capture_running),
    .window_complete  (window_complete),
    .win_count        (win_count),
    .win_time         (win_time),
    .flag_captured    (flag_captured),
    .flag_over        (flag_over),
    .flag_late        (flag_late),
    .cmd_push         (cmd_push),
    .cmd_cell         (cmd_cell),
    .cmd_replica      (cmd_replica),
    .cmd_offset       (cmd_offset),
    .queue_full       (queue_full),
    .queue_level      (queue_level),
    .generation       (generation),
    .search_running   (search_running),
    .flag_dropped     (flag_dropped),
    .flag_queue_empty (flag_queue_empty),
    .res_we           (tracker_res_we),
    .rep_active       (rep_active),
    .rep_loaded       (rep_loaded),
    .rep_br_req       (rep_br_req),
    .rep_br_write     (rep_br_write),
    .rep_br_addr      (rep_br_addr),
    .rep_br_wdata     (rep_br_wdata),
    .rep_br_ack       (rep_br_ack),
    .rep_br_rdata     (rep_br_rdata),
    .ctx_rd_req       (ctx_rd_req),
    .ctx_rd_cell      (ctx_rd_cell),
    .ctx_rd_word      (ctx_rd_word),
    .ctx_rd_ack       (ctx_rd_ack),
    .ctx_rd_data      (ctx_rd_data),
    .norm_shift       (norm_shift),
    .drift_shift      (drift_shift),
    .gain0_flat       (gain0_flat),
    .gain1_flat       (gain1_flat),
    .bist_active      (bist_active),
    .bist_clear       (bist_clear_valid),
    .flags            (meas_flags)
  );

  // Test the memories
  meas_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_start       (bist_start_q),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_active      (bist_active),
    .bist_clear_valid (bist_clear_valid),
    .wide_en          (wide_en),
    .wide_men         (wide_men),
    .wide_wen         (wide_wen),
    .wide_ren         (wide_ren),
    .wide_addr        (wide_addr),
    .wide_din         (wide_din),
    .win_rdata        (win_bist_rdata),
    .ctx_rdata        (ctx_bist_rdata),
    .narrow_men       (narrow_men),
    .narrow_din       (narrow_din),
    .rep_rdata        (rep_bist_rdata)
  );

  // Register the result pins
  // Data loads only with a write, so the pins stay at their reset value until
  // the first record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_we_q <= 1'b0;
    end else begin
      res_we_q <= tracker_res_we;
    end
  end

  assign record_enable = tracker_res_we || !rst_n;

  meas_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_addr_q <= '0;
      res_data_q <= '0;
    end else if (tracker_res_we) begin
      res_addr_q <= tracker_res_addr;
      res_data_q <= tracker_res_data;
    end
  end

  assign res_we = res_we_q;
  assign res_addr = res_addr_q;
  assign res_data = res_data_q;

  assign scan_out = '0;

  // Send every flag but record written, which the top takes from its own write port
  assign stat_flags = {meas_flags[5], meas_flags[3:0]};

endmodule
