// Reset level seen on another clock, cleared at once and released two edges later
module prd_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic running
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Only this flop samples the level that rst_n clears between edges, so the
  // logic behind it sees one value a cycle, and a pulse of any length is
  // caught because the first flop holds it until the next edge.
  always_ff @(posedge clk) begin
    running <= released;
  end

endmodule
