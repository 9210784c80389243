Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. A second set of cases came from a
later reading of the plan. Each row gives the failing case, its severity, the
fix now in the specification (or why there is none) and the test or run that
covers it. Rows marked open are listed in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sixteen carriers with one configuration complete 96 cycles apart, but
       a batch takes about 130 cycles to build, so a header either waits
       behind the previous batch (a spread of about 34 cycles) or cuts into
       it.
     - blocks the latency target
     - Every batch is released a fixed ``L`` cycles after its stamp and leaves
       back to back. Batches are at most 52 words and at least 80 cycles
       apart.
     - bench ``test=workload`` (sixteen completions in consecutive bursts,
       every word against the model, latency min and max)
   * - R2
     - The 0 to 3 cycles of wheel wait follow the acceptance phase, so two
       runs that differ by one cycle of input timing give different
       latencies. Input offered as fast as accepted keeps one phase and hides
       it.
     - blocks the latency target
     - The release counts from the time stamp of the acceptance.
     - the paced phase of ``test=workload`` (16- and 17-cycle spacing)
   * - R3
     - The first differencing of an occurrence is the inner hop, so the outer
       words add onto the previous occurrence or onto uninitialized memory.
     - wrong function
     - The first update of each hop class in an occurrence writes.
     - bench ``test=r3`` (a preamble in one occurrence, none in the next);
       the trace test from X-filled memories
   * - R4
     - One phase accumulator per tone cannot serve interleaved carriers or
       slots with different start times.
     - wrong function
     - Each tone's phase is formed from its slot's burst index at every
       burst.
     - bench ``test=workload`` (sixteen interleaved carriers) and ``test=r4``
       (two slots of one carrier, different starts)
   * - R5
     - A new group's first flush writes the older parity while the
       differencing of the ended group still reads it, when one carrier's CP
       bursts pass in a few cycles.
     - wrong function
     - The link holds the carrier's next correlated burst for ``HOLD_CYCLES``.
     - the cycle model of the bank wheel (``make model``), the partition's
       assertion, the trace test (one carrier alone)
   * - R6
     - After a core reset in mid-traffic the front end miscounts bursts and
       the frame number is arbitrary.
     - wrong function
     - Frame markers on every link, discard up to the first marker after the
       first strobe, frame number from ``FRAME_LOAD``.
     - bench ``test=reset_core`` (skewed links, access in the first cycle
       after reset)
   * - R7
     - APB writes act on a running slot, and two writes can make two slots
       own the same tones.
     - wrong function
     - An enabled slot's configuration is read-only. Enabling refuses
       overlapping sets and occurrences longer than the period.
     - bench ``test=apb``
   * - R8
     - A 16-bit accumulator cannot serve 1 to 128 repetitions with one product
       scale.
     - wrong function
     - Every product is shifted by ``log2(2R)`` before its read-modify-write,
       and thresholds use the same scale.
     - model tests at R = 1 and 128, bench ``test=r8``
   * - R9
     - Five lanes leave tones 45 to 47 uncorrelated, and six lanes give bursts
       shorter than a flush.
     - wrong function at an accepted size
     - ``ceil(48/LANES)`` tones a lane and at least 10 cycles a correlated
       sample.
     - RTL against the model at ``LANES`` = 1, 5 and 6 (build variant of the
       package constant)
   * - R10
     - The conjugated negative inner hop scales the inner sum by
       ``cos(2 pi f T)``, which vanishes at 179 Hz.
     - wrong function at large offsets
     - None in the datapath, because separate sums per hop sign need twice
       the accumulator words. The supported offset is 50 Hz (format 0).
     - bench ``test=r10`` (50 Hz detected, 179 Hz not)
   * - R11
     - A 170 um spine holds neither the top's logic nor the report FIFO.
     - blocks the top's utilization target
     - Spine about 235 um, die about 3.20 x 2.04 mm, derived again from the
       first synthesis.
     - the first placed top (utilization of the top's own area, congestion at
       the FIFO pins)
   * - R12
     - The strip at the partition's inner end cannot hold the lanes' 3,000
       partial-sum flip-flops.
     - costly rework
     - The lanes sit at the inner end of the band between the bank rows.
     - the first placed partition (utilization and congestion of the strip
       and the band)
   * - R13
     - The 512x32 read access was given as 5.3 to 6.4 ns; the Liberty says
       6.27 to 6.69 ns.
     - minor
     - The read-data register sits at the macro's pins.
     - placed and routed timing of every macro read path at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset near a frame boundary starts the links in different
       frames. A link that finds its marker after the reset discards a whole
       frame while the others run, and the block hangs at the skew limit.
     - wrong function
     - Fixed: every link discards up to its first marker after the first
       strobe since the reset.
     - bench ``test=reset_core`` (reset in mid-traffic with the links one
       burst apart, leftover samples discarded until the strobe and the
       next markers) and ``test=reset_frame`` (reset with link 0 three bursts
       past and link 1 three bursts short of one frame's marker: every link
       starts at the next frame with the loaded frame number, and the first
       batch matches the model word for word)
   * - S2
     - With one header for each completing resource, three levels ending
       together leave their headers at L, L + 1 and L + 2, so the latency of a
       resource depends on the others.
     - blocks the latency target
     - Fixed: one header per batch with a mask of the completing slots.
     - trace test (three slots ending together), latency figures
   * - S3
     - A residual frequency offset biases the outer phase, because the outer
       hop has no partner within a repetition (3.1 us at 50 Hz and R = 1).
     - wrong function (fine timing advance)
     - Fixed: a balance table built with the hop table gives each preamble
       the fine estimate only where its up and down outer hops balance within
       R/8, and the coarse estimate otherwise. The bias at the supported
       offset is at most 0.42 us. Reviewed again below (T1 to T6).
     - model tests of the direction rule, the flags and the bias at R = 1, 2,
       16 and 128; bench ``test=r10`` (bias at 50 Hz for R = 1 and R = 2
       against the stated bound)
   * - S4
     - A slot disabled and reconfigured after its last burst but before its
       report is built gives a report from the new settings.
     - wrong function
     - Fixed: an occurrence whose last action was issued always reports, and
       its slot stays locked until the batch is written.
     - bench ``test=r8`` and ``test=r10`` (the slot is disabled at the stamp
       and its threshold written until a write is taken, which must come
       after the batch is written)

Review of the timing advance change
-----------------------------------

The balance table and the coarse estimate (S3) change the architecture, so a
reviewer who had no part in them worked cases through the specification and
the proposed change alone, with its own implementation of the hopping rule,
the CORDIC and the timing advance. Its trials added white noise to each
group's tone sum on four antennas over a flat channel. They show trends and
are not conformance figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The coarse estimate is about 4.2 times noisier in time than the fine
       one (the inner word averages 2R products, the outer R, and the inner
       phase is scaled by 6). Preamble 0 of ``CELL_ID`` 0 at R = 8 (d = +4)
       with a group SNR of 6 dB had 25% of its estimates beyond 3.646 us
       instead of 0.3%.
     - wrong function (low SNR)
     - ``SLOT_SET.FINE_ALWAYS`` (bit 8, reset 0) gives every detection of
       the slot the fine estimate, for coverage levels that run at low SNR.
       The default is the balance rule.
     - model test of the bit, bench ``test=r10``
   * - T2
     - Floor rounding in ``E = sat16(D >>> (G + S))`` leaves -0.5 LSB per
       part per product, so the four-antenna inner sum is off by -4R(1 + j).
       At R = 128 and a word of about 8,200 the coarse estimate was 59 units
       (0.64 us) off.
     - minor
     - The combiner adds 4R to the inner sum and 2R to the outer sum on
       both parts before the CORDIC, saturating at 18 bits.
     - model test of the offset at R = 128, every generated case
   * - T3
     - ``CELL_ID`` written while ``HOP_BUSY`` is set had no stated outcome.
       Counts kept across the restart give wrong flags.
     - minor (specification)
     - Every accepted ``CELL_ID`` write restarts both tables at t = 0 with
       the counts cleared.
     - interface description, outcome table
   * - T4
     - ``d(q + 6, R) = -d(q, R)`` for every ``q``, ``R`` and ``CELL_ID``, and
       the R = 1 flags are always clear, so 54 of 96 flags are constants or
       copies.
     - none (cost)
     - Six counts of upward hops and 42 flags.
     - model test of the symmetry over every ``CELL_ID``
   * - T5
     - The addition of about 350 cells could take the top's own area above
       its 64% utilization.
     - risk
     - The outline stays. The utilization after the change is given in the
       README.
     - the top's placement after the change
   * - T6
     - Several passages of the specification would contradict the change.
     - minor
     - The hop table, residual offset and combining sections were rewritten
       together.
     - this document set
   * - passed
     - The direction rule for all 144 pairs of ``q`` and ``h``, R = 1 (always
       coarse, error -1.2 units without noise against -286 fine), R = 128
       (largest ``|d|`` 38 over all 512 cells), the bound at the limit (R =
       16, d = 2: 0.404 us against 0.416 us), the coarse formula for all 4,096
       inner phases, reconfiguration between occurrences, three levels
       completing together, and the build time (2,880 steps, unchanged).
     - none
     -
     -

Review of release 1.2
---------------------

The spare cells, spare pins and the ``REVISION`` register of release 1.2 change
the architecture, so one reviewer who had no part in them read the plan of the
change with the specification, interface, flow description, scripts and
testbench of release 1.1, and worked cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``REVISION`` at 0x028 collides with the tests. The testbench's APB run
       and the model's error case read 0x028 as an unmapped address and
       expect ``apb_pslverr``, so ``test=apb`` fails at both levels.
     - blocks sign-off
     - The unmapped probes move off 0x028 (0x02C and the others stay), and
       the testbench reads ``REVISION`` and expects 0x0102. The interface
       gives 0x02C to 0x0FC as unmapped.
     - ``test=apb`` at both levels, on the RTL and in sign-off's gate-level
       runs of the final netlists
   * - E2
     - The placement's dead-logic sweep removes every combinational cell
       whose output reaches no pin. The unused partner of each revision bit,
       and every spare gate, would be removed, so a metal-only release could
       not flip a bit.
     - makes the metal-only change impossible
     - Spare, tie and revision cells are dont_touch from the moment they are
       in the database. The floorplan check fails if any of the 32 revision
       cells or any island cell is missing.
     - ``make check-floorplan`` on the release layout (passes) and its planted
       faults with one revision cell and one spare cell removed (caught)
   * - E3
     - The Activ fill kept clear of every instance of the streamed top cell,
       and the DEF reader makes each routing via an instance, so the Activ
       fill followed the routing. A metal-only change would then change the
       Activ mask.
     - makes the metal-only change impossible
     - The Activ fill keeps clear of standard cells, macros and blocks only.
     - ``make activ-check`` at both levels (equal fill with the routing
       removed), and the same check on release 1.1's partition (1,356
       differing shapes, fails)
   * - E4
     - The partition had no spare pins. A metal-only fix that needs a new
       signal between the top and a partition cannot add a pin to a macro
       that is placed four times.
     - makes a class of metal-only changes impossible
     - Four spare inputs and four spare outputs in the partition's pin field,
       declared in its RTL. Inside, the inputs end on the island beside the
       pin field and its tie-low cell drives the outputs. The top ties the
       inputs beside each copy and ends the outputs on the nearest island.
     - sign-off's ``structure``, ``rtl`` and ``levels`` checks with the spare
       pins, and the pin table
   * - E5
     - The partition had 6 um2 of room under 62.0%, and the plan let it take
       fewer islands, down to none, if the area recovery fell short. The
       partition holds 78% of the block's cells.
     - leaves most of the block without spares
     - The partition's area is recovered first, at cause and largest share
       first, and it keeps its 12 islands.
     - the partition's area table before and after, and the floorplan check
       at most 62.0% with the islands counted

Review of release 1.3
---------------------

Release 1.3 adds ``ANTENNA_MASK`` at 0x02C to release 1.2's routed top in
metal alone and makes ``REVISION`` read 0x0103. Release 1.2 has neither (its
0x02C is refused and its ``REVISION`` reads 0x0102). The plan of the change
was reviewed by reading, by two reviewers working apart, who read the
requirements, the plan and the design of release 1.2 (the description of
metal-only changes, the interface, the register file, the sample link, the
combiner, the APB bridge, the testbench and the sign-off configuration). Each
finding was checked against those files. Each row names the bench run or the
check of the release 1.3 sign-off that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A masked antenna still enters the metric through the combiner's
       rounding offset. The offset (``4R`` on ``I``, ``2R`` on ``O``) puts
       back the floor's loss in four antennas' products, but a masked
       antenna's products are exactly zero. With all four masked at
       ``REPS`` code 7 (R = 128), ``I`` = 512 + 512j and the metric is 298,
       so every preamble of a slot whose threshold is 298 or less is
       reported. With one masked, a weak detection's coarse timing advance
       is pulled towards 45 degrees. The workload runs at ``REPS`` code 0,
       where the bias is too small to show.
     - wrong function
     - None in the datapath, because the offset is a constant shifted
       inside the adder and metal alone cannot make it follow the mask. The
       specification states the bias of ``m`` masked antennas (``mR(1 +
       j)`` on ``I``, ``mR/2 (1 + j)`` on ``O``), the metric of the bias
       alone for m = 1 to 4 at every ``REPS`` code, and the rule that a
       slot's threshold lies above it. It makes no promise of batches
       without detections under the mask.
     - bench ``test=errors``, the replay with all four antennas masked from
       the start at ``REPS`` code 1 and thresholds of 7 and 8, every word and
       its cycle against the model; the same replay at ``REPS`` code 7 with
       thresholds of 298 and 299 in ``make mask-r128`` (4,189,049 cycles,
       outside the bench's time budget, so not a sign-off run)
   * - F2
     - No net feeds only the 32 data gates of a link. ``tag_match`` drives
       both the zeroing and the tag-error flop, and repair buffered it
       without regard to which loads are which. A mask gate at the input of
       a shared buffer would set ``TAG_ERROR`` on every forwarded sample
       while the mask is set.
     - wrong function
     - The data gates' pins, or buffer branches that feed only data gates,
       move onto the new gate, and the tag-error logic stays on the old net.
       The spare flops have Q only, so the polarity costs an inverter or the
       island's mux2, about two cells a link.
     - sign-off's equivalence check of the 1.3 top against the
       resynthesized patched RTL, and bench ``test=errors``, the replay
       with one antenna masked and a wrong tag on it (``TAG_ERROR`` still
       set)
   * - F3
     - The first affected sample cannot be stated against the APB
       completion. The mask loads on the ``clk`` edge that ends the
       register file's perform, and the acknowledge then crosses into
       ``pclk``, so ``apb_pready`` rises a varying time later with the
       phase between the clocks. A bench at one fixed phase hides the
       sample that goes either way.
     - test passes only at one phase
     - The specification states the first affected sample against the
       perform cycle (the sample taken at the port in that cycle). The
       interface gives the window against ``apb_pready`` among the requests
       that meet. The bridge puts ``apb_pready`` 68 to 76 ns (8.5 to 9.5
       ``clk`` cycles) after the perform, narrower than the 6 to 10 cycles
       first estimated, so at most one sample is free. The bench judges
       each sample by that window from the ports and accepts either outcome
       of the free one, for which the model gives both reports.
     - bench ``test=errors``, the ``mask_one`` replay: three writes in
       traffic with a sample of the antenna placed 72 ns (the free edge),
       68 ns and 76 ns before ``apb_pready``, every word against the model;
       fails on RTL copies with the mask one cycle early or late (r39).
       Bench ``test=apb`` for the register itself
   * - F4
     - The change lands on the top's most critical paths, and metal cannot
       repair them. The read-back terms lengthen the register read
       multiplexer into ``access_read_data``, the top's worst path in
       release 1.1, and the refusal change lengthens a net that gates all
       32 read bits, the error flag and the write enable. Spare gates are
       single-drive cells up to about 400 um away, and no cell may be added
       or resized.
     - blocks sign-off
     - Release 1.2's slack is read at every pin the change breaks into,
       and the cells needed are counted against the islands within reach
       before the mapping is fixed. Insertion points and islands are chosen
       where the slack covers a spare gate and its wire, and loaded nets go
       through an island's buf_4. Every path the change creates or
       lengthens keeps positive slack, and each loss against release 1.2
       (+0.462 / +0.158 ns at the top, +0.503 / +0.117 ns flat) is stated
       with its path.
     - timing of the change at global route, before detailed routing, then
       the setup and hold checks of the 1.3 sign-off and flat timing with
       the four partitions
   * - F5
     - The new runs break the bench's limits. The top's bench has 11 of its
       12 runs and takes 31.3 s of its 40 s, the workload alone about
       12.6 s. Two more runs fail the design check, one more run of the
       workload's length exceeds the time, and a second workload run would
       compete for the power activity.
     - blocks sign-off
     - The mask is tested inside the existing runs, with register checks in
       the APB and reset runs and two short replays in the errors run. The
       1.3 configuration names the workload run for power.
     - sign-off's design and bench checks of the 1.3 configuration
       (``rtl_simulation_s`` under 40 s)

Lesser points were taken into the plan as well. The mask flops take their
reset from the nearest leaf of the core reset tree, and they drive long loads
through an island's buf_4. The patched bench drops 0x02C from its unmapped
probes, because its write of 0xFFFFFFFF there would mask every antenna, and
its runs read the patched cases, since release 1.2's ``apb_errors`` case
expects 0x02C to be refused. Writes to the mask are accepted whenever the
core is out of reset, and an APB reset alone keeps it. The write decode of
word 0x00B taps existing decode nets where it can. Mutants cannot be a pass
criterion for the new logic alone, so its line and branch coverage must be
complete and a drawn mutant that lands in it must be killed.

Review of release 1.4
---------------------

Release 1.4 recovers power by clock gates and held operands in both levels,
with a new synthesis and layout inside the same outlines. Its plan was
reviewed by reading, by one reviewer, against the requirements, the plan, the
power breakdown of release 1.3 (r40), the combiner, report and register RTL,
the top's clock tree record, the mutant records and the limits. Each finding
was checked against those files, and the plan carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A combiner gate that closes once a batch is written stops the next
       batch in flight. Readouts issue as close as 76 cycles apart, a batch's
       last word leaves the combiner 85 to 88 cycles after its readout
       request, and a batch dropped at FIFO full is never written, so such a
       gate would also never close.
     - wrong function, latency
     - The gate's enable ``pipe_open`` is a register that is high while any
       issued readout has not retired. A readout retires with its batch's
       last trailer, whether the FIFO keeps or drops it, and the enable
       comes from the issue and retire pointers, never from the beat path.
     - the combiner gate unit test at 76-cycle spacing with dropped batches
       and the planted early close (``make unit-power``, ``make
       unit-power-faults``), the only test that puts two batches into the
       combiner at once; the RTL assertion on every beat in every bench run
   * - G2
     - A gate near the root has an early clock, so an enable launched at a
       leaf loses the tree below the gate. The register file's write enable
       and the report loads on ``rpt_ready`` are among the top's longest
       paths.
     - blocks sign-off
     - Gates whose enables come from decode logic or ports sit beside their
       sinks or stay ungated. Every enable is timed against its gate's own
       clock edge with the 240 ps uncertainty.
     - gating paths of each layout stage in ``reports/*_gating.rpt`` and in
       the run record; sign-off's slack check at slow
   * - G3
     - The bench is locked, and new enables move the mutant draws onto new
       logic, where one more survivor at release fails the bar.
     - blocks sign-off
     - The four draws of each level were run on the 1.4 RTL before its
       layout. Checks of the new logic stand in ``tb/prd_tb_power.sv`` and
       the power unit tests, each seen to fail on a planted fault. Sign-off's
       design check refuses a bench that binds into the design, so the
       bound checks run outside its draws (``make unit-power-bench``).
     - mutant draws at sign-off's seed and seeds 1 to 3 before the layout,
       and sign-off's own draw at release
   * - G4
     - No area was set aside for the new gates and flags.
     - breaks the utilization target
     - Each level names its offset. The partition's differencing addresses
       load through gates in place of their hold multiplexers and the banks
       share one read flag a group. The top's gated registers lose their
       hold multiplexers where the gate is their only load condition.
     - area table at synthesis (doc/clock_gates_1_4.rst); floorplan check
       at 62.0% and 64.0% with the islands counted
   * - G5
     - The block's power goal passes on the top's own cells alone when no
       whole partition run precedes the top's.
     - goal can pass trivially
     - The top's goal is at least 50.0 mW, and ``make signoff`` runs the
       partition first.
     - the release sign-off in ``make signoff``; the record gives the top's
       figure as its own cells plus four partitions

Review of the 150 MHz grade plan
--------------------------------

Release 1.5 is a faster speed grade of the same block, with ``clk`` at
6.666 ns at the slow corner. Its plan was reviewed by reading, by one
reviewer, against the requirements, the plan, the release 1.4 RTL,
constraints, specification, interface description and run records, the
limits and the IHP SRAM Liberty and LEF files. The first step of the grade
makes the testbench run at any core period and lays out a trial of both
levels at 6.666 ns on the release 1.4 RTL, and the rows name its runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A clock lead of the banks sized from the fastest Liberty entry (about
       0.45 ns) leaves the accumulator read at about -0.32 ns. The slowest
       entry with OCV is 7.02 ns, and the read at 8.0 ns is 7.44 ns long.
       The write data is not registered: the read register drives the
       macro's data input through the saturating add and the fresh select,
       and the enables need up to 0.97 ns of setup.
     - blocks sign-off
     - The lead is sized from the measured paths, with the write data and
       the enables as its upper bound and hold at fast on both sides.
     - partition trial (r49): the banks' clock pins hang on an earlier tree
       net, 1.3 ns built, reads need 1.0 to 1.1 ns after the tree, write
       data allows 1.66 to 1.80 ns, hold +0.12 ns into the banks; top trial
       (r50): the report FIFO needs no lead
   * - H2
     - The ``ANTENNA_MASK`` window of the interface description holds at
       125 MHz only. The perform cycle ends 4P - 4T to 4P - 3T before
       ``apb_pready`` (68 to 76 ns at 8.0 ns, 73.3 to 80 ns at 6.666 ns), so
       fixed distances let correct RTL fail and a mask one cycle late pass
       at 6.666 ns.
     - blocks the bench and its lock
     - The interface description gives the window in both clocks' periods,
       and the bench places its samples against the window of the period it
       runs at.
     - ``make mask-faults``: the errors run passes on the release 1.4 RTL
       and fails on the copies with the mask one cycle early and late, at
       8.0 and 6.666 ns, in Verilator and the simulator (r48); every run
       at both periods in ``make test`` (r48, r51)
   * - H3
     - No area is set aside for the timing fixes. The partition has about
       260 um2 of room under 62.0% and the top about 7,000 um2 under 64.0%.
       Synthesis at 6.666 ns sizes gates up, and a retimed term in each
       lane alone would put the partition at 62.33%.
     - blocks CI and sign-off
     - Each fix's cells and the synthesis at 6.666 ns are counted against
       the room, and each level names its offset before the 1.5 RTL freeze.
       The outline comes back to the plan with the figures if the room can
       not be found at cause.
     - trial area tables (r49, r50): the partition is 4,600 to 5,300 um2
       over at the floorplan, no synthesis target or measure that was tried
       fits both at the floorplan and after the clock tree, and no offset at
       cause was found, so this row stays open; the top keeps about
       2,900 um2 of room
   * - H4
     - Power goals raised to release 1.3's figures would let a layout at
       21.9 mW a partition and 105 mW for the block pass. The workload is
       paced in real time, so mainly the clock network rises with the
       clock.
     - relaxes a target
     - The goals stay at most 20.5 mW a partition and 50 to 96 mW for the
       block. A miss is recovered at its cause or, after three attempts,
       listed with its figure.
     - power of the trial netlists after the clock tree on the workload at
       6.666 ns (r50): 20.66 mW a partition and 96.85 mW for the block,
       both over, since the workload takes most samples as fast as they
       come and data activity rises with the clock as well; sign-off's
       ``power_mw`` of release 1.5, not yet run

The bench's time at 6.666 ns is budgeted too, since APB accesses take 30
``clk`` cycles instead of 25. The runs take 0.7% more cycles there, all in
the ``apb`` run, and the same instructions per cycle (r48).

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Writing a differencing unit's products in tone order puts two of them
       into accumulator bank 0 in one window at ``g mod 4`` = 3.
     - wrong function
     - Products are written in preamble order, three a window.
     - model unit test over every hop offset, the cycle model of the wheel,
       bench ``test=r8`` (non-zero hop offsets)
   * - D2
     - A frame marker off a burst boundary cannot restart burst counting,
       because the marker sample may already be on its way into the lanes.
     - specification fault
     - The marker sets ``MARKER_ERROR`` and is otherwise ignored.
     - bench ``test=errors``
   * - D3
     - The hold of the bank wheel never binds at four lanes, since the next
       correlated burst's last sample comes about 140 cycles after a group
       end anyway. It binds at five and six lanes.
     - none (margin)
     - Kept for every ``LANES``, with its value checked by the cycle model.
     - ``make model`` at four, five and six lanes, the partition unit test
       at six lanes
   * - D4
     - From a random power-up state, registers without a reset (slot
       configuration, queue and link state) broke the reset values of the
       register map and the action queue.
     - wrong function
     - Every register whose value can matter after reset now has one.
     - sign-off's gate-level runs from random starts, the bench from random
       starts in Verilator, ``make reset-x``

Found by mutant testing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 28 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The combiner's batch sequence takes a batch's configuration through
       the carrier port only in a cycle without an issued readout's fetch.
       Without that condition (mutant 24 of the top's sign-off draw), a batch
       that waits in its fetch while the readout of a later record of
       another carrier is issued would take that carrier's thresholds,
       ``REPS`` codes and ``FINE_ALWAYS`` bits.
     - none found
     - None in the RTL. Readouts are issued at least 76 cycles apart, and a
       batch enters and leaves its fetch within about 15 cycles of its own
       readout's issue, so it can only meet the fetch of its own readout,
       which names the same carrier. The mutant survives every draw that
       holds it.
     - open: the proof environment in ``tests/formal`` (combiner, readout,
       wheel, scheduler, action queue and register file as RTL, every other
       input free) finds no counterexample in the first 301 cycles after
       reset (``make formal-fetch-bmc``, r37), and the unbounded proof
       (``make formal-fetch``) did not finish
