// Search pass sequencer

module meas_search_seq #(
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
  input  logic        win_over_low,
  input  logic        win_over_high,
  output logic        search_ready,
  output logic        search_busy,

  // window and replica read ports
  output logic        win_rd_en,
  output logic [10:0] win_rd_addr,
  output logic        rep_rd_en,
  output logic        rep_rd_half,
  output logic [9:0]  rep_rd_addr,

  // lane array control
  output logic        lane_enable,
  output logic        dump_enable,
  output logic        window_low,
  output logic        replica_low,
  output logic        mark_first,
  output logic        mark_last,

  // dump stream control
  output logic        dump_valid,
  output logic [5:0]  dump_lag,
  output logic        dump_first,
  output logic        dump_last,
  output logic [7:0]  dump_cell,
  output logic [11:0] dump_offset,
  output logic [41:0] dump_wtime,
  output logic        dump_over
);

  // Slot arithmetic
  // A pass of LANES + 255 samples spans LANES / 2 + 128 window words, so it
  // takes LANES + 256 cycles at one read every other cycle. The lead sample
  // that this adds leaves the delay line before the first product.
  localparam int PASSES = 48 / LANES;
  localparam int PASS_CYCLES = LANES + 256;
  localparam int SLOT_CYCLES = 256 * PASSES + 64;
  localparam int TAIL_CYCLES = SLOT_CYCLES - PASSES * PASS_CYCLES;

  // Time the replica by the broadcast depth
  // The root, group and lane registers of meas_search make three stages.
  localparam int TREE_DEPTH = 3;
  localparam int REPLICA_FIRST = LANES + 1 - TREE_DEPTH;
  localparam int DUMP_DELAY = TREE_DEPTH + 2;

  localparam logic [8:0] PASS_END = 9'(PASS_CYCLES - 1);
  localparam logic [8:0] TAIL_END = 9'(TAIL_CYCLES - 1);
  localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);
  localparam logic [8:0] REPLICA_START = 9'(REPLICA_FIRST);
  localparam logic [8:0] REPLICA_STOP = 9'(REPLICA_FIRST + 254);
  localparam logic [7:0] REPLICA_BIAS = 8'(REPLICA_FIRST / 2);
  localparam logic [10:0] PASS_WORDS = 11'(LANES / 2);
  localparam logic [4:0] BURST_END = 5'(LANES - 1);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TAIL
  } state_t;

  state_t      state_q;
  logic [8:0]  cycle_q;
  logic [1:0]  pass_q;
  logic        pending_q;
  logic [10:0] pass_word_q;

  logic [7:0]  cell_q;
  logic [2:0]  replica_q;
  logic        half_q;
  logic [11:0] offset_q;
  logic [41:0] wtime_q;

  logic        accept;
  logic        pass_end;
  logic        tail_end;
  logic        launch;
  logic [10:0] start_word;
  logic        window_issue;
  logic        replica_issue;
  logic [7:0]  replica_word;

  logic        win_en_q;
  logic [10:0] win_addr_q;
  logic        window_d1_q;
  logic        window_d2_q;

  logic        rep_en_q;
  logic [6:0]  rep_word_q;
  logic        rep_first_q;
  logic        rep_last_q;
  logic        rep_pass0_q;
  logic        replica_d1_q;
  logic        replica_d2_q;
  logic        first_d1_q;
  logic        first_d2_q;
  logic        last_d1_q;
  logic        last_d2_q;
  logic        last_d3_q;
  logic        pass0_d1_q;
  logic        pass0_d2_q;
  logic        pass0_d3_q;
  logic [DUMP_DELAY-1:0] last_pipe_q;
  logic [DUMP_DELAY-1:0] pass0_pipe_q;

  logic        enable_q;
  logic        dump_valid_q;
  logic [4:0]  burst_q;
  logic [5:0]  dump_lag_q;
  logic        dump_first_q;
  logic        dump_last_q;
  logic [7:0]  dump_cell_q;
  logic [11:0] dump_offset_q;
  logic [41:0] dump_wtime_q;
  logic        dump_over_q;
  logic [11:0] word_position;
  logic [1:0]  in_span_d1_q;
  logic [1:0]  in_span_d2_q;
  logic        span_over_q;

  logic        job_clk;
  logic        job_enable;
  logic        fields_clk;
  logic        fields_enable;

  // Accept a job while idle or in the tail of a slot
  assign search_ready = (state_q == IDLE) || ((state_q == TAIL) && !pending_q);
  assign accept = job_start && search_ready;
  assign job_enable = accept || !rst_n;

  meas_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_q <= '0;
      replica_q <= '0;
      half_q <= 1'b0;
      offset_q <= '0;
      wtime_q <= '0;
    end else if (accept) begin
      cell_q <= job_cell;
      replica_q <= job_replica;
      half_q <= job_half;
      offset_q <= job_offset;
      wtime_q <= job_wtime;
    end
  end

  // Step through the passes and the tail of the slot
  assign pass_end = (state_q == RUN) && (cycle_q == PASS_END);
  assign tail_end = (state_q == TAIL) && (cycle_q == TAIL_END);
  assign launch = ((state_q == IDLE) && accept) || (tail_end && (pending_q || accept));
  assign start_word = accept ? job_offset[11:1] : offset_q[11:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      cycle_q <= '0;
      pass_q <= '0;
      pending_q <= 1'b0;
      pass_word_q <= '0;
    end else begin
      if (launch) begin
        state_q <= RUN;
        cycle_q <= '0;
        pass_q <= '0;
        pending_q <= 1'b0;
        pass_word_q <= start_word;
      end else if (pass_end && (pass_q == LAST_PASS)) begin
        state_q <= TAIL;
        cycle_q <= '0;
      end else if (pass_end) begin
        cycle_q <= '0;
        pass_q <= pass_q + 2'd1;
        pass_word_q <= pass_word_q + PASS_WORDS;
      end else if (tail_end) begin
        state_q <= IDLE;
        cycle_q <= '0;
      end else if (state_q != IDLE) begin
        cycle_q <= cycle_q + 9'd1;
        if (accept) begin
          pending_q <= 1'b1;
        end
      end
    end
  end

  // Issue window reads every other cycle
  // The read phase follows the offset's parity, so that an odd first sample
  // arrives in the upper half of a word one cycle after the lower half.
  assign window_issue = (state_q == RUN) && (cycle_q[0] != offset_q[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_en_q <= 1'b0;
      win_addr_q <= '0;
    end else begin
      win_en_q <= window_issue;
      if (window_issue) begin
        win_addr_q <= pass_word_q + 11'(cycle_q[8:1]);
      end
    end
  end

  // Issue replica reads every other cycle, timed to meet the delay line
  assign replica_issue = (state_q == RUN) && !cycle_q[0] && (cycle_q >= REPLICA_START) && (cycle_q <= REPLICA_STOP);
  assign replica_word = cycle_q[8:1] - REPLICA_BIAS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_en_q <= 1'b0;
      rep_word_q <= '0;
      rep_first_q <= 1'b0;
      rep_last_q <= 1'b0;
      rep_pass0_q <= 1'b0;
    end else begin
      rep_en_q <= replica_issue;
      rep_first_q <= replica_issue && (replica_word == 8'd0);
      rep_last_q <= replica_issue && (replica_word == 8'd127);
      rep_pass0_q <= pass_q == 2'd0;
      if (replica_issue) begin
        rep_word_q <= replica_word[6:0];
      end
    end
  end

  // Follow the read data and the pass markers into the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_d1_q <= 1'b0;
      window_d2_q <= 1'b0;
      replica_d1_q <= 1'b0;
      replica_d2_q <= 1'b0;
      first_d1_q <= 1'b0;
      first_d2_q <= 1'b0;
      last_d1_q <= 1'b0;
      last_d2_q <= 1'b0;
      last_d3_q <= 1'b0;
      pass0_d1_q <= 1'b0;
      pass0_d2_q <= 1'b0;
      pass0_d3_q <= 1'b0;
      last_pipe_q <= '0;
      pass0_pipe_q <= '0;
    end else begin
      window_d1_q <= win_en_q;
      window_d2_q <= window_d1_q;
      replica_d1_q <= rep_en_q;
      replica_d2_q <= replica_d1_q;
      first_d1_q <= rep_first_q;
      first_d2_q <= first_d1_q;
      last_d1_q <= rep_last_q;
      last_d2_q <= last_d1_q;
      last_d3_q <= last_d2_q;
      pass0_d1_q <= rep_pass0_q;
      pass0_d2_q <= pass0_d1_q;
      pass0_d3_q <= pass0_d2_q;
      last_pipe_q <= {last_pipe_q[DUMP_DELAY-2:0], last_d3_q};
      pass0_pipe_q <= {pass0_pipe_q[DUMP_DELAY-2:0], pass0_d3_q};
    end
  end

  // Run the lane clock from the first read to the end of the last dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= (state_q != IDLE) || dump_valid_q;
    end
  end

  // Count the dump bursts, one lag a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
      burst_q <= '0;
      dump_lag_q <= '0;
      dump_first_q <= 1'b0;
      dump_last_q <= 1'b0;
    end else if (last_pipe_q[DUMP_DELAY-1]) begin
      dump_valid_q <= 1'b1;
      burst_q <= BURST_END;
      dump_first_q <= pass0_pipe_q[DUMP_DELAY-1];
      dump_last_q <= 1'b0;
      if (pass0_pipe_q[DUMP_DELAY-1]) begin
        dump_lag_q <= '0;
      end else begin
        dump_lag_q <= dump_lag_q + 6'd1;
      end
    end else if (dump_valid_q && (burst_q != 5'd0)) begin
      burst_q <= burst_q - 5'd1;
      dump_lag_q <= dump_lag_q + 6'd1;
      dump_first_q <= 1'b0;
      dump_last_q <= dump_lag_q == 6'd46;
    end else begin
      dump_valid_q <= 1'b0;
      dump_first_q <= 1'b0;
      dump_last_q <= 1'b0;
    end
  end

  // Clock the dump chain only for the copy and the shift-out
  // The copy edge comes with the top of the marker pipe. Each valid cycle but
  // the last then shifts once, so that lane 0 holds the result of lane k in
  // valid cycle k, counted from 0. At every other edge the chain holds, since
  // nothing reads it there.
  assign dump_enable = last_pipe_q[DUMP_DELAY-1] || (dump_valid_q && (burst_q != 5'd0));

  // Carry the job fields with the dump of its first pass
  assign fields_enable = last_pipe_q[DUMP_DELAY-1] || !rst_n;

  meas_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_enable),
    .test_enable (scan_en),
    .gclk        (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_cell_q <= '0;
      dump_offset_q <= '0;
      dump_wtime_q <= '0;
      dump_over_q <= 1'b0;
    end else if (last_pipe_q[DUMP_DELAY-1] && pass0_pipe_q[DUMP_DELAY-1]) begin
      dump_cell_q <= cell_q;
      dump_offset_q <= offset_q;
      dump_wtime_q <= wtime_q;
      dump_over_q <= span_over_q;
    end else if (last_pipe_q[DUMP_DELAY-1]) begin
      dump_over_q <= span_over_q;
    end
  end

  // Collect the gain over-range bits of the span
  // Only samples o to o + 302 count, because the first word of a pass can
  // carry one sample below the span.
  assign word_position = {win_addr_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_span_d1_q <= '0;
      in_span_d2_q <= '0;
    end else begin
      in_span_d1_q[0] <= win_en_q && (word_position >= offset_q) && (word_position <= offset_q + 12'd302);
      in_span_d1_q[1] <= win_en_q && ((word_position | 12'd1) >= offset_q) && ((word_position | 12'd1) <= offset_q + 12'd302);
      in_span_d2_q <= in_span_d1_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_over_q <= 1'b0;
    end else if (launch) begin
      span_over_q <= 1'b0;
    end else if (window_d2_q) begin
      span_over_q <= span_over_q | (in_span_d2_q[0] & win_over_low) | (in_span_d2_q[1] & win_over_high);
    end
  end

  assign search_busy = (state_q == RUN) || pending_q || win_en_q;

  assign win_rd_en = win_en_q;
  assign win_rd_addr = win_addr_q;
  assign rep_rd_en = rep_en_q;
  assign rep_rd_half = half_q;
  assign rep_rd_addr = {replica_q, rep_word_q};

  assign lane_enable = enable_q;
  assign window_low = window_d2_q;
  assign replica_low = replica_d2_q;
  assign mark_first = first_d2_q;
  assign mark_last = last_d3_q;

  assign dump_valid = dump_valid_q;
  assign dump_lag = dump_lag_q;
  assign dump_first = dump_first_q;
  assign dump_last = dump_last_q;
  assign dump_cell = dump_cell_q;
  assign dump_offset = dump_offset_q;
  assign dump_wtime = dump_wtime_q;
  assign dump_over = dump_over_q;

endmodule
