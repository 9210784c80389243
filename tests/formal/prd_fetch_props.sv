// Properties of the combiner's batch fetch
// Read by the formal frontend of Yosys, since the SystemVerilog frontend
// drops every assertion of the RTL and this file alike.
module prd_fetch_props (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] back_state,
  input logic       issue_fetch,
  input logic [4:0] record_issue,
  input logic [4:0] record_back,
  input logic       beat_header,
  input logic [2:0] occurrence_slots
);

  localparam logic [2:0] BACK_FETCH = 3'd1;
  localparam logic [2:0] BACK_READY = 3'd2;
  localparam logic [2:0] BACK_BEATS = 3'd3;

  // one core reset at the start, which the partitions share with the top
  logic started = 1'b0;
  logic settled = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    settled <= rst_n;
  end

  always @*
    assume (rst_n == started);

  // The scheduler raises occurrence_valid only with a slot in the set. The
  // records load in every cycle here, so the set is never empty.
  always @*
    assume (occurrence_slots != 3'd0);

  // A batch in its fetch meets only the fetch of its own readout, so the
  // carrier port names the batch's carrier in either case.
  always @*
    if (settled && rst_n && back_state == BACK_FETCH && issue_fetch)
      fetch_own: assert (record_issue == record_back + 5'd1);

  always @*
    if (settled && rst_n && beat_header)
      header_ready: assert (back_state == BACK_READY || back_state == BACK_BEATS);

endmodule
