// Clock gate model for the AHB slave's proof

// Both copies of the slave gate the same registers on the same enables,
// so a clock that always passes serves the comparison.
module cta_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
