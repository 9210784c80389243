// Antenna partition unit testbench
`timescale 1ns / 1ps
module prd_ant_tb;
  import prd_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic [31:0]           in_data;
  logic                  in_first = 1'b0;
  logic                  in_last = 1'b0;
  logic [ACT_W-1:0]      in_action;
  logic                  job_done;
  logic [3:0]            job_carrier;
  logic                  rd_req = 1'b0;
  logic [3:0]            rd_carrier = '0;
  logic                  rd_valid;
  logic [63:0]           rd_data;
  logic [2:0]            flush_shift = 3'd3;
  logic [3:0]            product_shift = 4'd12;
  logic [ANT_CHAINS-1:0] scan_out;

  always #4 clk = ~clk;

  prd_ant dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_action         (in_action),
    .job_done          (job_done),
    .job_carrier       (job_carrier),
    .rd_req            (rd_req),
    .rd_carrier        (rd_carrier),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .cfg_flush_shift   (flush_shift),
    .cfg_product_shift (product_shift)
  );

  int         cycle = 0;
  string      vectors;
  int         errors = 0;
  int         jobs_expected = 0;
  int         jobs_read = 0;
  int         beats_checked = 0;
  logic [3:0] pending[$];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      in_valid <= 1'b0;
      in_data <= 'x;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_action <= 'x;
      @(posedge clk);
    end
  endtask

  // idle port until cycle `at`, then one sample
  task automatic present(input int at, input logic [31:0] data, input logic first, input logic last,
                         input logic [ACT_W-1:0] action);
    if (at > cycle) idle(at - cycle);
    in_valid <= 1'b1;
    in_data <= data;
    in_first <= first;
    in_last <= last;
    in_action <= first ? action : 'x;
    @(posedge clk);
  endtask

  function automatic logic correlated(input logic [ACT_W-1:0] action);
    for (int slot = 0; slot < SLOTS; slot++)
      if (action[SLOT_W * slot + SLOT_SYM]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic starts_job(input logic [ACT_W-1:0] action);
    for (int slot = 0; slot < SLOTS; slot++)
      if (action[SLOT_W * slot + SLOT_GROUP_END] && action[SLOT_W * slot + SLOT_GROUP_MOD +: 2] != 2'd0)
        return 1'b1;
    return 1'b0;
  endfunction

  // stimulus, paced as the link paces it
  initial begin
    int               stimulus;
    int               expected;
    int               code;
    string            keyword;
    logic [ACT_W-1:0] action;
    int               delay;
    logic [31:0]      data;
    int               at;
    int               previous;
    int               last_correlated;
    int               hold_until[16];
    int               value[2];
    int               carrier;
    int               wait_cycles;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR");
    stimulus = $fopen({vectors, "/stimulus.txt"}, "r");
    expected = $fopen({vectors, "/expected.txt"}, "r");
    if (stimulus == 0 || expected == 0) $fatal(1, "vectors missing in %s", vectors);
    code = $fscanf(expected, "%s %d", keyword, jobs_expected);
    $fclose(expected);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    previous = cycle - 1;
    last_correlated = -1000;
    foreach (hold_until[c]) hold_until[c] = -1000;

    forever begin
      code = $fscanf(stimulus, "%s", keyword);
      if (code != 1) begin
        error("stimulus ends without its end line");
        break;
      end

      if (keyword == "end") begin
        break;
      end else if (keyword == "gain") begin
        code = $fscanf(stimulus, "%d %d", value[0], value[1]);
        flush_shift = 3'(value[0]);
        product_shift = 4'(value[1]);
      end else if (keyword == "reset") begin
        code = $fscanf(stimulus, "%d", delay);
        idle(delay);
        rst_n <= 1'b0;
        idle(3);

        // The next sample is offered in the first cycle after the reset.
        rst_n <= 1'b1;
        previous = cycle - 1;
        last_correlated = -1000;
        foreach (hold_until[c]) hold_until[c] = -1000;
        if (pending.size() != 0) error("job done before the reset");
        pending.delete();
      end else if (keyword == "burst") begin
        code = $fscanf(stimulus, "%h", action);
        carrier = int'(action[ACT_CARRIER +: 4]);
        for (int index = 0; index < 8; index++) begin
          code = $fscanf(stimulus, "%d %h", delay, data);
          at = previous + 1;
          if (correlated(action) && at < last_correlated + CYCLES_PER_SAMPLE)
            at = last_correlated + CYCLES_PER_SAMPLE;
          if (correlated(action) && index == 7 && at < hold_until[carrier])
            at = hold_until[carrier];
          at += delay;
          present(at, data, index == 0, index == 7, action);
          previous = at;
          if (correlated(action)) last_correlated = at;
        end
        if (starts_job(action)) hold_until[carrier] = at + HOLD_CYCLES;
      end else begin
        error({"unknown stimulus line ", keyword});
        break;
      end
    end
    $fclose(stimulus);
    idle(1);

    // drain the readouts
    wait_cycles = 0;
    while (jobs_read < jobs_expected && wait_cycles < 2000) begin
      idle(1);
      wait_cycles++;
    end
    idle(200);
    if (jobs_read != jobs_expected)
      error($sformatf("%0d of %0d jobs read out", jobs_read, jobs_expected));

    if (errors == 0) begin
      $display("PASS prd_ant LANES=%0d %s: %0d jobs, %0d beats, %0d cycles of input",
               LANES, vectors, jobs_read, beats_checked, previous);
      $finish;
    end else begin
      $display("FAIL prd_ant LANES=%0d %s: %0d errors", LANES, vectors, errors);
      $fatal(1, "partition differs from the model");
    end
  end

  // Jobs are queued on the falling edge, so the readout below takes them
  // in the same cycle in every simulator.
  always @(negedge clk) begin
    if (rst_n && job_done) pending.push_back(job_carrier);
  end

  initial begin
    int          expected;
    int          code;
    string       keyword;
    int          carrier;
    int          count;
    int          preamble;
    logic [3:0]  job;
    logic [31:0] inner;
    logic [31:0] outer;
    logic [63:0] beat[48];

    string       directory;

    void'($value$plusargs("vectors=%s", directory));
    expected = $fopen({directory, "/expected.txt"}, "r");
    code = $fscanf(expected, "%s %d", keyword, count);

    forever begin
      @(posedge clk);
      if (pending.size() == 0) continue;
      job = pending.pop_front();

      // Vary the request's phase against the bank wheel.
      repeat (jobs_read % 6) @(posedge clk);
      rd_req <= 1'b1;
      rd_carrier <= job;
      @(posedge clk);
      rd_req <= 1'b0;
      for (int p = 0; p < 48; p++) begin
        do @(posedge clk); while (rd_valid !== 1'b1);
        beat[p] = rd_data;
      end

      code = $fscanf(expected, "%s %d %d", keyword, carrier, count);
      if (code != 3) begin
        error($sformatf("job of carrier %0d not expected", job));
        count = 0;
      end else if (carrier != int'(job)) begin
        error($sformatf("job of carrier %0d, expected carrier %0d", job, carrier));
      end
      repeat (count) begin
        code = $fscanf(expected, "%d %h %h", preamble, inner, outer);
        if (beat[preamble] !== {inner, outer})
          error($sformatf("carrier %0d preamble %0d: %h %h, expected %h %h", job, preamble,
                          beat[preamble][63:32], beat[preamble][31:0], inner, outer));
        beats_checked++;
      end
      jobs_read++;
    end
  end

  // no unknown control output after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({job_done, rd_valid})) error("unknown job_done or rd_valid");
  end

endmodule
