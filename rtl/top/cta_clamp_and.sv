// Isolation clamp to 0

module cta_clamp_and (
  input  logic data_in,
  input  logic iso_n,
  output logic data_out
);

  sg13g2_and2_1 u_cell (
    .A (data_in),
    .B (iso_n),
    .X (data_out)
  );

endmodule
