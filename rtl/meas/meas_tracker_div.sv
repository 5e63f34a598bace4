// Frame timing division

module meas_tracker_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] position,
  input  logic [47:0] pulse_time,
  output logic        done,
  output logic [24:0] phase,
  output logic [6:0]  sfn,
  output logic [24:0] time_error
);

  localparam logic [24:0] FRAME_LENGTH = 25'd19_660_800;
  localparam logic [24:0] HALF_FRAME   = 25'd9_830_400;
  localparam logic [7:0]  FRAME_UNITS  = 8'd75;
  localparam logic [4:0]  STEPS        = 5'd29;

  logic [47:0] distance;
  logic        negative_q;
  logic [17:0] low_q;
  logic [28:0] quotient_q;
  logic [6:0]  remainder_q;
  logic [4:0]  count_q;
  logic        done_q;
  logic [7:0]  trial;
  logic        fits;
  logic [6:0]  frame_remainder;
  logic        step_clk;
  logic        step_load;

  assign distance = position - pulse_time;

  // Divide only the upper 30 bits of the distance, by 75, because the frame is
  // 75 x 2^18 units and the low 18 bits pass straight into the phase. A negative
  // upper part is complemented (-D - 1) so that the division runs on a magnitude,
  // and the floor quotient and remainder are mapped back at the output.

  // Step the restoring division
  assign trial = {remainder_q, quotient_q[28]};
  assign fits  = trial >= FRAME_UNITS;

  assign step_load = start | (count_q != 5'd0);

  meas_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      negative_q  <= distance[47];
      low_q       <= distance[17:0];
      quotient_q  <= distance[46:18] ^ {29{distance[47]}};
      remainder_q <= 7'd0;
    end else if (count_q != 5'd0) begin
      quotient_q  <= {quotient_q[27:0], fits};
      remainder_q <= fits ? 7'(trial - FRAME_UNITS) : trial[6:0];
    end
  end

  // Count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 5'd0;
      done_q  <= 1'b0;
    end else begin
      done_q <= count_q == 5'd1;
      if (start) begin
        count_q <= STEPS;
      end else if (count_q != 5'd0) begin
        count_q <= count_q - 5'd1;
      end
    end
  end

  assign done = done_q;

  // Map back to the floor quotient and remainder
  assign frame_remainder = negative_q ? 7'(FRAME_UNITS - 8'd1 - {1'b0, remainder_q}) : remainder_q;
  assign sfn             = negative_q ? ~quotient_q[6:0] : quotient_q[6:0];
  assign phase           = {frame_remainder, low_q};

  // Fold the phase into half a frame either side
  assign time_error = phase < HALF_FRAME ? phase : phase - FRAME_LENGTH;

endmodule
