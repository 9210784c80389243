// Combiner pipeline gate against release 1.3's combiner, with the report queue behind it
`timescale 1ns / 1ps
module prd_combine_gate_tb;
  import prd_pkg::*;

  localparam int RESULT_STAGE = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // core clock, 8.0 ns unless +period_ns gives another
  real period_ns = 8.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // scheduler and partition side
  logic                   occurrence_valid = 1'b0;
  logic [3:0]             occurrence_carrier = '0;
  logic [2:0]             occurrence_slots = '0;
  logic [9:0]             occurrence_frame = '0;
  logic [9:0]             occurrence_burst = '0;
  logic [3:0]             job_done = '0;
  logic [3:0][3:0]        job_carrier = '0;
  logic [3:0]             rd_valid = '0;
  logic [3:0][63:0]       rd_data = '0;
  logic [3:0]             stamp = '0;
  logic                   rpt_ready = 1'b1;

  // register file side
  logic                   schedule_read = 1'b0;
  logic                   config_grant;
  logic [SLOTS-1:0][25:0] config_timing;
  logic [SLOTS-1:0][3:0]  config_set;
  logic [SLOTS-1:0]       config_fine_always;
  logic [SLOTS-1:0][15:0] config_threshold;
  logic [7:1][5:0]        fine;

  // combiner of this release
  logic                   rd_req;
  logic [3:0]             rd_carrier;
  logic                   config_request;
  logic [3:0]             config_carrier;
  logic                   word_valid;
  logic [31:0]            word_data;
  logic                   word_first;
  logic                   word_last;
  logic [3:0]             done_carrier;
  logic [2:0]             done_slots;

  // release 1.3's combiner
  logic                   old_rd_req;
  logic [3:0]             old_rd_carrier;
  logic                   old_config_request;
  logic [3:0]             old_config_carrier;
  logic                   old_word_valid;
  logic [31:0]            old_word_data;
  logic                   old_word_first;
  logic                   old_word_last;
  logic [3:0]             old_done_carrier;
  logic [2:0]             old_done_slots;

  logic [31:0]            rpt_data;
  logic                   rpt_valid;
  logic                   drop;

  assign config_grant = config_request && !schedule_read;

  prd_combine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .occurrence_valid   (occurrence_valid),
    .occurrence_carrier (occurrence_carrier),
    .occurrence_slots   (occurrence_slots),
    .occurrence_frame   (occurrence_frame),
    .occurrence_burst   (occurrence_burst),
    .job_done           (job_done),
    .job_carrier        (job_carrier),
    .rd_req             (rd_req),
    .rd_carrier         (rd_carrier),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .config_request     (config_request),
    .config_carrier     (config_carrier),
    .config_grant       (config_grant),
    .config_timing      (config_timing),
    .config_set         (config_set),
    .config_fine_always (config_fine_always),
    .config_threshold   (config_threshold),
    .fine               (fine),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_first         (word_first),
    .word_last          (word_last),
    .done_carrier       (done_carrier),
    .done_slots         (done_slots)
  );

  prd_combine_r13 reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .occurrence_valid   (occurrence_valid),
    .occurrence_carrier (occurrence_carrier),
    .occurrence_slots   (occurrence_slots),
    .occurrence_frame   (occurrence_frame),
    .occurrence_burst   (occurrence_burst),
    .job_done           (job_done),
    .job_carrier        (job_carrier),
    .rd_req             (old_rd_req),
    .rd_carrier         (old_rd_carrier),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .config_request     (old_config_request),
    .config_carrier     (old_config_carrier),
    .config_grant       (config_grant),
    .config_timing      (config_timing),
    .config_set         (config_set),
    .config_fine_always (config_fine_always),
    .config_threshold   (config_threshold),
    .fine               (fine),
    .word_valid         (old_word_valid),
    .word_data          (old_word_data),
    .word_first         (old_word_first),
    .word_last          (old_word_last),
    .done_carrier       (old_done_carrier),
    .done_slots         (old_done_slots)
  );

  prd_report u_report (
    .clk        (clk),
    .rst_n      (rst_n),
    .stamp      (stamp),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_first (word_first),
    .word_last  (word_last),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .drop       (drop)
  );

  // random numbers, the same sequence in every simulator
  logic [63:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // Partition readout with the wheel timing of the partition: the request is
  // registered, starts at the next slot 3 and gives three beats in each window
  // from step 5 on.
  logic [1:0] wheel = '0;
  logic       request = 1'b0;
  logic       pending = 1'b0;
  logic       active = 1'b0;
  logic [6:0] step = '0;
  logic       beat;

  assign beat = active && step >= 7'd5 && step[1:0] != 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      wheel <= '0;
      request <= 1'b0;
      pending <= 1'b0;
      active <= 1'b0;
      rd_valid <= '0;
    end else begin
      wheel <= wheel + 2'd1;
      request <= rd_req;
      pending <= (pending | request) & !(wheel == 2'd2);
      if ((request || pending) && wheel == 2'd2) begin
        active <= 1'b1;
        step <= '0;
      end else if (active) begin
        active <= step != 7'd67;
        step <= step + 7'd1;
      end
      rd_valid <= {4{beat}};
      for (int partition = 0; partition < 4; partition++) begin
        // small sums for most beats, large ones now and then to saturate
        rd_data[partition] <= (below(8) == 0) ? {next_random(), next_random()}
                              : {16'(below(2048)) - 16'd1024, 16'(below(2048)) - 16'd1024,
                                 16'(below(2048)) - 16'd1024, 16'(below(2048)) - 16'd1024};
      end
    end
  end

  // scheduler reads of the register file, never two cycles in a row
  always @(posedge clk) begin
    schedule_read <= !schedule_read && below(4) == 0;
  end

  // checks
  int  cycle = 0;
  int  errors = 0;
  int  valid_cycles = 0;
  int  closed_cycles = 0;
  int  compared_words = 0;
  int  report_words = 0;
  int  drops = 0;
  int  issues = 0;
  int  closest_issues = 0;
  int  overlapped_batches = 0;
  int  dropped_in_flight = 0;
  int  closures = 0;
  int  issue_cycles [$];
  int  longest_batch = 0;
  int  shortest_batch = 1 << 30;
  int  last_issue = -1000;
  int  in_flight = 0;
  bit  batch_dropped = 1'b0;
  logic compare = 1'b0;

  task automatic mismatch(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (compare) begin
      // the gate's enable in every cycle in which a beat is captured or moves on
      if (rd_valid[0] || dut.beat_valid != '0) begin
        valid_cycles++;
        if (dut.pipe_open !== 1'b1 || dut.u_pipe_gate.enable !== 1'b1) begin
          mismatch($sformatf("pipeline gate closed with a valid beat (rd_valid %0b, beat_valid %b)", rd_valid[0], dut.beat_valid));
        end
      end
      if (dut.u_pipe_gate.enable === 1'b0) closed_cycles++;
      if (dut.u_pipe_gate.enable === 1'b0 && $past(dut.u_pipe_gate.enable) === 1'b1) closures++;

      // every output of the combiner against release 1.3's
      if ({rd_req, config_request, word_valid} !== {old_rd_req, old_config_request, old_word_valid}
          || (rd_req && rd_carrier !== old_rd_carrier)
          || (config_request && config_carrier !== old_config_carrier)
          || (word_valid && {word_data, word_first, word_last, done_carrier, done_slots}
                            !== {old_word_data, old_word_first, old_word_last, old_done_carrier, old_done_slots})) begin
        mismatch($sformatf("combiner word %0b %08x %0b%0b request %0b %0b, release 1.3 %0b %08x %0b%0b request %0b %0b",
                           word_valid, word_data, word_first, word_last, rd_req, config_request,
                           old_word_valid, old_word_data, old_word_first, old_word_last, old_rd_req, old_config_request));
      end
      compared_words += int'(old_word_valid);

      // cases: closest readouts, two batches in flight, a batch dropped while another is in flight
      if (rd_req) begin
        issue_cycles.push_back(cycle);
        issues++;
        if (cycle - last_issue == 76) closest_issues++;
        if (in_flight > 0) overlapped_batches++;
        last_issue = cycle;
      end
      if (word_valid && word_last) begin
        int length;
        length = cycle - issue_cycles.pop_front();
        if (length > longest_batch) longest_batch = length;
        if (length < shortest_batch) shortest_batch = length;
        if (batch_dropped && in_flight > 1) dropped_in_flight++;
        batch_dropped = 1'b0;
      end
      in_flight = in_flight + int'(rd_req) - int'(word_valid && word_last);
      if (drop) begin
        drops++;
        batch_dropped = 1'b1;
      end
      report_words += int'(rpt_valid && rpt_ready);
    end
  end

  // One batch: the occurrence, the four partitions' job ends and the links' stamps.
  task automatic batch(input int index);
    logic [3:0] carrier;
    carrier = 4'(index);
    occurrence_valid <= 1'b1;
    occurrence_carrier <= carrier;
    occurrence_slots <= 3'b111;
    occurrence_frame <= 10'(index);
    occurrence_burst <= 10'(below(1024));
    stamp <= 4'b1111;
    @(negedge clk);
    occurrence_valid <= 1'b0;
    stamp <= '0;
    repeat (2) @(negedge clk);
    job_done <= 4'b1111;
    job_carrier <= {4{carrier}};
    @(negedge clk);
    job_done <= '0;
  endtask

  int unsigned seed;
  int          batches;
  int          expected_words;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("batches=%d", batches)) batches = 400;
    random_state = {32'h7f4a7c15, seed} ^ 64'h2545_f491_4f6c_dd1d;
    void'(next_random());

    // Slot 0 takes block 0, slot 1 blocks 1 and 2 and slot 2 block 3, at
    // random repetitions, with every threshold at zero so that each batch has
    // 52 words.
    config_set = {4'b00_11, 4'b01_01, 4'b00_00};
    config_threshold = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      config_timing[slot] = 26'(below(8) << 4);
      config_fine_always[slot] = 1'(below(2));
    end
    for (int reps = 1; reps < 8; reps++) fine[reps] = 6'(next_random());

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    compare <= 1'b1;

    // Pairs of occurrences 40 to 76 cycles apart issue their readouts at the
    // closest spacing. Six batches in every forty are taken with rpt_ready
    // low, so that the FIFO holds four and drops the fifth while the sixth is
    // in flight, and then the sixth.
    for (int index = 0; index < batches; index++) begin
      if (index % 40 == 34) rpt_ready <= 1'b0;
      if (index % 40 == 0) rpt_ready <= 1'b1;
      batch(index);
      if (index % 2 == 0) repeat (36 + below(37)) @(negedge clk);
      else repeat (100 + below(120)) @(negedge clk);
    end
    rpt_ready <= 1'b1;
    repeat (2000) @(negedge clk);

    expected_words = (batches - drops) * 52;
    $display("seed %0d: %0d readouts, %0d at 76 cycles, %0d issued with a batch in flight, %0d dropped, %0d of them with a readout in flight",
             seed, issues, closest_issues, overlapped_batches, drops, dropped_in_flight);
    $display("%0d to %0d cycles from a readout request to its batch's last word", shortest_batch, longest_batch);
    $display("compared %0d combiner words, %0d report words taken, gate checked in %0d cycles with a valid beat, closed %0d times and in %0d of %0d cycles",
             compared_words, report_words, valid_cycles, closures, closed_cycles, cycle);
    if (report_words != expected_words) mismatch($sformatf("%0d report words, %0d expected", report_words, expected_words));
    if (closest_issues < 50 || overlapped_batches < 50 || drops < 5 || dropped_in_flight < 5) mismatch("a case was not covered often enough");
    if (closures < batches / 4 || dut.u_pipe_gate.enable !== 1'b0) mismatch("pipeline gate does not close when idle");
    if (errors == 0) $display("PASS prd_combine gate, seed %0d", seed);
    else $display("FAIL prd_combine gate, seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
