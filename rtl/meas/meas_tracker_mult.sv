// Tracker multiplier and accumulator

module meas_tracker_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               clear,
  input  logic [1:0]         shift,
  input  logic signed [16:0] operand_a,
  input  logic        [15:0] operand_b,
  output logic signed [63:0] acc
);

  logic signed [16:0] a_q;
  logic        [15:0] b_q;
  logic signed [16:0] b_signed;
  logic signed [32:0] product_q;
  logic               issue_a_q;
  logic               clear_a_q;
  logic [1:0]         shift_a_q;
  logic               issue_p_q;
  logic               clear_p_q;
  logic [1:0]         shift_p_q;
  logic signed [63:0] addend;
  logic               acc_clk;

  // Register operands
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // Form the product
  assign b_signed = {1'b0, b_q};

  always_ff @(posedge clk) begin
    product_q <= a_q * b_signed;
  end

  // Carry the control along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_a_q <= 1'b0;
      clear_a_q <= 1'b0;
      shift_a_q <= 2'd0;
      issue_p_q <= 1'b0;
      clear_p_q <= 1'b0;
      shift_p_q <= 2'd0;
    end else begin
      issue_a_q <= issue;
      clear_a_q <= clear;
      shift_a_q <= shift;
      issue_p_q <= issue_a_q;
      clear_p_q <= clear_a_q;
      shift_p_q <= shift_a_q;
    end
  end

  // Align the product by 0, 16 or 32 bits
  always_comb begin
    case (shift_p_q)
      2'd1: addend = {{15{product_q[32]}}, product_q, 16'd0};
      2'd2: addend = {product_q[31:0], 32'd0};
      default: addend = {{31{product_q[32]}}, product_q};
    endcase
  end

  // Accumulate
  meas_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (issue_p_q),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (issue_p_q) begin
      acc <= clear_p_q ? addend : acc + addend;
    end
  end

endmodule
