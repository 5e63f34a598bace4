// Isolation clamp to 1

module cta_clamp_or (
  input  logic data_in,
  input  logic isolate,
  output logic data_out
);

  sg13g2_or2_1 u_cell (
    .A (data_in),
    .B (isolate),
    .X (data_out)
  );

endmodule
