// Partition of this release against release 1.3's, side by side on the same input
`timescale 1ns / 1ps
module prd_ant_compare_tb;
  import prd_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [31:0]      in_data = '0;
  logic             in_first = 1'b0;
  logic             in_last = 1'b0;
  logic [ACT_W-1:0] in_action = '0;
  logic             rd_req = 1'b0;
  logic [3:0]       rd_carrier = '0;
  logic [2:0]       flush_shift;
  logic [3:0]       product_shift;

  logic             job_done;
  logic [3:0]       job_carrier;
  logic             rd_valid;
  logic [63:0]      rd_data;
  logic             old_job_done;
  logic [3:0]       old_job_carrier;
  logic             old_rd_valid;
  logic [63:0]      old_rd_data;

  // core clock, 8.0 ns unless +period_ns gives another
  real period_ns = 8.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  prd_ant dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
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
    .cfg_product_shift (product_shift),
    .spare_in          ('0),
    .spare_out         ()
  );

  prd_ant_r13 reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_action         (in_action),
    .job_done          (old_job_done),
    .job_carrier       (old_job_carrier),
    .rd_req            (rd_req),
    .rd_carrier        (rd_carrier),
    .rd_valid          (old_rd_valid),
    .rd_data           (old_rd_data),
    .cfg_flush_shift   (flush_shift),
    .cfg_product_shift (product_shift),
    .spare_in          ('0),
    .spare_out         ()
  );

  // bank ports of both partitions
  typedef struct packed {
    logic       write;
    logic [8:0] address;
    logic [31:0] data;
  } bank_write_t;

  bank_write_t tone_new [3];
  bank_write_t tone_old [3];
  bank_write_t acc_new [3];
  bank_write_t acc_old [3];

  assign tone_new[0] = '{dut.u_tone_bank0.select & dut.u_tone_bank0.write, dut.u_tone_bank0.address, dut.u_tone_bank0.write_data};
  assign tone_new[1] = '{dut.u_tone_bank1.select & dut.u_tone_bank1.write, dut.u_tone_bank1.address, dut.u_tone_bank1.write_data};
  assign tone_new[2] = '{dut.u_tone_bank2.select & dut.u_tone_bank2.write, dut.u_tone_bank2.address, dut.u_tone_bank2.write_data};
  assign tone_old[0] = '{reference.u_tone_bank0.select & reference.u_tone_bank0.write, reference.u_tone_bank0.address, reference.u_tone_bank0.write_data};
  assign tone_old[1] = '{reference.u_tone_bank1.select & reference.u_tone_bank1.write, reference.u_tone_bank1.address, reference.u_tone_bank1.write_data};
  assign tone_old[2] = '{reference.u_tone_bank2.select & reference.u_tone_bank2.write, reference.u_tone_bank2.address, reference.u_tone_bank2.write_data};
  assign acc_new[0] = '{dut.u_acc_bank0.select & dut.u_acc_bank0.write, dut.u_acc_bank0.address, dut.u_acc_bank0.write_data};
  assign acc_new[1] = '{dut.u_acc_bank1.select & dut.u_acc_bank1.write, dut.u_acc_bank1.address, dut.u_acc_bank1.write_data};
  assign acc_new[2] = '{dut.u_acc_bank2.select & dut.u_acc_bank2.write, dut.u_acc_bank2.address, dut.u_acc_bank2.write_data};
  assign acc_old[0] = '{reference.u_acc_bank0.select & reference.u_acc_bank0.write, reference.u_acc_bank0.address, reference.u_acc_bank0.write_data};
  assign acc_old[1] = '{reference.u_acc_bank1.select & reference.u_acc_bank1.write, reference.u_acc_bank1.address, reference.u_acc_bank1.write_data};
  assign acc_old[2] = '{reference.u_acc_bank2.select & reference.u_acc_bank2.write, reference.u_acc_bank2.address, reference.u_acc_bank2.write_data};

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

  function automatic bit chance(input int unsigned percent);
    return below(100) < percent;
  endfunction

  // comparison
  int cycle = 0;
  int errors = 0;
  int tone_writes = 0;
  int acc_writes = 0;
  int beats = 0;
  int jobs = 0;
  logic compare = 1'b0;

  task automatic mismatch(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (compare) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (tone_new[bank].write !== tone_old[bank].write
            || (tone_old[bank].write && {tone_new[bank].address, tone_new[bank].data} !== {tone_old[bank].address, tone_old[bank].data})) begin
          mismatch($sformatf("tone bank %0d write %0b %03x %08x, release 1.3 %0b %03x %08x", bank,
                             tone_new[bank].write, tone_new[bank].address, tone_new[bank].data,
                             tone_old[bank].write, tone_old[bank].address, tone_old[bank].data));
        end
        if (acc_new[bank].write !== acc_old[bank].write
            || (acc_old[bank].write && {acc_new[bank].address, acc_new[bank].data} !== {acc_old[bank].address, acc_old[bank].data})) begin
          mismatch($sformatf("accumulator bank %0d write %0b %03x %08x, release 1.3 %0b %03x %08x", bank,
                             acc_new[bank].write, acc_new[bank].address, acc_new[bank].data,
                             acc_old[bank].write, acc_old[bank].address, acc_old[bank].data));
        end
        tone_writes += int'(tone_old[bank].write);
        acc_writes += int'(acc_old[bank].write);
      end

      if (job_done !== old_job_done || (old_job_done && job_carrier !== old_job_carrier)) begin
        mismatch($sformatf("job_done %0b carrier %0d, release 1.3 %0b carrier %0d", job_done, job_carrier, old_job_done, old_job_carrier));
      end
      if (rd_valid !== old_rd_valid || (old_rd_valid && rd_data !== old_rd_data)) begin
        mismatch($sformatf("readout %0b %016x, release 1.3 %0b %016x", rd_valid, rd_data, old_rd_valid, old_rd_data));
      end
      jobs += int'(old_job_done);
      beats += int'(old_rd_valid);
    end
  end

  // slot state of each carrier
  localparam int ACTIVE_CARRIERS = 5;

  typedef struct {
    bit       enabled;
    bit       in_symbols;
    int       cp_left;
    int       k;
    int       group_bursts;
    int       group;
    bit       parity;
    int       offset;
    int       count;
    bit [3:0] hop;
    bit       first_rep;
    bit [3:0] shift;
  } slot_t;

  slot_t slots [ACTIVE_CARRIERS][SLOTS];
  int    carrier_id [ACTIVE_CARRIERS];

  // cases counted over the run
  int bursts = 0;
  int correlated_bursts = 0;
  int group_ends = 0;
  int enabled_mid_group = 0;
  int disabled_mid_group = 0;
  int restarted_mid_group = 0;
  int shared_blocks = 0;
  int ownership_changes = 0;
  int back_to_back = 0;
  int carrier_switches = 0;
  int readouts = 0;

  function automatic void pick_set(input int carrier, input int slot, input bit shared);
    bit [3:0] taken;
    int       first;
    int       last;

    taken = '0;
    for (int other = 0; other < SLOTS; other++) begin
      if (other != slot && slots[carrier][other].enabled) begin
        for (int block = slots[carrier][other].offset; block <= slots[carrier][other].offset + slots[carrier][other].count; block++) begin
          taken[block] = 1'b1;
        end
      end
    end

    first = below(4);
    last = first + below(4 - first);
    if (!shared) begin
      // a free run of blocks, or none
      while (first < 4 && taken[first]) first++;
      if (first == 4) begin
        slots[carrier][slot].enabled = 1'b0;
        return;
      end
      last = first;
      while (last < 3 && !taken[last + 1] && chance(50)) last++;
    end
    slots[carrier][slot].offset = first;
    slots[carrier][slot].count = last - first;
  endfunction

  function automatic void start_group(input int carrier, input int slot);
    slots[carrier][slot].in_symbols = 1'b0;
    slots[carrier][slot].cp_left = below(3);
    slots[carrier][slot].k = 0;
    slots[carrier][slot].group_bursts = chance(10) ? 70 + below(11) : 1 + below(10);
    slots[carrier][slot].parity = !slots[carrier][slot].parity;
    slots[carrier][slot].hop = 4'(next_random());
    slots[carrier][slot].shift = 4'(below(8));
  endfunction

  function automatic void enable_slot(input int carrier, input int slot);
    slots[carrier][slot].enabled = 1'b1;
    slots[carrier][slot].group = below(4);
    slots[carrier][slot].first_rep = 1'(next_random());
    pick_set(carrier, slot, chance(15));
    start_group(carrier, slot);
    if (chance(50)) begin
      slots[carrier][slot].in_symbols = 1'b1;
      slots[carrier][slot].k = below(slots[carrier][slot].group_bursts);
      if (slots[carrier][slot].k != 0) enabled_mid_group++;
    end
  endfunction

  // changes at a burst boundary: enable, disable or restart in the middle of a group
  function automatic void change_slots(input int carrier);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slots[carrier][slot].enabled) begin
        if (chance(20)) enable_slot(carrier, slot);
      end else if (chance(4)) begin
        if (slots[carrier][slot].in_symbols && slots[carrier][slot].k != 0) disabled_mid_group++;
        slots[carrier][slot].enabled = 1'b0;
      end else if (chance(4)) begin
        if (slots[carrier][slot].in_symbols && slots[carrier][slot].k != 0) restarted_mid_group++;
        slots[carrier][slot].group = 0;
        slots[carrier][slot].first_rep = 1'b1;
        pick_set(carrier, slot, chance(15));
        start_group(carrier, slot);
      end
    end
  endfunction

  // action of one burst, and the slot state moved on
  function automatic logic [ACT_W-1:0] burst_action(input int carrier, output bit take, output bit shared);
    logic [ACT_W-1:0] action;
    bit [3:0]         owned;

    action = '0;
    take = 1'b0;
    shared = 1'b0;
    owned = '0;
    action[ACT_CARRIER +: 4] = 4'(carrier_id[carrier]);
    for (int slot = 0; slot < SLOTS; slot++) begin
      int base;
      base = slot * SLOT_W;
      // fields that a disabled slot or a CP burst does not use are random
      action[base +: SLOT_W] = SLOT_W'(next_random()) & ~SLOT_W'(1 << SLOT_SYM);
      if (slots[carrier][slot].enabled) begin
        if (!slots[carrier][slot].in_symbols) begin
          if (slots[carrier][slot].cp_left == 0) slots[carrier][slot].in_symbols = 1'b1;
          else slots[carrier][slot].cp_left--;
        end else begin
          bit group_end;
          group_end = (slots[carrier][slot].k == slots[carrier][slot].group_bursts - 1);
          action[base + SLOT_SYM] = 1'b1;
          action[base + SLOT_K +: 7] = 7'(slots[carrier][slot].k);
          action[base + SLOT_PARITY] = slots[carrier][slot].parity;
          action[base + SLOT_GROUP_END] = group_end;
          action[base + SLOT_GROUP_MOD +: 2] = 2'(slots[carrier][slot].group);
          action[base + SLOT_HOP +: 4] = slots[carrier][slot].hop;
          action[base + SLOT_FIRST_REP] = slots[carrier][slot].first_rep;
          action[base + SLOT_SHIFT +: 4] = slots[carrier][slot].shift;
          action[base + SLOT_OCC_END] = group_end && slots[carrier][slot].group == 3 && chance(50);
          action[base + SLOT_SET_OFFSET +: 2] = 2'(slots[carrier][slot].offset);
          action[base + SLOT_SET_COUNT +: 2] = 2'(slots[carrier][slot].count);
          for (int block = slots[carrier][slot].offset; block <= slots[carrier][slot].offset + slots[carrier][slot].count; block++) begin
            if (owned[block]) shared = 1'b1;
            owned[block] = 1'b1;
          end
          if (group_end) begin
            take = take | (slots[carrier][slot].group != 0);
            group_ends++;
            if (slots[carrier][slot].group == 3) slots[carrier][slot].first_rep = 1'b0;
            slots[carrier][slot].group = (slots[carrier][slot].group + 1) % 4;
            start_group(carrier, slot);
          end else begin
            slots[carrier][slot].k++;
          end
        end
      end
    end
    return action;
  endfunction

  // one burst of eight samples, with random action values between bursts
  task automatic send_burst(input logic [ACT_W-1:0] action, input bit correlated);
    for (int sample = 0; sample < 8; sample++) begin
      in_valid <= 1'b1;
      in_first <= (sample == 0);
      in_last <= (sample == 7);
      in_action <= action;
      case (below(8))
        0: in_data <= {16'h7fff, 16'h8000};
        1: in_data <= {16'(below(64)) - 16'd32, 16'(below(64)) - 16'd32};
        default: in_data <= next_random();
      endcase
      @(negedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      if (sample < 7) begin
        int gap;
        gap = correlated ? CYCLES_PER_SAMPLE - 1 + (chance(20) ? below(4) : 0) : (chance(70) ? 0 : below(3));
        repeat (gap) begin
          in_action <= ACT_W'({next_random(), next_random(), next_random()});
          @(negedge clk);
        end
      end
    end
    if (correlated) begin
      repeat (CYCLES_PER_SAMPLE - 1) @(negedge clk);
    end
  endtask

  // readout requests, at least 80 cycles apart
  int readout_gap = 0;

  always @(posedge clk) begin
    rd_req <= 1'b0;
    if (compare) begin
      readout_gap <= readout_gap + 1;
      if (readout_gap >= 80 && chance(2)) begin
        rd_req <= 1'b1;
        rd_carrier <= 4'(carrier_id[below(ACTIVE_CARRIERS)]);
        readout_gap <= 0;
        readouts++;
      end
    end
  end

  int unsigned seed;
  int          burst_count;
  bit [3:0]    last_owned;
  int          last_carrier;
  bit          follows = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bursts=%d", burst_count)) burst_count = 4000;
    random_state = {32'h9e3779b9, seed} ^ 64'h5851_f42d_4c95_7f2d;
    void'(next_random());
    flush_shift = 3'(below(4));
    product_shift = 4'(8 + below(6));
    for (int carrier = 0; carrier < ACTIVE_CARRIERS; carrier++) begin
      carrier_id[carrier] = (carrier * 5 + 3) % CARRIERS;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slots[carrier][slot].enabled = 1'b0;
        slots[carrier][slot].parity = 1'b0;
      end
    end

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    compare <= 1'b1;

    last_owned = '0;
    last_carrier = -1;
    for (int burst = 0; burst < burst_count; burst++) begin
      int               carrier;
      logic [ACT_W-1:0] action;
      bit               take;
      bit               shared;
      bit               correlated;
      bit               back;
      bit [3:0]         owned;

      carrier = below(ACTIVE_CARRIERS);
      change_slots(carrier);
      action = burst_action(carrier, take, shared);
      correlated = 1'b0;
      owned = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (action[slot * SLOT_W + SLOT_SYM]) begin
          correlated = 1'b1;
          for (int block = 0; block < 4; block++) begin
            if (block >= action[slot * SLOT_W + SLOT_SET_OFFSET +: 2]
                && block <= action[slot * SLOT_W + SLOT_SET_OFFSET +: 2] + action[slot * SLOT_W + SLOT_SET_COUNT +: 2]) begin
              owned[block] = 1'b1;
            end
          end
        end
      end

      bursts++;
      if (correlated) begin
        correlated_bursts++;
        if (owned != last_owned) ownership_changes++;
        if (shared) shared_blocks++;
        if (carrier != last_carrier && last_carrier >= 0) carrier_switches++;
        last_owned = owned;
        last_carrier = carrier;
      end

      // next correlated burst straight after this one, unless a differencing job needs the hold
      if (correlated && follows) back_to_back++;
      back = correlated && !take && chance(50);
      follows = back;
      send_burst(action, correlated);
      if (take) repeat (HOLD_CYCLES) @(negedge clk);
      else if (!back) repeat (below(20)) @(negedge clk);
    end

    repeat (600) @(negedge clk);

    $display("seed %0d: %0d bursts, %0d correlated, %0d group ends, %0d ownership changes, %0d back to back, %0d carrier switches",
             seed, bursts, correlated_bursts, group_ends, ownership_changes, back_to_back, carrier_switches);
    $display("slots enabled %0d, disabled %0d and restarted %0d times in the middle of a group, %0d bursts with a block of two slots",
             enabled_mid_group, disabled_mid_group, restarted_mid_group, shared_blocks);
    $display("compared %0d tone bank writes, %0d accumulator writes, %0d jobs and %0d readout beats of %0d readouts in %0d cycles",
             tone_writes, acc_writes, jobs, beats, readouts, cycle);
    if (enabled_mid_group < 20 || disabled_mid_group < 20 || restarted_mid_group < 20 || shared_blocks < 20
        || ownership_changes < 100 || back_to_back < 100 || carrier_switches < 100 || jobs < 20 || beats < 1000) begin
      mismatch("a case was not covered often enough");
    end
    if (errors == 0) $display("PASS prd_ant against release 1.3, seed %0d", seed);
    else $display("FAIL prd_ant against release 1.3, seed %0d: %0d mismatches", seed, errors);
    $finish;
  end

endmodule
