// Correlator lane

module meas_lane (
  input  logic        clk,
  input  logic        dump_clk,
  input  logic        rst_n,

  // delay line, from the lane of the next higher lag
  input  logic [26:0] sample_in,
  output logic [26:0] sample_out,

  // broadcast replica sample and pass markers
  input  logic [15:0] replica_in,
  input  logic        first_in,
  input  logic        last_in,

  // dump chain, toward lane 0
  input  logic [35:0] dump_i_in,
  input  logic [35:0] dump_q_in,
  output logic [35:0] dump_i_out,
  output logic [35:0] dump_q_out
);

  logic [26:0]        line_q;
  logic [15:0]        leaf_q;
  logic               first_q;
  logic               last_q;

  logic [2:0]         gain;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [7:0]  replica_a;
  logic signed [7:0]  replica_b;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [27:0] scaled_i;
  logic signed [27:0] scaled_q;

  logic signed [27:0] product_i_q;
  logic signed [27:0] product_q_q;
  logic               clear_q;
  logic               last_product_q;

  logic signed [35:0] acc_i_q;
  logic signed [35:0] acc_q_q;
  logic               copy_q;

  logic [35:0]        dump_i_q;
  logic [35:0]        dump_q_q;

  // Register the delay-line stage and the broadcast leaf
  always_ff @(posedge clk) begin
    line_q <= sample_in;
    leaf_q <= replica_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      first_q <= first_in;
      last_q <= last_in;
    end
  end

  assign sample_out = line_q;

  // Multiply by the conjugate replica and scale by the gain step
  assign gain = line_q[26:24];
  assign sample_i = line_q[23:12];
  assign sample_q = line_q[11:0];
  assign replica_a = leaf_q[15:8];
  assign replica_b = leaf_q[7:0];

  assign sum_i = sample_i * replica_a + sample_q * replica_b;
  assign sum_q = sample_q * replica_a - sample_i * replica_b;
  assign scaled_i = 28'(sum_i) <<< gain;
  assign scaled_q = 28'(sum_q) <<< gain;

  always_ff @(posedge clk) begin
    product_i_q <= scaled_i;
    product_q_q <= scaled_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      last_product_q <= 1'b0;
    end else begin
      clear_q <= first_q;
      last_product_q <= last_q;
    end
  end

  // Accumulate
  // Nothing but the adder and the clear mux may sit in this loop.
  always_ff @(posedge clk) begin
    if (clear_q) begin
      acc_i_q <= 36'(product_i_q);
      acc_q_q <= 36'(product_q_q);
    end else begin
      acc_i_q <= acc_i_q + 36'(product_i_q);
      acc_q_q <= acc_q_q + 36'(product_q_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_q <= 1'b0;
    end else begin
      copy_q <= last_product_q;
    end
  end

  // Copy the pass result or shift the dump chain
  always_ff @(posedge dump_clk) begin
    if (copy_q) begin
      dump_i_q <= acc_i_q;
      dump_q_q <= acc_q_q;
    end else begin
      dump_i_q <= dump_i_in;
      dump_q_q <= dump_q_in;
    end
  end

  assign dump_i_out = dump_i_q;
  assign dump_q_out = dump_q_q;

endmodule
