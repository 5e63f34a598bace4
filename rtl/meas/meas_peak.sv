// Correlation peak and interpolation

module meas_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  norm_shift,

  // dump stream from the lanes
  input  logic        dump_valid,
  input  logic [5:0]  dump_lag,
  input  logic [35:0] dump_i,
  input  logic [35:0] dump_q,
  input  logic        dump_first,
  input  logic        dump_last,
  input  logic [7:0]  dump_cell,
  input  logic [11:0] dump_offset,
  input  logic [41:0] dump_wtime,
  input  logic        dump_over,

  // peak toward the tracker
  output logic        pk_valid,
  output logic [7:0]  pk_cell,
  output logic [11:0] pk_offset,
  output logic [41:0] pk_wtime,
  output logic        pk_over,
  output logic [5:0]  pk_lag,
  output logic [6:0]  pk_frac,
  output logic [31:0] pk_mag,
  output logic        pk_edge,
  output logic        pk_flat
);

  localparam logic [4:0] SHIFT_MAX = 5'd20;
  localparam logic [5:0] LAG_LAST = 6'd47;
  localparam logic [2:0] QUOTIENT_BITS = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    DIFFER,
    MAGNITUDE,
    DIVIDE,
    FINISH
  } state_t;

  logic [4:0]         shift_live_q;
  logic [4:0]         shift_job_q;
  logic [4:0]         shift_amount;
  logic signed [35:0] scaled_i;
  logic signed [35:0] scaled_q;
  logic [15:0]        norm_i;
  logic [15:0]        norm_q;

  logic               a_valid_q;
  logic               a_first_q;
  logic               a_last_q;
  logic [5:0]         a_lag_q;
  logic [15:0]        a_i_q;
  logic [15:0]        a_q_q;

  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic [14:0]        square_i;
  logic [14:0]        square_q;
  logic [15:0]        cross_i;
  logic [15:0]        cross_q;

  logic               b_valid_q;
  logic               b_first_q;
  logic               b_last_q;
  logic [5:0]         b_lag_q;
  logic [14:0]        b_hh_i_q;
  logic [14:0]        b_hh_q_q;
  logic signed [15:0] b_hl_i_q;
  logic signed [15:0] b_hl_q_q;
  logic [15:0]        b_ll_i_q;
  logic [15:0]        b_ll_q_q;

  logic [31:0]        magnitude;
  logic               c_valid_q;
  logic               c_first_q;
  logic               c_last_q;
  logic [5:0]         c_lag_q;
  logic [31:0]        c_mag_q;

  logic [31:0]        prev_mag_q;
  logic [31:0]        best_mag_q;
  logic [31:0]        below_mag_q;
  logic [31:0]        above_mag_q;
  logic [5:0]         best_lag_q;
  logic               need_above_q;
  logic               done_q;

  state_t             state_q;
  logic [2:0]         step_q;
  logic signed [32:0] numerator_q;
  logic [32:0]        curvature_q;
  logic [33:0]        remainder_q;
  logic [5:0]         quotient_q;
  logic               negative_q;
  logic               edge_q;
  logic               flat_q;
  logic [6:0]         frac_q;
  logic               valid_q;
  logic [34:0]        divisor;
  logic [34:0]        doubled;

  logic [7:0]         cell_q;
  logic [11:0]        offset_q;
  logic [41:0]        wtime_q;
  logic               over_q;

  logic               job_clk;
  logic               job_enable;
  logic               select_clk;
  logic               select_enable;
  logic               divide_clk;
  logic               divide_enable;

  // Hold the normalizing shift for a whole job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_live_q <= '0;
      shift_job_q <= '0;
    end else begin
      shift_live_q <= (norm_shift > SHIFT_MAX) ? SHIFT_MAX : norm_shift;
      if (dump_valid && dump_first) begin
        shift_job_q <= shift_live_q;
      end
    end
  end

  assign shift_amount = dump_first ? shift_live_q : shift_job_q;

  // Keep the job fields that come with lag 0
  assign job_enable = (dump_valid && dump_first) || !rst_n;

  meas_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_q <= '0;
      offset_q <= '0;
      wtime_q <= '0;
    end else if (dump_valid && dump_first) begin
      cell_q <= dump_cell;
      offset_q <= dump_offset;
      wtime_q <= dump_wtime;
    end
  end

  // Take the span's over-range bit with the last lag, once every pass has been read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_q <= 1'b0;
    end else if (dump_valid && dump_last) begin
      over_q <= dump_over;
    end
  end

  // Normalize and saturate to 16 bits
  assign scaled_i = $signed(dump_i) >>> shift_amount;
  assign scaled_q = $signed(dump_q) >>> shift_amount;

  always_comb begin
    if (scaled_i[35:15] == {21{scaled_i[35]}}) begin
      norm_i = scaled_i[15:0];
    end else begin
      norm_i = {scaled_i[35], {15{!scaled_i[35]}}};
    end
    if (scaled_q[35:15] == {21{scaled_q[35]}}) begin
      norm_q = scaled_q[15:0];
    end else begin
      norm_q = {scaled_q[35], {15{!scaled_q[35]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_first_q <= 1'b0;
      a_last_q <= 1'b0;
    end else begin
      a_valid_q <= dump_valid;
      a_first_q <= dump_valid && dump_first;
      a_last_q <= dump_valid && dump_last;
    end
  end

  always_ff @(posedge clk) begin
    a_lag_q <= dump_lag;
    a_i_q <= norm_i;
    a_q_q <= norm_q;
  end

  // Square in byte parts
  // y = 256 h + l with h signed and l unsigned, so y^2 = 65536 h^2 + 512 h l + l^2.
  assign high_i = a_i_q[15:8];
  assign high_q = a_q_q[15:8];
  assign low_i = {1'b0, a_i_q[7:0]};
  assign low_q = {1'b0, a_q_q[7:0]};
  assign square_i = high_i * high_i;
  assign square_q = high_q * high_q;
  assign cross_i = high_i * low_i;
  assign cross_q = high_q * low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_first_q <= 1'b0;
      b_last_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      b_first_q <= a_first_q;
      b_last_q <= a_last_q;
    end
  end

  always_ff @(posedge clk) begin
    b_lag_q <= a_lag_q;
    b_hh_i_q <= square_i;
    b_hh_q_q <= square_q;
    b_hl_i_q <= cross_i;
    b_hl_q_q <= cross_q;
    b_ll_i_q <= a_i_q[7:0] * a_i_q[7:0];
    b_ll_q_q <= a_q_q[7:0] * a_q_q[7:0];
  end

  // Sum the parts into the magnitude
  // The sum is exact modulo 2^32, and the magnitude is below 2^31 + 1.
  assign magnitude = ({17'd0, b_hh_i_q} << 16)
                   + ({17'd0, b_hh_q_q} << 16)
                   + (32'(b_hl_i_q) << 9)
                   + (32'(b_hl_q_q) << 9)
                   + {16'd0, b_ll_i_q}
                   + {16'd0, b_ll_q_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_first_q <= 1'b0;
      c_last_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
      c_first_q <= b_first_q;
      c_last_q <= b_last_q;
    end
  end

  always_ff @(posedge clk) begin
    c_lag_q <= b_lag_q;
    c_mag_q <= magnitude;
  end

  // Keep the lowest lag of the largest magnitude and its neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= c_valid_q && c_last_q;
    end
  end

  assign select_enable = c_valid_q || !rst_n;

  meas_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_mag_q <= '0;
      best_mag_q <= '0;
      below_mag_q <= '0;
      above_mag_q <= '0;
      best_lag_q <= '0;
      need_above_q <= 1'b0;
    end else if (c_valid_q) begin
      prev_mag_q <= c_mag_q;
      if (c_first_q || (c_mag_q > best_mag_q)) begin
        best_mag_q <= c_mag_q;
        best_lag_q <= c_lag_q;
        below_mag_q <= prev_mag_q;
        need_above_q <= 1'b1;
      end else if (need_above_q) begin
        above_mag_q <= c_mag_q;
        need_above_q <= 1'b0;
      end
    end
  end

  // Interpolate by restoring division
  // F = sign(N) floor(64 |N| / D) with N = p - m and D = 2 (2 z - m - p).
  // Since z is the largest of the three, |N| <= D / 2 and six quotient bits
  // hold every result. L0 is the lowest lag of the largest magnitude, so
  // m < z and D is never 0 at an interior peak. A flat top shows as p = z,
  // which is flagged and gives F = +32.
  assign divisor = {1'b0, curvature_q, 1'b0};
  assign doubled = {remainder_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= state_q == FINISH;
    end
  end

  assign divide_enable = (state_q != IDLE) || done_q || !rst_n;

  meas_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= '0;
      numerator_q <= '0;
      curvature_q <= '0;
      remainder_q <= '0;
      quotient_q <= '0;
      negative_q <= 1'b0;
      edge_q <= 1'b0;
      flat_q <= 1'b0;
      frac_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (done_q) begin
            state_q <= DIFFER;
          end
        end
        DIFFER: begin
          numerator_q <= $signed({1'b0, above_mag_q}) - $signed({1'b0, below_mag_q});
          curvature_q <= {best_mag_q, 1'b0} - {1'b0, below_mag_q} - {1'b0, above_mag_q};
          edge_q <= (best_lag_q == 6'd0) || (best_lag_q == LAG_LAST);
          state_q <= MAGNITUDE;
        end
        MAGNITUDE: begin
          remainder_q <= {1'b0, numerator_q[32] ? -numerator_q : numerator_q};
          negative_q <= numerator_q[32];
          flat_q <= !edge_q && (above_mag_q == best_mag_q);
          quotient_q <= '0;
          step_q <= '0;
          state_q <= DIVIDE;
        end
        DIVIDE: begin
          if (doubled >= divisor) begin
            remainder_q <= 34'(doubled - divisor);
            quotient_q <= {quotient_q[4:0], 1'b1};
          end else begin
            remainder_q <= doubled[33:0];
            quotient_q <= {quotient_q[4:0], 1'b0};
          end
          step_q <= step_q + 3'd1;
          if (step_q == QUOTIENT_BITS - 3'd1) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          if (edge_q) begin
            frac_q <= '0;
          end else if (negative_q) begin
            frac_q <= -{1'b0, quotient_q};
          end else begin
            frac_q <= {1'b0, quotient_q};
          end
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign pk_valid = valid_q;
  assign pk_cell = cell_q;
  assign pk_offset = offset_q;
  assign pk_wtime = wtime_q;
  assign pk_over = over_q;
  assign pk_lag = best_lag_q;
  assign pk_frac = frac_q;
  assign pk_mag = best_mag_q;
  assign pk_edge = edge_q;
  assign pk_flat = flat_q;

endmodule
