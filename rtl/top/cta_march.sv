// March C- engine for one port of two macros

module cta_march (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic        idle,
  output logic        done,
  output logic [1:0]  fail
);

  typedef enum logic [2:0] {
    MARCH_IDLE,
    MARCH_ENTRY,
    MARCH_SETTLE,
    MARCH_RUN,
    MARCH_DRAIN,
    MARCH_EXIT,
    MARCH_DONE
  } march_state_t;

  march_state_t state_q;
  logic         active;
  logic         engine_clk;
  logic [1:0]   wait_q;
  logic [2:0]   element_q;
  logic [7:0]   step_q;
  logic         second_q;
  logic         has_read;
  logic         has_write;
  logic         descending;
  logic         read_now;
  logic         step_last;
  logic         element_last;
  logic         bist_en_q;
  logic         men_q;
  logic         wen_q;
  logic         ren_q;
  logic [7:0]   addr_q;
  logic         data_q;
  logic [1:0]   check_q;
  logic [1:0]   expect_q;
  logic [1:0]   fail_q;

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign has_read     = element_q != 3'd0;
  assign has_write    = element_q != 3'd5;
  assign descending   = element_q == 3'd3 | element_q == 3'd4;
  assign read_now     = has_read & ~second_q;
  assign step_last    = step_q == 8'hFF & (~has_read | ~has_write | second_q);
  assign element_last = element_q == 3'd5;

  // Stop the engine's clock while it is idle
  // The access, address and compare registers have no enable, but every path
  // into idle leaves them at the values that they would load there.
  assign active = start | state_q != MARCH_IDLE;

  cta_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // Sequence the guards around each change of BIST_EN and the March elements
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= MARCH_IDLE;
      wait_q    <= '0;
      element_q <= '0;
      step_q    <= '0;
      second_q  <= 1'b0;
      bist_en_q <= 1'b0;
    end else begin
      case (state_q)
        MARCH_IDLE: begin
          if (start) begin
            state_q <= MARCH_ENTRY;
            wait_q  <= '0;
          end
        end
        MARCH_ENTRY: begin
          if (!start) begin
            state_q <= MARCH_IDLE;
          end else if (wait_q == 2'd1) begin
            state_q   <= MARCH_SETTLE;
            wait_q    <= '0;
            bist_en_q <= 1'b1;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        MARCH_SETTLE: begin
          if (!start) begin
            state_q <= MARCH_DRAIN;
            wait_q  <= '0;
          end else if (wait_q == 2'd1) begin
            state_q   <= MARCH_RUN;
            element_q <= '0;
            step_q    <= '0;
            second_q  <= 1'b0;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        MARCH_RUN: begin
          if (!start | (step_last & element_last)) begin
            state_q <= MARCH_DRAIN;
            wait_q  <= '0;
          end else if (read_now & has_write) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            step_q   <= step_q + 8'd1;
            if (step_q == 8'hFF) begin
              element_q <= element_q + 3'd1;
            end
          end
        end
        MARCH_DRAIN: begin
          if (wait_q == 2'd3) begin
            state_q   <= MARCH_EXIT;
            wait_q    <= '0;
            bist_en_q <= 1'b0;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        MARCH_EXIT: begin
          if (wait_q == 2'd1) begin
            state_q <= MARCH_DONE;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        default: begin
          if (!start) begin
            state_q <= MARCH_IDLE;
          end
        end
      endcase
    end
  end

  // Issue one access a cycle from registers, with the expected value on reads
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
      data_q <= 1'b0;
    end else begin
      men_q  <= state_q == MARCH_RUN & start;
      wen_q  <= state_q == MARCH_RUN & start & ~read_now;
      ren_q  <= state_q == MARCH_RUN & start & read_now;
      addr_q <= descending ? ~step_q : step_q;
      data_q <= read_now ? (element_q == 3'd2 | element_q == 3'd4) : (element_q == 3'd1 | element_q == 3'd3);
    end
  end

  // Compare read data two cycles after the access, behind the wrappers' output registers
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q  <= '0;
      expect_q <= '0;
      fail_q   <= '0;
    end else begin
      check_q  <= {check_q[0], ren_q};
      expect_q <= {expect_q[0], data_q};
      if (state_q == MARCH_ENTRY) begin
        fail_q <= '0;
      end else if (check_q[1]) begin
        fail_q[0] <= fail_q[0] | (read_data0 != {32{expect_q[1]}});
        fail_q[1] <= fail_q[1] | (read_data1 != {32{expect_q[1]}});
      end
    end
  end

  assign bist_en   = bist_en_q;
  assign bist_men  = men_q;
  assign bist_wen  = wen_q;
  assign bist_ren  = ren_q;
  assign bist_addr = addr_q;
  assign bist_din  = {32{data_q}};
  assign idle      = state_q == MARCH_IDLE;
  assign done      = state_q == MARCH_DONE;
  assign fail      = fail_q;

endmodule
