// Workload activity of one scope, for the power breakdown

`ifndef POWER_DUMP_DEPTH
`define POWER_DUMP_DEPTH 0
`endif

module prd_power_dump;

  prd_tb bench ();

  string dump_file = "activity.saif";

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(`POWER_DUMP_DEPTH, `POWER_DUMP_SCOPE);
  end

endmodule
