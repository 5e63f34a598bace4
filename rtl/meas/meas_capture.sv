// Sample capture

module meas_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // front end pins
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic [3:0]  fe_gain,
  input  logic        fe_valid,
  input  logic [41:0] time_count,

  // control
  input  logic        arm,
  input  logic [41:0] start_time,
  input  logic        capture_allowed,
  input  logic        bist_active,

  // window write port
  output logic        cap_wr_en,
  output logic [10:0] cap_wr_addr,
  output logic [63:0] cap_wr_data,
  input  logic        cap_wr_ready,

  // status
  output logic [12:0] win_count,
  output logic [41:0] win_time,
  output logic        capture_armed,
  output logic        capture_running,
  output logic        window_complete,
  output logic        capture_start,
  output logic        gain_hold,
  output logic        flag_captured,
  output logic        flag_over,
  output logic        flag_late
);

  localparam logic [11:0] LAST_POSITION = 12'd4095;
  localparam logic [12:0] WINDOW_SAMPLES = 13'd4096;
  localparam logic [41:0] HALF_RANGE = 42'h200_0000_0000;

  // pin registers
  logic [11:0] pin_i_q;
  logic [11:0] pin_q_q;
  logic [3:0]  pin_gain_q;
  logic        pin_valid_q;
  logic [41:0] pin_time_q;

  // held sample
  logic [27:0] sample_q;
  logic        sample_over_q;
  logic        strobe2_q;
  logic        strobe3_q;

  // capture state
  logic [41:0] start_q;
  logic        armed_q;
  logic        receiving_q;
  logic        running_q;
  logic        complete_q;
  logic [11:0] position_q;
  logic [12:0] count_q;
  logic [41:0] win_time_q;
  logic        hold_q;
  logic [27:0] even_q;
  logic        wr_pending_q;
  logic [10:0] wr_addr_q;
  logic [55:0] wr_data_q;
  logic        flag_captured_q;
  logic        flag_over_q;
  logic        flag_late_q;

  logic        time_reached;
  logic        start_now;
  logic        store_now;
  logic        position_odd;
  logic        last_word_taken;

  logic        sample_clk;
  logic        start_clk;
  logic        start_enable;
  logic        time_clk;
  logic        time_enable;
  logic        pair_clk;
  logic        pair_enable;
  logic        word_clk;
  logic        word_enable;

  // Register the pins
  // Data pins are read only in known strobe cycles, so they need no reset.
  always_ff @(posedge clk) begin
    pin_i_q <= fe_i;
    pin_q_q <= fe_q;
    pin_gain_q <= fe_gain;
    pin_time_q <= time_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      strobe2_q <= 1'b0;
      strobe3_q <= 1'b0;
    end else begin
      pin_valid_q <= fe_valid;
      strobe2_q <= pin_valid_q;
      strobe3_q <= strobe2_q;
    end
  end

  // Hold the sample until its time arrives
  // time_count reaches the pin two cycles after the strobe, so the sample is
  // held for two cycles and meets its time in pin_time_q at strobe3_q.
  meas_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (pin_valid_q),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (pin_valid_q) begin
      sample_q <= {pin_gain_q[3], (pin_gain_q[3] ? 3'd7 : pin_gain_q[2:0]), pin_i_q, pin_q_q};
      sample_over_q <= pin_gain_q[3];
    end
  end

  // Compare with the start time
  // The sample is at or after the start when (time - start) mod 2^42 < 2^41.
  assign time_reached = (pin_time_q - start_q) < HALF_RANGE;

  assign start_now = strobe3_q && armed_q && time_reached && capture_allowed && !bist_active;
  assign store_now = strobe3_q && receiving_q && !start_now;
  assign position_odd = position_q[0];
  assign last_word_taken = wr_pending_q && cap_wr_ready && (count_q == WINDOW_SAMPLES - 13'd2);

  // Arm and start
  // An arm in the cycle of a start belongs to the next capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else begin
      if (arm) begin
        armed_q <= 1'b1;
      end else if (start_now) begin
        armed_q <= 1'b0;
      end
    end
  end

  assign start_enable = arm || !rst_n;

  meas_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_enable),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
    end else if (arm) begin
      start_q <= start_time;
    end
  end

  // Track the window fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving_q <= 1'b0;
      running_q <= 1'b0;
      complete_q <= 1'b0;
      position_q <= '0;
      count_q <= '0;
      hold_q <= 1'b0;
    end else if (bist_active) begin
      receiving_q <= 1'b0;
      running_q <= 1'b0;
      complete_q <= 1'b0;
      position_q <= '0;
      count_q <= '0;
      hold_q <= 1'b0;
    end else if (start_now) begin
      receiving_q <= 1'b1;
      running_q <= 1'b1;
      complete_q <= 1'b0;
      position_q <= 12'd1;
      count_q <= '0;
      hold_q <= 1'b1;
    end else begin
      if (store_now) begin
        position_q <= position_q + 12'd1;
        if (position_q == LAST_POSITION) begin
          receiving_q <= 1'b0;
          hold_q <= 1'b0;
        end
      end
      if (wr_pending_q && cap_wr_ready) begin
        count_q <= count_q + 13'd2;
      end
      if (last_word_taken) begin
        running_q <= 1'b0;
        complete_q <= 1'b1;
      end
    end
  end

  // Keep the time of window position 0
  // start_now is never true while MBIST runs, so the time loads with the
  // start alone.
  assign time_enable = start_now || !rst_n;

  meas_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_enable),
    .test_enable (scan_en),
    .gclk        (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_time_q <= '0;
    end else if (start_now) begin
      win_time_q <= pin_time_q;
    end
  end

  // Pair samples into window words
  assign pair_enable = start_now || (store_now && !position_odd);
  assign word_enable = store_now && position_odd;

  meas_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  meas_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (pair_enable) begin
      even_q <= sample_q;
    end
  end

  always_ff @(posedge word_clk) begin
    if (word_enable) begin
      wr_addr_q <= position_q[11:1];
      wr_data_q <= {sample_q, even_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pending_q <= 1'b0;
    end else if (bist_active || start_now) begin
      wr_pending_q <= 1'b0;
    end else if (store_now && position_odd) begin
      wr_pending_q <= 1'b1;
    end else if (cap_wr_ready) begin
      wr_pending_q <= 1'b0;
    end
  end

  // Raise flag pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_captured_q <= 1'b0;
      flag_over_q <= 1'b0;
      flag_late_q <= 1'b0;
    end else begin
      flag_captured_q <= last_word_taken && !bist_active && !start_now;
      flag_over_q <= (start_now || store_now) && sample_over_q;
      flag_late_q <= start_now && (pin_time_q != start_q);
    end
  end

  assign cap_wr_en = wr_pending_q;
  assign cap_wr_addr = wr_addr_q;
  assign cap_wr_data = {4'd0, wr_data_q[55:28], 4'd0, wr_data_q[27:0]};
  assign win_count = count_q;
  assign win_time = win_time_q;
  assign capture_armed = armed_q;
  assign capture_running = running_q;
  assign window_complete = complete_q;
  assign capture_start = start_now;
  assign gain_hold = hold_q;
  assign flag_captured = flag_captured_q;
  assign flag_over = flag_over_q;
  assign flag_late = flag_late_q;

endmodule
