// Scan shift through the top's chains, the partitions' included
`timescale 1ns/1ps
module prd_top_scan_tb;

  localparam int CHAINS = 20;

  // Both clocks shift at 40 ns. They share one waveform, so that the pclk
  // chain can be checked on the same edges as the others.
  logic              clk = 0;
  logic              rst_n = 0;
  logic              start = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #20 clk = ~clk;

  prd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (clk),
    .presetn      (rst_n),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp0_data    ('0),
    .smp0_carrier ('0),
    .smp0_frame   (1'b0),
    .smp0_valid   (1'b0),
    .smp0_ready   (),
    .smp1_data    ('0),
    .smp1_carrier ('0),
    .smp1_frame   (1'b0),
    .smp1_valid   (1'b0),
    .smp1_ready   (),
    .smp2_data    ('0),
    .smp2_carrier ('0),
    .smp2_frame   (1'b0),
    .smp2_valid   (1'b0),
    .smp2_ready   (),
    .smp3_data    ('0),
    .smp3_carrier ('0),
    .smp3_frame   (1'b0),
    .smp3_valid   (1'b0),
    .smp3_ready   (),
    .frame_strobe (1'b0),
    .rpt_data     (),
    .rpt_valid    (),
    .rpt_ready    (1'b0),
    .apb_paddr    ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  ()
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
