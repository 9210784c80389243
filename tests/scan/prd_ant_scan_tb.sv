// Scan shift through the partition's chains
`timescale 1ns/1ps
module prd_ant_scan_tb;

  localparam int CHAINS = 4;

  logic              clk = 0;
  logic              rst_n = 0;
  logic              start = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #20 clk = ~clk;

  prd_ant dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .in_valid          (1'b0),
    .in_data           ('0),
    .in_first          (1'b0),
    .in_last           (1'b0),
    .in_action         ('0),
    .job_done          (),
    .job_carrier       (),
    .rd_req            (1'b0),
    .rd_carrier        ('0),
    .rd_valid          (),
    .rd_data           (),
    .cfg_flush_shift   ('0),
    .cfg_product_shift ('0)
  );

  scan_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    start = 1;
  end

endmodule
