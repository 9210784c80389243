// APB bridge against a core reset that its pclk registers take on either side of one edge
`timescale 1ns / 1ps
module prd_apb_split_tb;

  localparam real PCLK_PERIOD_NS = 25.0;
  localparam real PCLK_OFFSET_NS = 3.3;
  localparam real SPLIT_NS = 0.02;
  localparam int EDGES = 8;
  localparam int MAX_SPLIT_BITS = 10;
  localparam int TIMEOUT_CYCLES = 100;

  // Side OLD has rst_n fall just after the split edge, so its registers take
  // the old level there, and side NEW just before it.
  localparam int OLD = 0;
  localparam int NEW = 1;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5052_4431;
  localparam logic [31:0] FIRST_VALUE = 32'h0000_1111;
  localparam logic [31:0] TRIAL_VALUE = 32'h0000_2222;
  localparam logic [31:0] LATER_VALUE = 32'h0000_3333;

  // pclk-side registers of the bridge, most significant first
  localparam int FIELDS = 18;
  localparam string FIELD_NAME [FIELDS] = '{
    "u_core_seen.released", "u_core_seen.running", "u_acknowledge_sync.stage1", "u_acknowledge_sync.data_out",
    "psel_q", "penable_q", "pwrite_q", "paddr_q", "pwdata_q", "fresh", "request", "apb_state",
    "apb_pready", "apb_pslverr", "apb_prdata", "access_write", "access_address", "access_write_data"};
  localparam int FIELD_WIDTH [FIELDS] = '{1, 1, 1, 1, 1, 1, 1, 10, 26, 1, 1, 2, 1, 1, 32, 1, 10, 26};
  localparam int STATE_BITS = 118;

`define PCLK_STATE(S) { \
    g_side[S].u_apb.u_core_seen.released, g_side[S].u_apb.u_core_seen.running, \
    g_side[S].u_apb.u_acknowledge_sync.stage1, g_side[S].u_apb.u_acknowledge_sync.data_out, \
    g_side[S].u_apb.psel_q, g_side[S].u_apb.penable_q, g_side[S].u_apb.pwrite_q, g_side[S].u_apb.paddr_q, \
    g_side[S].u_apb.pwdata_q, g_side[S].u_apb.fresh, g_side[S].u_apb.request, g_side[S].u_apb.apb_state, \
    g_side[S].u_apb.apb_pready, g_side[S].u_apb.apb_pslverr, g_side[S].u_apb.apb_prdata, \
    g_side[S].u_apb.access_write, g_side[S].u_apb.access_address, g_side[S].u_apb.access_write_data}

`define CLK_STATE(S) { \
    g_side[S].u_core_reset.u_sync.stage1, g_side[S].u_core_reset.u_sync.data_out, \
    g_side[S].u_apb.u_request_sync.stage1, g_side[S].u_apb.u_request_sync.data_out, \
    g_side[S].u_apb.core_state, g_side[S].u_apb.settled, g_side[S].u_apb.armed, g_side[S].u_apb.acknowledge, \
    g_side[S].u_apb.access, g_side[S].u_apb.clk_error, g_side[S].u_apb.clk_read_data, \
    g_side[S].access_done, g_side[S].access_read_data, g_side[S].access_error, g_side[S].scratch}

  // clocks
  // clk takes its period from +period_ns. pclk is stopped while both resets
  // are asserted and restarted at one phase to clk, so every trial sees the
  // same edges.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real period_ns = 8.0;
  longint clk_half_ps = 4000;
  bit pclk_on = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ps = longint'(period_ns * 500.0);
    forever #(clk_half_ps / 1000.0) clk = ~clk;
  end

  initial forever begin
    wait (pclk_on);
    #(PCLK_PERIOD_NS / 2.0);
    if (pclk_on)
      pclk = ~pclk;
  end

  // both sides, each with its reset synchronizers and a register file stand-in
  logic        presetn = 1'b0;
  logic        rst_n [2] = '{1'b0, 1'b0};
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        apb_rst_n;
    logic        core_rst_n;
    logic        access;
    logic        access_write;
    logic [9:0]  access_address;
    logic [25:0] access_write_data;
    logic        access_done;
    logic [31:0] access_read_data;
    logic        access_error;
    logic [31:0] scratch;
    int          trial_writes = 0;
    real         trial_write_ns = -1.0;

    prd_reset_sync u_apb_reset (
      .clk        (pclk),
      .rst_n      (presetn),
      .test_mode  (1'b0),
      .rst_sync_n (apb_rst_n)
    );

    prd_reset_sync u_core_reset (
      .clk        (clk),
      .rst_n      (rst_n[side]),
      .test_mode  (1'b0),
      .rst_sync_n (core_rst_n)
    );

    prd_apb u_apb (
      .pclk              (pclk),
      .apb_rst_n         (apb_rst_n),
      .clk               (clk),
      .core_rst_n        (core_rst_n),
      .rst_n             (rst_n[side]),
      .apb_paddr         (paddr),
      .apb_psel          (psel),
      .apb_penable       (penable),
      .apb_pwrite        (pwrite),
      .apb_pwdata        (pwdata),
      .apb_prdata        (prdata[side]),
      .apb_pready        (pready[side]),
      .apb_pslverr       (pslverr[side]),
      .access            (access),
      .access_write      (access_write),
      .access_address    (access_address),
      .access_write_data (access_write_data),
      .access_done       (access_done),
      .access_read_data  (access_read_data),
      .access_error      (access_error)
    );

    // ID and one read-write register, answered in the cycle after the access
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        access_done <= 1'b0;
        access_read_data <= '0;
        access_error <= 1'b0;
        scratch <= '0;
      end else begin
        access_done <= access;
        if (access) begin
          access_read_data <= '0;
          access_error <= 1'b0;
          if (access_address == REG_ID[11:2] && !access_write) begin
            access_read_data <= ID_VALUE;
          end else if (access_address == REG_SCRATCH[11:2]) begin
            access_read_data <= scratch;
            if (access_write) begin
              scratch <= {6'h0, access_write_data};
            end
          end else begin
            access_error <= 1'b1;
          end
        end
      end
    end

    always @(posedge clk)
      if (core_rst_n && access && access_write && access_write_data == TRIAL_VALUE[25:0]) begin
        trial_writes++;
        trial_write_ns = $realtime;
      end
  end

  // Until the split both sides must answer alike.
  bit lockstep = 1'b0;
  int errors = 0;
  string trial_name = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s: %s", trial_name, message);
  endfunction

  always @(posedge pclk)
    if (lockstep && (pready[OLD] !== pready[NEW] || pslverr[OLD] !== pslverr[NEW] || prdata[OLD] !== prdata[NEW]))
      fail("the two sides answer differently before the split");

  //--------------------------------------------------------------------------
  // APB master, driving on the falling edge of pclk

  task automatic setup(bit write, logic [11:0] address, logic [31:0] data);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
  endtask

  // access phase until side NEW raises pready, rises counted from the setup edge
  task automatic complete(output logic [31:0] data, output logic error, output bit timed_out, output int rises);
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    rises = 0;
    timed_out = 1'b0;
    forever begin
      @(posedge pclk);
      rises++;
      if (pready[NEW] === 1'b1)
        break;
      if (rises > TIMEOUT_CYCLES) begin
        timed_out = 1'b1;
        break;
      end
    end
    data = prdata[NEW];
    error = pslverr[NEW];
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // one access from the next falling edge, which must end as expected
  task automatic expect_access(bit write, logic [11:0] address, logic [31:0] data, bit error_expected,
                               logic [31:0] read_expected, string what);
    logic [31:0] read_data;
    logic error;
    bit timed_out;
    int rises;
    @(negedge pclk);
    setup(write, address, data);
    complete(read_data, error, timed_out, rises);
    if (timed_out)
      fail($sformatf("%s: no apb_pready within %0d pclk cycles", what, TIMEOUT_CYCLES));
    else if (error !== error_expected || (!write && read_data !== read_expected))
      fail($sformatf("%s: %08h with apb_pslverr %0b, expected %08h with %0b", what, read_data, error,
                     read_expected, error_expected));
  endtask

  //--------------------------------------------------------------------------
  // trials

  // distance of a time from the nearest rising edge of clk, in ps
  function automatic longint clk_distance_ps(real time_ns);
    longint time_ps;
    longint phase;
    time_ps = longint'(time_ns * 1000.0);
    phase = (time_ps - clk_half_ps) % (2 * clk_half_ps);
    if (phase < 0)
      phase += 2 * clk_half_ps;
    return phase < clk_half_ps ? phase : 2 * clk_half_ps - phase;
  endfunction

  function automatic string field_names(logic [STATE_BITS-1:0] bits);
    string names;
    string name;
    int low;
    names = "";
    low = STATE_BITS;
    for (int field = 0; field < FIELDS; field++) begin
      low -= FIELD_WIDTH[field];
      for (int bit_index = FIELD_WIDTH[field] - 1; bit_index >= 0; bit_index--)
        if (bits[low + bit_index]) begin
          name = FIELD_NAME[field];
          if (FIELD_WIDTH[field] > 1)
            name = $sformatf("%s[%0d]", name, bit_index);
          if (names != "")
            names = {names, " "};
          names = {names, name};
        end
    end
    if (names == "")
      names = "none";
    return names;
  endfunction

  // The split is tried bit by bit, or register by register where it has more
  // than MAX_SPLIT_BITS bits.
  function automatic void split_units(logic [STATE_BITS-1:0] split, ref logic [STATE_BITS-1:0] units [$]);
    logic [STATE_BITS-1:0] field_mask;
    int low;
    units.delete();
    if ($countones(split) <= MAX_SPLIT_BITS) begin
      for (int position = 0; position < STATE_BITS; position++)
        if (split[position]) begin
          field_mask = '0;
          field_mask[position] = 1'b1;
          units.push_back(field_mask);
        end
      return;
    end
    low = STATE_BITS;
    for (int field = 0; field < FIELDS; field++) begin
      low -= FIELD_WIDTH[field];
      field_mask = '0;
      for (int bit_index = 0; bit_index < FIELD_WIDTH[field]; bit_index++)
        field_mask[low + bit_index] = 1'b1;
      if ((split & field_mask) != '0)
        units.push_back(split & field_mask);
    end
  endfunction

  // both resets, pclk restarted at its phase, and a write so that the held
  // access and the answer registers are known
  task automatic begin_trial();
    lockstep = 1'b0;
    presetn = 1'b0;
    rst_n[OLD] = 1'b0;
    rst_n[NEW] = 1'b0;
    if (pclk_on) begin
      @(negedge pclk);
      pclk_on = 1'b0;
    end
    #(2.0 * PCLK_PERIOD_NS);
    @(posedge clk);
    #(PCLK_OFFSET_NS);
    pclk_on = 1'b1;
    repeat (2) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n[OLD] = 1'b1;
    rst_n[NEW] = 1'b1;
    repeat (2) @(posedge pclk);
    g_side[OLD].trial_writes = 0;
    g_side[NEW].trial_writes = 0;
    lockstep = 1'b1;
    expect_access(1'b1, REG_SCRATCH, FIRST_VALUE, 1'b0, 32'h0, "write before the trial");
  endtask

  // One trial: an access with rst_n falling on either side of pclk edge
  // split_edge after its setup edge. On side NEW the units of the split that
  // subset picks take side OLD's values. rises is the pclk edge of apb_pready
  // after the setup edge in an access without reset, or -1 to measure it.
  // With short_reset, rst_n rises again before the next pclk edge.
  task automatic run_trial(int split_edge, bit write, bit short_reset, int subset, int rises,
                           inout logic [STATE_BITS-1:0] split, input logic [STATE_BITS-1:0] units [$],
                           output int measured);
    logic [STATE_BITS-1:0] old_state;
    logic [STATE_BITS-1:0] new_state;
    logic [STATE_BITS-1:0] seen;
    logic [STATE_BITS-1:0] mask;
    logic [STATE_BITS-1:0] mixed;
    logic [31:0] read_data;
    logic error;
    bit timed_out;
    bit refused;
    bit after_edge;
    int completed;
    string operation;
    real setup_ns;
    real split_ns;

    operation = "read";
    if (write)
      operation = "write";
    if (short_reset)
      operation = {operation, " with a short reset"};
    if (rises < 0)
      trial_name = "access without reset";
    else
      trial_name = $sformatf("%s, split at edge %0d, subset %0d", operation, split_edge, subset);
    begin_trial();

    @(negedge pclk);
    setup_ns = $realtime + PCLK_PERIOD_NS / 2.0;
    split_ns = setup_ns + split_edge * PCLK_PERIOD_NS;
    if (rises >= 0 && clk_distance_ps(split_ns) <= longint'(3000.0 * SPLIT_NS))
      fail($sformatf("a clk edge lies %0d ps from the split edge", clk_distance_ps(split_ns)));

    fork
      if (rises >= 0) begin
        #(split_ns - SPLIT_NS - $realtime);
        rst_n[NEW] = 1'b0;
        #(2.0 * SPLIT_NS);
        rst_n[OLD] = 1'b0;
        #(SPLIT_NS);
        lockstep = 1'b0;
        if (`CLK_STATE(OLD) !== `CLK_STATE(NEW))
          fail("the clk sides differ at the split");

        // the split bits, which every subset of one edge must share
        old_state = `PCLK_STATE(OLD);
        new_state = `PCLK_STATE(NEW);
        for (int position = 0; position < STATE_BITS; position++)
          seen[position] = old_state[position] !== new_state[position];
        if (subset == 0)
          split = seen;
        else if (seen !== split)
          fail($sformatf("split bits %s, not %s as in subset 0", field_names(seen), field_names(split)));

        mask = '0;
        foreach (units[unit])
          if (subset[unit])
            mask |= units[unit];
        mixed = (old_state & mask) | (new_state & ~mask);
        `PCLK_STATE(NEW) = mixed;
        #0;
        if (`PCLK_STATE(NEW) !== mixed)
          fail("the deposit on side NEW did not take");

        if (short_reset) begin
          @(negedge clk);
          @(posedge clk);
          #1;
          rst_n[OLD] = 1'b1;
          rst_n[NEW] = 1'b1;
        end
      end
      begin
        setup(write, write ? REG_SCRATCH : REG_ID, TRIAL_VALUE);
        complete(read_data, error, timed_out, completed);
      end
    join
    measured = completed - 1;

    if (rises < 0) begin
      if (timed_out || error !== 1'b0 || (!write && read_data !== ID_VALUE))
        fail("access without reset failed");
      return;
    end

    // the access that the reset met
    // The bridge takes the fall on the first pclk edge after it, or on the
    // second when rst_n falls just before an edge, and acts on it from the
    // next edge. The trial whose split bits all come from side OLD is a fall
    // just after the split edge.
    refused = error === 1'b1 && (write || read_data === 32'h0);
    if (subset == 0)
      after_edge = split == '0;
    else
      after_edge = subset == (1 << units.size()) - 1;
    if (timed_out) begin
      fail("the access met by the reset ends without apb_pready");
      return;
    end
    if (!refused && (error !== 1'b0 || (!write && read_data !== ID_VALUE)))
      fail($sformatf("the access met by the reset ends with %08h and apb_pslverr %0b", read_data, error));
    else if (refused && (split_edge >= rises || (split_edge == rises - 1 && after_edge)))
      fail("refused, although apb_pready rose on the first pclk edge after the fall");
    else if (!refused && split_edge < rises - 1)
      fail($sformatf("completed without apb_pslverr, allowed only from edge %0d", rises - 1));
    if (write && !refused && g_side[NEW].trial_writes == 0)
      fail("write completed without apb_pslverr but was not performed");
    if (write && g_side[NEW].trial_writes > 0 && g_side[NEW].trial_write_ns > split_ns - SPLIT_NS)
      fail($sformatf("write performed %.3f ns after rst_n fell", g_side[NEW].trial_write_ns - split_ns + SPLIT_NS));
    if (g_side[NEW].trial_writes > 1)
      fail($sformatf("write performed %0d times", g_side[NEW].trial_writes));

    // later accesses, without presetn
    if (short_reset) begin
      expect_access(1'b0, REG_SCRATCH, 32'h0, 1'b0, 32'h0, "read of the scratch register after the reset");
    end else begin
      expect_access(1'b0, REG_ID, 32'h0, 1'b1, 32'h0, "read of ID while the core is in reset");
      @(posedge clk);
      #1;
      rst_n[OLD] = 1'b1;
      rst_n[NEW] = 1'b1;
      setup(1'b0, REG_SCRATCH, 32'h0);
      complete(read_data, error, timed_out, completed);
      if (timed_out)
        fail("read of the scratch register in the first cycle after the reset: no apb_pready");
      else if (error !== 1'b0 || read_data !== 32'h0)
        fail($sformatf("read of the scratch register in the first cycle after the reset: %08h, apb_pslverr %0b",
                       read_data, error));
    end
    expect_access(1'b1, REG_SCRATCH, LATER_VALUE, 1'b0, 32'h0, "write after the reset");
    expect_access(1'b0, REG_SCRATCH, 32'h0, 1'b0, LATER_VALUE, "read back after the reset");
    expect_access(1'b0, REG_ID, 32'h0, 1'b0, ID_VALUE, "read of ID after the reset");
    if (g_side[NEW].trial_writes > 1)
      fail($sformatf("write performed %0d times", g_side[NEW].trial_writes));
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin
    logic [STATE_BITS-1:0] split;
    logic [STATE_BITS-1:0] units [$];
    int rises;
    int measured;
    int trials;
    int widest;
    bit write;
    bit short_reset;
    string operation;

    if ($bits(`PCLK_STATE(NEW)) != STATE_BITS || FIELD_WIDTH.sum() != STATE_BITS)
      fail("the register list does not add up to STATE_BITS");

    rises = -1;
    split = '0;
    run_trial(0, 1'b0, 1'b0, 0, -1, split, units, rises);
    if (rises < 2 || rises >= EDGES)
      fail($sformatf("apb_pready on edge %0d after the setup edge", rises));
    $display("apb_pready rises on pclk edge %0d after the setup edge", rises);

    trials = 0;
    widest = 0;
    for (int split_edge = 0; split_edge < EDGES; split_edge++)
      for (int kind = 0; kind < 4; kind++) begin
        write = kind[0];
        short_reset = kind[1];
        operation = "read";
        if (write)
          operation = "write";
        if (short_reset)
          operation = {operation, " with a short reset"};
        units.delete();
        run_trial(split_edge, write, short_reset, 0, rises, split, units, measured);
        split_units(split, units);
        $display("edge %0d %s: %0d split bits (%s) in %0d units", split_edge, operation, $countones(split),
                 field_names(split), units.size());
        if (units.size() > MAX_SPLIT_BITS) begin
          fail($sformatf("%0d units, more than the %0d that are tried", units.size(), MAX_SPLIT_BITS));
          units.delete();
        end
        for (int subset = 1; subset < (1 << units.size()); subset++)
          run_trial(split_edge, write, short_reset, subset, rises, split, units, measured);
        trials += 1 << units.size();
        if (units.size() > widest)
          widest = units.size();
      end

    if (errors == 0)
      $display("PASS prd_apb split at %.3f ns: %0d edges, reads and writes, long and short resets, %0d trials, at most %0d units",
               period_ns, EDGES, trials, widest);
    else
      $display("FAIL prd_apb split at %.3f ns: %0d errors", period_ns, errors);
    $finish;
  end

endmodule
