// Memory BIST engine

module meas_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // control pins
  input  logic         bist_start,
  output logic         bist_done,
  output logic [13:0]  bist_fail,

  // functional access guard
  output logic         bist_active,
  output logic         bist_clear_valid,

  // window and context macros, 512x64
  output logic         wide_en,
  output logic         wide_men,
  output logic         wide_wen,
  output logic         wide_ren,
  output logic [8:0]   wide_addr,
  output logic [63:0]  wide_din,
  input  logic [255:0] win_rdata,
  input  logic [127:0] ctx_rdata,

  // replica macros, 256x32
  output logic         narrow_men,
  output logic [31:0]  narrow_din,
  input  logic [255:0] rep_rdata
);

  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [8:0] ADDR_TOP = 9'd511;

  typedef enum logic [2:0] {
    S_IDLE,
    S_GUARD_IN,
    S_ENABLE_IN,
    S_RUN,
    S_DRAIN,
    S_GUARD_OUT,
    S_DONE
  } state_t;

  state_t       state_q;
  logic [1:0]   wait_q;
  logic [2:0]   element_q;
  logic [8:0]   addr_q;
  logic         phase_q;

  // registered macro controls
  logic         en_q;
  logic         men_q;
  logic         wen_q;
  logic         ren_q;
  logic [8:0]   op_addr_q;
  logic         data_q;
  logic         narrow_men_q;

  // compare pipeline
  logic         check_q1;
  logic         check_q2;
  logic         narrow_check_q1;
  logic         narrow_check_q2;
  logic         expect_q1;
  logic         expect_q2;

  logic         active_q;
  logic         clear_q;
  logic         done_q;
  logic [13:0]  fail_q;

  logic         element_paired;
  logic         element_down;
  logic         op_read;
  logic         op_write;
  logic         addr_last;
  logic         step_addr;
  logic [13:0]  mismatch;
  logic         sequence_clk;
  logic         sequence_enable;

  // Decode the March C- element
  // Elements 0 to 5 are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign element_paired = (element_q != 3'd0) && (element_q != ELEMENT_LAST);
  assign element_down = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_read = (element_q != 3'd0) && !phase_q;
  assign op_write = (element_q == 3'd0) || (element_paired && phase_q);
  assign addr_last = element_down ? (addr_q == 9'd0) : (addr_q == ADDR_TOP);
  assign step_addr = !element_paired || phase_q;

  // Pulse the clear with the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= (state_q == S_IDLE) && bist_start;
    end
  end

  // Sequence the test
  // Every BIST_EN change has at least two cycles on each side with no access
  // of either port, because the macros allow none next to a change.
  assign sequence_enable = (state_q != S_IDLE) || bist_start || !rst_n;

  meas_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      wait_q <= '0;
      element_q <= '0;
      addr_q <= '0;
      phase_q <= 1'b0;
      active_q <= 1'b0;
      en_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (bist_start) begin
            active_q <= 1'b1;
            wait_q <= '0;
            state_q <= S_GUARD_IN;
          end
        end
        S_GUARD_IN: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd1) begin
            en_q <= 1'b1;
            state_q <= S_ENABLE_IN;
          end
        end
        S_ENABLE_IN: begin
          element_q <= '0;
          addr_q <= '0;
          phase_q <= 1'b0;
          state_q <= S_RUN;
        end
        S_RUN: begin
          if (element_paired) begin
            phase_q <= !phase_q;
          end
          if (step_addr && addr_last) begin
            element_q <= element_q + 3'd1;
            addr_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? ADDR_TOP : 9'd0;
            if (element_q == ELEMENT_LAST) begin
              wait_q <= '0;
              state_q <= S_DRAIN;
            end
          end else if (step_addr) begin
            addr_q <= element_down ? addr_q - 9'd1 : addr_q + 9'd1;
          end
        end
        S_DRAIN: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            en_q <= 1'b0;
            wait_q <= '0;
            state_q <= S_GUARD_OUT;
          end
        end
        S_GUARD_OUT: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd1) begin
            active_q <= 1'b0;
            done_q <= 1'b1;
            state_q <= S_DONE;
          end
        end
        S_DONE: begin
          if (!bist_start) begin
            done_q <= 1'b0;
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      narrow_men_q <= 1'b0;
      op_addr_q <= '0;
      data_q <= 1'b0;
    end else begin
      men_q <= (state_q == S_RUN) && (op_read || op_write);
      wen_q <= (state_q == S_RUN) && op_write;
      ren_q <= (state_q == S_RUN) && op_read;
      narrow_men_q <= (state_q == S_RUN) && (op_read || op_write) && !addr_q[8];
      op_addr_q <= addr_q;
      data_q <= element_q[0];
    end
  end

  // Compare read data two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q1 <= 1'b0;
      check_q2 <= 1'b0;
      narrow_check_q1 <= 1'b0;
      narrow_check_q2 <= 1'b0;
      expect_q1 <= 1'b0;
      expect_q2 <= 1'b0;
    end else begin
      check_q1 <= men_q && ren_q;
      check_q2 <= check_q1;
      narrow_check_q1 <= narrow_men_q && ren_q;
      narrow_check_q2 <= narrow_check_q1;
      expect_q1 <= !data_q;
      expect_q2 <= expect_q1;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mismatch[m] = check_q2 && (win_rdata[64*m +: 64] != {64{expect_q2}});
    end
    for (int m = 0; m < 8; m++) begin
      mismatch[4 + m] = narrow_check_q2 && (rep_rdata[32*m +: 32] != {32{expect_q2}});
    end
    for (int m = 0; m < 2; m++) begin
      mismatch[12 + m] = check_q2 && (ctx_rdata[64*m +: 64] != {64{expect_q2}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (clear_q) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | mismatch;
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign bist_active = active_q;
  assign bist_clear_valid = clear_q;
  assign wide_en = en_q;
  assign wide_men = men_q;
  assign wide_wen = wen_q;
  assign wide_ren = ren_q;
  assign wide_addr = op_addr_q;
  assign wide_din = {64{data_q}};
  assign narrow_men = narrow_men_q;
  assign narrow_din = {32{data_q}};

endmodule
