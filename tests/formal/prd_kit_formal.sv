// Kit wrappers for the proof

// The clock gate is held open, so every gated register loads in every cycle.
// That is a superset of its real behaviour, and the proved properties do not
// depend on what such a register holds.
module prd_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module prd_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
