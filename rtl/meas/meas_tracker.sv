// Cell tracker

module meas_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pk_valid,
  input  logic [7:0]   pk_cell,
  input  logic [11:0]  pk_offset,
  input  logic [41:0]  pk_wtime,
  input  logic         pk_over,
  input  logic [5:0]   pk_lag,
  input  logic [6:0]   pk_frac,
  input  logic [31:0]  pk_mag,
  input  logic         pk_edge,
  input  logic         pk_flat,

  input  logic [47:0]  time_pps,
  input  logic [255:0] gain0_flat,
  input  logic [255:0] gain1_flat,
  input  logic [4:0]   drift_shift,

  output logic         res_we,
  output logic [7:0]   res_addr,
  output logic [63:0]  res_data,
  output logic         tracker_busy,

  input  logic         ctx_rd_req,
  input  logic [7:0]   ctx_rd_cell,
  input  logic [2:0]   ctx_rd_word,
  output logic         ctx_rd_ack,
  output logic [31:0]  ctx_rd_data,

  input  logic         bist_active,
  input  logic         bist_clear_valid,
  input  logic [1:0]   ctx_bist_en,
  input  logic [1:0]   ctx_bist_men,
  input  logic [1:0]   ctx_bist_wen,
  input  logic [1:0]   ctx_bist_ren,
  input  logic [17:0]  ctx_bist_addr,
  input  logic [127:0] ctx_bist_din,
  input  logic [127:0] ctx_bist_bm,
  output logic [127:0] ctx_bist_rdata
);

  localparam logic [4:0] STEP_READ        = 5'd0;
  localparam logic [4:0] STEP_MUL_DT0     = 5'd2;
  localparam logic [4:0] STEP_MUL_DT1     = 5'd3;
  localparam logic [4:0] STEP_MUL_DT2     = 5'd4;
  localparam logic [4:0] STEP_MUL_DT3     = 5'd5;
  localparam logic [4:0] STEP_PREDICT     = 5'd8;
  localparam logic [4:0] STEP_WRAP        = 5'd9;
  localparam logic [4:0] STEP_WRAP_WAIT   = 5'd10;
  localparam logic [4:0] STEP_RESIDUAL    = 5'd11;
  localparam logic [4:0] STEP_MUL_K0_LOW  = 5'd12;
  localparam logic [4:0] STEP_MUL_K0_HIGH = 5'd13;
  localparam logic [4:0] STEP_MUL_K1_LOW  = 5'd14;
  localparam logic [4:0] STEP_MUL_K1_HIGH = 5'd15;
  localparam logic [4:0] STEP_POSITION    = 5'd16;
  localparam logic [4:0] STEP_FRAME       = 5'd17;
  localparam logic [4:0] STEP_DRIFT_TERM  = 5'd18;
  localparam logic [4:0] STEP_DRIFT       = 5'd19;
  localparam logic [4:0] STEP_WRITE_STATE = 5'd20;
  localparam logic [4:0] STEP_WRITE_DIAG  = 5'd21;
  localparam logic [4:0] STEP_WAIT        = 5'd22;

  localparam logic [31:0] LIMIT_HIGH = 32'h7FFF_FFFF;
  localparam logic [31:0] LIMIT_LOW  = 32'h8000_0000;

  // Input register
  logic         pend_valid_q;
  logic [7:0]   pend_cell_q;
  logic [11:0]  pend_offset_q;
  logic [41:0]  pend_wtime_q;
  logic         pend_over_q;
  logic [5:0]   pend_lag_q;
  logic [6:0]   pend_frac_q;
  logic [31:0]  pend_mag_q;
  logic         pend_edge_q;
  logic         pend_flat_q;

  // Update in progress
  logic         active_q;
  logic [4:0]   step_q;
  logic         acquire_q;
  logic [7:0]   cell_q;
  logic [47:0]  z_q;
  logic [5:0]   lag_q;
  logic [6:0]   frac_q;
  logic [31:0]  mag_q;
  logic         over_q;
  logic         edge_q;
  logic         flat_q;

  // Filter results
  logic [47:0]  term_q;
  logic [31:0]  residual_q;
  logic         saturated_q;
  logic [47:0]  position_q;
  logic [31:0]  drift_q;

  // Context memory
  logic [255:0] ctx_valid_q;
  logic [1:0]   ctx_phase_q;
  logic [1:0]   ctx_select_q;
  logic         ctx_cell_valid_q;
  logic         ctx_men;
  logic         ctx_wen;
  logic         ctx_ren;
  logic [8:0]   ctx_addr;
  logic [63:0]  ctx0_din;
  logic [63:0]  ctx1_din;
  logic [63:0]  ctx0_rdata;
  logic [63:0]  ctx1_rdata;

  logic         start_update;
  logic         ctx_start;
  logic [7:0]   lookup_cell;
  logic         lookup_valid;
  logic [47:0]  measurement;
  logic         update_read;
  logic         write_state;
  logic         write_diag;

  logic [47:0]  old_position;
  logic [7:0]   old_count;
  logic [31:0]  old_drift;
  logic [31:0]  old_time;
  logic [31:0]  elapsed;
  logic [3:0]   gain_index;
  logic [15:0]  gain0;
  logic [15:0]  gain1;
  logic [7:0]   next_count;

  logic         mul_issue;
  logic         mul_clear;
  logic [1:0]   mul_shift;
  logic [16:0]  mul_a;
  logic [15:0]  mul_b;
  logic [63:0]  acc;
  logic signed [47:0] gain_product;

  logic [47:0]  div_position;
  logic [47:0]  div_reference;
  logic [48:0]  drift_sum;
  logic         drift_over;

  logic         div_start;
  logic         div_done;
  logic [24:0]  div_phase;
  logic [6:0]   div_sfn;
  logic [24:0]  div_time_error;

  logic [63:0]  ctx_word;

  logic         report_clk;
  logic         update_clk;
  logic         filter_clk;
  logic         filter_load;
  logic         result_clk;
  logic         result_load;
  logic         result_enable;
  logic         valid_clk;
  logic         valid_enable;

  // Hold each peak report until its update starts
  meas_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (pk_valid),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (pk_valid) begin
      pend_cell_q   <= pk_cell;
      pend_offset_q <= pk_offset;
      pend_wtime_q  <= pk_wtime;
      pend_over_q   <= pk_over;
      pend_lag_q    <= pk_lag;
      pend_frac_q   <= pk_frac;
      pend_mag_q    <= pk_mag;
      pend_edge_q   <= pk_edge;
      pend_flat_q   <= pk_flat;
    end
  end

  // Reports are at least one update slot apart, so the input register never overflows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
    end else begin
      pend_valid_q <= pk_valid | (pend_valid_q & ~start_update);
      assert (!(pk_valid && pend_valid_q && !start_update));
    end
  end

  // Start an update, or else a bridge read
  assign start_update = pend_valid_q & ~active_q & ~bist_active;
  // The request is still high in the acknowledge cycle, so a read starts only when none
  // is in flight.
  assign ctx_start    = ctx_rd_req & ~pend_valid_q & ~active_q & ~(|ctx_phase_q) & ~bist_active;

  assign lookup_cell  = pend_valid_q ? pend_cell_q : ctx_rd_cell;
  assign lookup_valid = ctx_valid_q[lookup_cell];

  // Form the measurement in 1/64 sample
  assign measurement = ({6'd0, pend_wtime_q} << 6)
                     + ({36'd0, pend_offset_q} << 6)
                     + ({42'd0, pend_lag_q} << 6)
                     + {{41{pend_frac_q[6]}}, pend_frac_q};

  // Take the report into the update
  meas_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (start_update),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (start_update) begin
      cell_q <= pend_cell_q;
      z_q    <= measurement;
      lag_q  <= pend_lag_q;
      frac_q <= pend_frac_q;
      mag_q  <= pend_mag_q;
      over_q <= pend_over_q;
      edge_q <= pend_edge_q;
      flat_q <= pend_flat_q;
    end
  end

  // Sequence the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      step_q    <= STEP_READ;
      acquire_q <= 1'b0;
    end else if (start_update) begin
      active_q  <= 1'b1;
      step_q    <= STEP_READ;
      acquire_q <= ~lookup_valid;
    end else if (active_q) begin
      if (div_done && step_q == STEP_WAIT) begin
        active_q <= 1'b0;
        step_q   <= STEP_READ;
      end else if (div_done && step_q == STEP_WRAP_WAIT) begin
        step_q <= STEP_RESIDUAL;
      end else if (step_q != STEP_WAIT && step_q != STEP_WRAP_WAIT) begin
        step_q <= step_q + 5'd1;
      end
    end
  end

  assign tracker_busy = active_q | pend_valid_q;

  // Use the old state straight from the wrappers' read registers. They hold it through the
  // update because no other access reaches the context memories until it is written back.
  assign old_position = ctx0_rdata[47:0];
  assign old_count    = ctx0_rdata[55:48];
  assign old_drift    = ctx1_rdata[31:0];
  assign old_time     = ctx1_rdata[63:32];

  // Look up the gains and the new count
  assign elapsed    = z_q[37:6] - old_time;
  assign gain_index = old_count > 8'd15 ? 4'd15 : old_count[3:0];
  assign gain0      = gain0_flat[{gain_index, 4'd0} +: 16];
  assign gain1      = gain1_flat[{gain_index, 4'd0} +: 16];
  assign next_count = acquire_q ? 8'd1 : (old_count == 8'hFF ? 8'hFF : old_count + 8'd1);

  // Feed the shared multiplier with 16-bit halves, signed for the upper half of x1 and rs
  always_comb begin
    mul_issue = 1'b0;
    mul_clear = 1'b0;
    mul_shift = 2'd0;
    mul_a     = {1'b0, residual_q[15:0]};
    mul_b     = gain0;
    case (step_q)
      STEP_MUL_DT0: begin
        mul_issue = 1'b1;
        mul_clear = 1'b1;
        mul_a     = {1'b0, old_drift[15:0]};
        mul_b     = elapsed[15:0];
      end
      STEP_MUL_DT1: begin
        mul_issue = 1'b1;
        mul_shift = 2'd1;
        mul_a     = {1'b0, old_drift[15:0]};
        mul_b     = elapsed[31:16];
      end
      STEP_MUL_DT2: begin
        mul_issue = 1'b1;
        mul_shift = 2'd1;
        mul_a     = {old_drift[31], old_drift[31:16]};
        mul_b     = elapsed[15:0];
      end
      STEP_MUL_DT3: begin
        mul_issue = 1'b1;
        mul_shift = 2'd2;
        mul_a     = {old_drift[31], old_drift[31:16]};
        mul_b     = elapsed[31:16];
      end
      STEP_MUL_K0_LOW: begin
        mul_issue = 1'b1;
        mul_clear = 1'b1;
      end
      STEP_MUL_K0_HIGH: begin
        mul_issue = 1'b1;
        mul_shift = 2'd1;
        mul_a     = {residual_q[31], residual_q[31:16]};
      end
      STEP_MUL_K1_LOW: begin
        mul_issue = 1'b1;
        mul_clear = 1'b1;
        mul_b     = gain1;
      end
      STEP_MUL_K1_HIGH: begin
        mul_issue = 1'b1;
        mul_shift = 2'd1;
        mul_a     = {residual_q[31], residual_q[31:16]};
        mul_b     = gain1;
      end
      default: begin
      end
    endcase
  end

  meas_tracker_mult u_mult (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (mul_issue),
    .clear     (mul_clear),
    .shift     (mul_shift),
    .operand_a (mul_a),
    .operand_b (mul_b),
    .acc       (acc)
  );

  // Limit the drift
  assign drift_sum     = {{17{old_drift[31]}}, old_drift} + {term_q[47], term_q};
  assign drift_over    = drift_sum[48:31] != {18{drift_sum[31]}};
  assign gain_product  = acc[47:0];

  // Update the state. The term register holds the predicted position, then the drift correction.
  assign filter_load = step_q == STEP_PREDICT | step_q == STEP_RESIDUAL | step_q == STEP_POSITION
                     | step_q == STEP_DRIFT_TERM | step_q == STEP_DRIFT;

  meas_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_load),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (step_q == STEP_PREDICT) begin
      term_q <= old_position + {{10{acc[63]}}, acc[63:26]};
    end
    // Take the residual within half a frame from the divider's folded phase
    if (step_q == STEP_RESIDUAL) begin
      residual_q <= acquire_q ? 32'd0 : {{7{div_time_error[24]}}, div_time_error};
    end
    if (step_q == STEP_POSITION) begin
      position_q <= acquire_q ? z_q : z_q - {{16{residual_q[31]}}, residual_q} + {{16{acc[47]}}, acc[47:16]};
    end
    if (step_q == STEP_DRIFT_TERM) begin
      term_q <= gain_product >>> drift_shift;
    end
    if (step_q == STEP_DRIFT) begin
      if (acquire_q) begin
        drift_q <= 32'd0;
      end else if (drift_over) begin
        drift_q <= drift_sum[48] ? LIMIT_LOW : LIMIT_HIGH;
      end else begin
        drift_q <= drift_sum[31:0];
      end
      saturated_q <= ~acquire_q & drift_over;
    end
  end

  // Divide twice: first to fold the residual into one frame, then for the frame timing.
  // The pulse time is taken as it stands when the second division starts.
  assign div_start     = step_q == STEP_WRAP | step_q == STEP_FRAME;
  assign div_position  = step_q == STEP_WRAP ? z_q : position_q;
  assign div_reference = step_q == STEP_WRAP ? term_q : time_pps;

  meas_tracker_div u_div (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (div_start),
    .position   (div_position),
    .pulse_time (div_reference),
    .done       (div_done),
    .phase      (div_phase),
    .sfn        (div_sfn),
    .time_error (div_time_error)
  );

  // Write the record
  assign result_load = div_done & step_q == STEP_WAIT;
  assign result_enable = result_load | ~rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_we <= 1'b0;
    end else begin
      res_we <= result_load;
    end
  end

  meas_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_addr <= 8'd0;
      res_data <= 64'd0;
    end else if (result_load) begin
      res_addr <= cell_q;
      res_data <= {1'b0, saturated_q, over_q, flat_q, edge_q, acquire_q, 1'b0, div_time_error,
                   div_sfn, div_phase};
    end
  end

  // Drive the context memories
  assign update_read = active_q & step_q == STEP_READ & ~acquire_q;
  assign write_state = step_q == STEP_WRITE_STATE;
  assign write_diag  = step_q == STEP_WRITE_DIAG;

  assign ctx_men  = (ctx_start | update_read | write_state | write_diag) & ~bist_active;
  assign ctx_wen  = write_state | write_diag;
  assign ctx_ren  = ctx_start | update_read;
  assign ctx_addr = active_q ? {cell_q, write_diag} : {ctx_rd_cell, ctx_rd_word[2]};

  assign ctx0_din = write_diag ? {mag_q, residual_q} : {8'd0, next_count, position_q};
  assign ctx1_din = write_diag ? {3'd0, frac_q, lag_q, z_q} : {z_q[37:6], drift_q};

  meas_sram_512x64 u_ctx0 (
    .clk        (clk),
    .men        (ctx_men),
    .wen        (ctx_wen),
    .ren        (ctx_ren),
    .addr       (ctx_addr),
    .din        (ctx0_din),
    .bm         ({64{1'b1}}),
    .rdata      (ctx0_rdata),
    .bist_en    (ctx_bist_en[0]),
    .bist_men   (ctx_bist_men[0]),
    .bist_wen   (ctx_bist_wen[0]),
    .bist_ren   (ctx_bist_ren[0]),
    .bist_addr  (ctx_bist_addr[8:0]),
    .bist_din   (ctx_bist_din[63:0]),
    .bist_bm    (ctx_bist_bm[63:0]),
    .bist_rdata (ctx_bist_rdata[63:0])
  );

  meas_sram_512x64 u_ctx1 (
    .clk        (clk),
    .men        (ctx_men),
    .wen        (ctx_wen),
    .ren        (ctx_ren),
    .addr       (ctx_addr),
    .din        (ctx1_din),
    .bm         ({64{1'b1}}),
    .rdata      (ctx1_rdata),
    .bist_en    (ctx_bist_en[1]),
    .bist_men   (ctx_bist_men[1]),
    .bist_wen   (ctx_bist_wen[1]),
    .bist_ren   (ctx_bist_ren[1]),
    .bist_addr  (ctx_bist_addr[17:9]),
    .bist_din   (ctx_bist_din[127:64]),
    .bist_bm    (ctx_bist_bm[127:64]),
    .bist_rdata (ctx_bist_rdata[127:64])
  );

  // Keep the context-valid bits
  assign valid_enable = bist_clear_valid | write_state | ~rst_n;

  meas_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid_q <= '0;
    end else if (bist_clear_valid) begin
      ctx_valid_q <= '0;
    end else if (write_state) begin
      ctx_valid_q[cell_q] <= 1'b1;
    end
  end

  // Serve bridge reads between updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_phase_q      <= 2'd0;
      ctx_select_q     <= 2'd0;
      ctx_cell_valid_q <= 1'b0;
    end else begin
      ctx_phase_q <= {ctx_phase_q[0], ctx_start};
      if (ctx_start) begin
        ctx_select_q     <= ctx_rd_word[1:0];
        ctx_cell_valid_q <= lookup_valid;
      end
    end
  end

  assign ctx_rd_ack = ctx_phase_q[1];
  assign ctx_word   = ctx_select_q[1] ? ctx1_rdata : ctx0_rdata;

  // Drive read data only with the acknowledge, and drive zero for a cell without a valid
  // context, because its memory words are unknown.
  always_comb begin
    if (!ctx_phase_q[1] || !ctx_cell_valid_q) begin
      ctx_rd_data = 32'd0;
    end else if (ctx_select_q[0]) begin
      ctx_rd_data = ctx_word[63:32];
    end else begin
      ctx_rd_data = ctx_word[31:0];
    end
  end

endmodule
