// Proof top for the partition input: no mismatch in any cycle
module prd_ant_input_proof;
  wire clock;
  wire released;
  wire mismatch;

  // inputs left open, so each is free in every step
  prd_ant_input_miter u_miter (
    .clock    (clock),
    .released (released),
    .mismatch (mismatch)
  );

`ifdef SYNCHRONOUS_RELEASE
  // The top's reset synchronizer releases the core reset only on a rising clock edge.
  reg last_clock;
  reg last_released;

  always @($global_clock) begin
    last_clock <= clock;
    last_released <= released;
  end

  always @* if (!last_released && released) assume (!last_clock && clock);

  always @* if (released) assert (!mismatch);
`else
  always @* assert (!mismatch);
`endif
endmodule
