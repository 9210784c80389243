// Four-state reset of the partition, with no control output unknown from reset on
`timescale 1ns/1ps
module prd_ant_reset_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 64;
  localparam int CONTROLS = 2;

  logic clk = 0;
  logic rst_n;
  logic checking = 0;
  logic job_done;
  logic rd_valid;

  always #4 clk = ~clk;

  prd_ant dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .in_valid          (1'b0),
    .in_data           ('0),
    .in_first          (1'b0),
    .in_last           (1'b0),
    .in_action         ('0),
    .job_done          (job_done),
    .job_carrier       (),
    .rd_req            (1'b0),
    .rd_carrier        ('0),
    .rd_valid          (rd_valid),
    .rd_data           (),
    .cfg_flush_shift   ('0),
    .cfg_product_shift ('0)
  );

  // control outputs
  wire [CONTROLS-1:0] control = {rd_valid, job_done};
  string names [CONTROLS] = '{"job_done", "rd_valid"};
  int unknown [CONTROLS];
  int samples = 0;

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            $display("RESET %s unknown at %0t ps", names[index], $time);
          end
          unknown[index]++;
        end
      end
      samples++;
    end
  end

  // Registers and memories start unknown, and the reset goes from unknown
  // to asserted ahead of the first clock edge. Checking starts four cycles
  // before the release, once the asynchronous reset has had its effect.
  initial begin
    int failed;

    #1;
    rst_n = 0;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    checking = 1;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (RUN_CYCLES) @(negedge clk);
    checking = 0;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("RESET %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
      failed += unknown[index] != 0;
    end
    if (failed != 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
