// Four-state reset of the top, with no control output unknown from reset on
`timescale 1ns/1ps
module prd_top_reset_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 64;
  localparam int CONTROLS = 7;

  logic       clk = 0;
  logic       pclk = 0;
  logic       rst_n;
  logic       presetn;
  logic       checking = 0;
  logic [3:0] smp_ready;
  logic       rpt_valid;
  logic       apb_pready;
  logic       apb_pslverr;

  always #4 clk = ~clk;

  initial begin
    #3.3;
    forever #12.5 pclk = ~pclk;
  end

  prd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .smp0_data    ('0),
    .smp0_carrier ('0),
    .smp0_frame   (1'b0),
    .smp0_valid   (1'b0),
    .smp0_ready   (smp_ready[0]),
    .smp1_data    ('0),
    .smp1_carrier ('0),
    .smp1_frame   (1'b0),
    .smp1_valid   (1'b0),
    .smp1_ready   (smp_ready[1]),
    .smp2_data    ('0),
    .smp2_carrier ('0),
    .smp2_frame   (1'b0),
    .smp2_valid   (1'b0),
    .smp2_ready   (smp_ready[2]),
    .smp3_data    ('0),
    .smp3_carrier ('0),
    .smp3_frame   (1'b0),
    .smp3_valid   (1'b0),
    .smp3_ready   (smp_ready[3]),
    .frame_strobe (1'b0),
    .rpt_data     (),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (1'b1),
    .apb_paddr    ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // control outputs
  wire [CONTROLS-1:0] control = {apb_pslverr, apb_pready, rpt_valid, smp_ready};
  string names [CONTROLS] = '{"smp0_ready", "smp1_ready", "smp2_ready", "smp3_ready",
                              "rpt_valid", "apb_pready", "apb_pslverr"};
  int unknown [CONTROLS];
  int samples = 0;

  // internal registers named by the script
`ifdef RESET_REGISTERS
  `include "reset_registers.svh"
`else
  localparam int REGISTERS = 0;
  wire [0:0] registers = 1'b0;
  string register_names [1] = '{""};
`endif
  int register_unknown [REGISTERS > 0 ? REGISTERS : 1];

  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) begin
          $display("RESET %s unknown at %0t ps", names[index], $time);
        end
        unknown[index]++;
      end
    end
    for (int index = 0; index < REGISTERS; index++) begin
      if ($isunknown(registers[index])) begin
        if (register_unknown[index] == 0) begin
          $display("RESET register %s unknown at %0t ps", register_names[index], $time);
        end
        register_unknown[index]++;
      end
    end
    samples++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample();
    end
  end

  // Registers and memories start unknown, and both resets go from unknown to
  // asserted ahead of the first clock edge. Each is released on its own
  // clock. Checking starts four core cycles before the release, once the
  // asynchronous resets have had their effect.
  initial begin
    int failed;

    #1;
    rst_n = 0;
    presetn = 0;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    checking = 1;
    repeat (4) @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    repeat (RUN_CYCLES) @(negedge clk);
    checking = 0;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("RESET %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
      failed += unknown[index] != 0;
    end
    for (int index = 0; index < REGISTERS; index++) begin
      $display("RESET register %s unknown in %0d of %0d samples", register_names[index], register_unknown[index],
               samples);
      failed += register_unknown[index] != 0;
    end
    if (failed != 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
