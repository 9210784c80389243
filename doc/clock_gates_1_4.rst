Clock gates of release 1.4
==========================

Release 1.4 adds 27 clock gates to the partition and 44 to the top's own
units, so that registers which load rarely stop clocking between loads, and
the lanes skip the tones that no flush will write. Every gate is an instance of
``prd_clkgate`` with ``scan_en`` on its test enable, so a scan shift clocks
every flop as before, and synthesis infers no gates of its own. Function,
report words and their cycles, the report latency of 384 cycles and the
register map are those of release 1.3.

A gated register takes one of two forms. Where the gate is the register's
enable, the hold multiplexer in front of its D pin is removed, and a fault in
the gate's enable shows up as wrong data that the testbench sees. Where the
register has several selects (an array written one element at a time, or a
counter with set and clear), the selects stay in the RTL and the gate opens
whenever any of them may load. Such a gate is a pure power measure, and a
fault that keeps it open changes no output.

Partition
---------

Every lane steps through its twelve tones for each correlated sample, but a
tone's sum is written only if its block is in the burst's flush set. The
input hands the lanes that set (``block_owned``, the burst's
``current_flush``) with the burst's first sample, and each lane carries one
ownership bit beside the tone through its stages (``mac_owned``,
``twiddle_owned``, ``product_owned``, ``accumulate_owned``). The phase,
twiddle and term registers load through gates opened by the bit of their
stage, so the multipliers see held operands, and a sum word's gate also
needs the bit. The rule and why it keeps the flushed sums exact are in the
specification (Tone correlation).

.. list-table:: Partition gates
   :header-rows: 1

   * - unit
     - gates
     - flops behind them
     - enable
     - hold multiplexer
   * - lanes, each of four
     - 3 (``u_phase_gate``, ``u_twiddle_gate``, ``u_term_gate``)
     - 50 (phase 8, sine and cosine 16, terms 26)
     - the tone's ownership bit of that stage, a flop from the second stage
       on
     - none before (the registers loaded every cycle); 3 flag flops added
   * - lane sum words
     - the existing 12 a lane
     - 384 a lane
     - ``accumulate_owned`` added to the word's enable
     - none
   * - input
     - 2 (``u_data_gate``, ``u_action_gate``)
     - 32 sample and 82 action bits
     - ``in_valid`` and ``in_valid & in_first``, ports from the top's link
       registers, so the gates sit beside their sinks
     - none before
   * - bank read data
     - 6 (``u_read_gate`` in each wrapper)
     - 192
     - one read flag a bank group, the banks' select without write a cycle
       before
     - none before; 2 flag flops added
   * - flush
     - 1 (``u_increment_gate``)
     - 96
     - ``increment_load``, step 1 of a window whose block the burst writes
     - none before
   * - differencing pipeline
     - 1 (``u_pipe_gate``)
     - 242 (operands, partial products, products, block shift)
     - the job's ``active`` flop
     - none before
   * - differencing addresses
     - 4 (``g_pending[*].u_gate``, ``u_rmw_gate``)
     - 54
     - the issue and read-modify-write phases
     - removed, which is the partition's area offset
   * - readout
     - 1 (``u_beat_gate``)
     - 64 (``rd_data``)
     - ``beat``; ``rd_data`` now holds between beats, and the top reads it
       only with ``rd_valid``
     - none before

The flush's increment once loaded in every cycle, and the lanes copy a
burst's sums into their held bank as step 0 of its flush ends. A first
version loaded the increment in step 0 and wrote window 0 with the previous
burst's sums, which three bench runs caught (``r4``, ``reset_apb``,
``errors``). The load now comes in step 1.

At synthesis the partition has 93 clock gates against 66 in release 1.3, 5,118
registers against 5,104, and 936,612 um2 against 935,305 um2 with the six
banks (+1,308 um2). Removing the hold multiplexers of the differencing
addresses and sharing the read flags took the floorplan from 62.04% to 61.97%
of the rows with the spare islands counted, inside the limit of 62.0%.

Top
---

Combiner pipeline
~~~~~~~~~~~~~~~~~

The combiner's pipeline (``beat_data``, the antenna sums, both CORDICs and the
turn and metric registers, 1,062 flops after synthesis) has no enables. It shifts on
every edge, and the beat valid chain says which stage holds a beat. It now
runs on ``pipe_clock`` from the gate ``u_pipe_gate``, whose enable is the
register ``pipe_open``. The valid chain, the batch sequence and all registers
with a reset stay on ``clk``.

``pipe_open`` is set while an issued readout has not retired, that is while
``record_issue`` differs from ``record_back``. A readout retires with its
batch's last trailer, whether the report FIFO keeps the batch or drops it,
and the trailers come after the last metric has been used. Because the open
condition follows the readout issue and not the beats, the gate's enable comes
straight from a flop and no beat moves by a cycle.

The gate must be open before the first beat reaches ``beat_data``. Counting
from the cycle in which ``issue`` is high:

.. list-table::
   :header-rows: 1

   * - edge after issue
     - event
   * - 1
     - ``record_issue`` counts the readout, ``rd_req`` rises
   * - 2
     - ``pipe_open`` rises, the partition's readout registers the request
   * - 3
     - first gated edge, the readout launches at the earliest
   * - 9
     - ``rd_valid`` rises at the earliest (readout steps 0 to 5)
   * - 10
     - ``beat_data`` takes the first beat

This leaves seven edges of margin. Readouts issue at least 76 cycles apart
(``READOUT_SPACING``), and a batch's last word leaves the combiner 85 to 88
cycles after its readout request (the combiner unit test), so a second readout
can issue while the first batch is still in the CORDIC. Its
issue keeps ``record_issue`` ahead of ``record_back``, and the gate stays open
through both batches.

An assertion in ``prd_combine`` fails when a valid beat is anywhere in the
pipeline, or arrives on ``rd_valid``, while ``pipe_open`` is low. It was seen
to fail on a planted fault in which ``pipe_open`` also required
``beat_valid[1]``: nine of the eleven testbench runs stopped on it, the first
in ``+test=r3`` at 275,052 ns.

Control registers
~~~~~~~~~~~~~~~~~

Registers with a rarely active enable were grouped by unit. Flop counts are
those of the synthesized netlist. The gate's place
follows the timing of its enable. A gate whose enable comes straight from a
flop may sit near the root of its sinks. A gate whose enable comes from decode
logic or from a port must sit beside its sinks, because a gate near the root
sees an early clock edge and its enable loses the clock tree below it. The
register file's write enable passes through the refusal net, one of the top's
longest paths, and the skid buffer follows ``rpt_ready``, which has 4.0 ns of
input delay. Gates that are open in reset (``!rst_n`` in the enable) let the
asynchronous reset act from a random start state, as the slot configuration
gates of the register file already did.

.. list-table::
   :header-rows: 1

   * - unit and group
     - gates
     - flops
     - hold multiplexer
     - enable source
     - gate placement
   * - combiner pipeline (``u_pipe_gate``)
     - 1
     - 1,062
     - none before
     - flop (``pipe_open``)
     - near the root
   * - scheduler frame number (``u_frame_gate``)
     - 1
     - 10
     - removed
     - flop (``strobe_q``)
     - near the root
   * - scheduler burst index, one per carrier
     - 16
     - 160
     - removed
     - decode of flops (request, carrier, frame start)
     - beside sinks
   * - scheduler stage 1 fields (``u_stage_gate``)
     - 1
     - 111
     - removed
     - flop (``request_q``)
     - near the root
   * - report queue release cycle, one per entry
     - 8
     - 80
     - removed
     - decode of the stamp counters
     - beside sinks
   * - report queue end pointer and drop flag, one per entry
     - 8
     - 80
     - removed
     - decode of the combiner's word flags
     - beside sinks
   * - report queue skid buffer (``u_skid_gate``)
     - 1
     - 96
     - kept, three selects per word
     - port (``rpt_ready``)
     - beside sinks
   * - register file access answer (``u_answer_gate``)
     - 1
     - 33
     - removed
     - decode (access and shared port owner)
     - beside sinks
   * - register file cell identity, frame load, carrier format
     - 3
     - 35
     - removed
     - decode through the refusal net
     - beside sinks
   * - register file slot enables (``u_enable_gate``)
     - 1
     - 48
     - kept, one select per slot
     - decode through the refusal net
     - beside sinks
   * - register file pending flags (``u_pending_gate``)
     - 1
     - 48
     - kept, set and clear per slot
     - decode of flops
     - beside sinks
   * - register file drop counter (``u_count_gate``)
     - 1
     - 16
     - kept, clear and count
     - decode through the refusal net, or a flop
     - beside sinks
   * - hop table sequence (``u_run_gate``)
     - 1
     - 99
     - removed for the run condition
     - flops (``start``, ``busy``)
     - near the root

These registers stay on ``clk``:

* the scheduler's slot modes (96 flops), whose slot-enable clear path loads
  them in almost every cycle;
* the report port register and ``rpt_valid``, which load whenever the port
  takes a word, the FIFO pointers and the batch counters, which load from FIFO
  arithmetic in groups of nine flops or fewer, and the link stamp counters (four
  bits each);
* the gain and antenna mask registers (seven and four flops), and the sticky
  status bits, which load in every cycle;
* the combiner's registers with a reset (thresholds, repetition codes, job and
  detection counters), which are outside both measures;
* the APB bridge's held access and read data and the link front ends' burst
  state, whose groups are small or which were not part of the two measures;
* the spare flops.

Synthesis
~~~~~~~~~

The top was synthesized with ``make synth-prd_top FLOW_THREADS=4``, with the
partitions as black boxes, after each step. Areas include the report FIFO
macro. The unit rows apply that unit's change alone on top of the combiner
step.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - clock gates
     - area (um2)
     - cells against 1.3
     - area against 1.3 (um2)
   * - release 1.3
     - 30,416
     - 197
     - 713,674.1
     -
     -
   * - combiner pipeline gate
     - 30,557
     - 198
     - 715,087.0
     - +141
     - +1,412.9
   * - with the scheduler gates
     - 30,146
     - 216
     - 713,038.0
     - -270
     - -636.1
   * - with the report queue gates
     - 30,126
     - 215
     - 712,326.9
     - -290
     - -1,347.2
   * - with the register file gates
     - 30,417
     - 205
     - 714,522.4
     - +1
     - +848.3
   * - with the hop table gate
     - 30,357
     - 199
     - 713,586.4
     - -59
     - -87.7
   * - both measures
     - 29,721
     - 241
     - 709,288.4
     - -695
     - -4,385.7

The register count is 8,129 in every 1.4 netlist against 8,128, the one new
flop being ``pipe_open``. A gate takes 30.8 um2 at synthesis, so the gate and
its enable flop add about 80 um2 in the combiner step. The other 1,330 um2 of
that step, and the scatter of about 1,000 um2 between the unit rows and the
last row, come from synthesis restructuring logic across the top (buffers and
XOR cells move by tens), not from the new cells. The removed hold
multiplexers more than pay for the 44 gates, and the top ends 4,386 um2 below
release 1.3 at synthesis. Scan flops and the layout's buffering are not in
these figures.

Testbench
~~~~~~~~~

The locked testbench passes unchanged after every step, with the report
latency at 384 cycles in every run. Its eleven runs took 44.8 s one after
another, against 51.9 s for release 1.3 on the same machine in the same
minute. The machine was shared with other jobs (load about 9 on 15 cores), so
neither figure shows whether the 40 s limit holds, and sign-off noted 41 to
51 s for the runs during the draws. The relative figure shows that the new
gates do not slow the simulation.

Mutant draws
~~~~~~~~~~~~

The mutant draws ran on this RTL before any layout, with
``--only lock,design,bench,coverage,mutants -j 4`` at sign-off's draw and at
seeds 1 to 3. Proved means replaced by sign-off's own proof.

.. list-table::
   :header-rows: 1

   * - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - proved
   * - sign-off's
     - 27 of 30
     - 18 of 20
     - 2
   * - seed 1
     - 29 of 30
     - 18 of 20
     - 1
   * - seed 2
     - 27 of 30
     - 19 of 20
     - 2
   * - seed 3
     - 26 of 30
     - 17 of 20
     - 1

Every survivor but one is a survivor of release 1.3 that the testbench notes
already list, and the seed 3 draw sits on the bar as it did in release 1.3.
The new one is control mutant 91 of seed 1, ``record_issue != record_back``
stuck at 1 in front of ``pipe_open``, which leaves the combiner's gate open in
every cycle. The pipeline then clocks as in release 1.3, so the reports do
not change and only power does. We did not run the mutant equivalence on
it. At the combiner's ports it would fail, because ``word_data`` follows the pipeline in cycles
without ``word_valid`` (from a start of zeros the ungated pipeline sums the
rounding offset of a zero beat before the first readout), and only the
report FIFO's write enable keeps those words out. It stays a survivor until a
bench check holds ``pipe_open`` low while no readout is outstanding.

Two of the proved mutants sit in the changed code, a skip counter bit of the
hop table inverted while the counter is unused and the redundant
``!slot_access`` term of the cell identity write. The others are a trailer
slot bit of the combiner, a lane's block decode, the reset term of a slot
configuration gate and the ``word_valid`` term of the pending clear. At seed
3 sign-off set aside the reset term of the scheduler's stage gate stuck at 1
by its own rule and drew another mutant.

A first draw at sign-off's seed gave 25 of 30. The report queue's batch
table, written element by element from eight gated generate blocks, had
become a memory with eight write clocks, which the proof can not model, so no
survivor was tried for equivalence. Each entry is now a register of its own
generate block, and the draw above was run on that RTL.

Layout and power
----------------

The gates' enables were timed at every layout stage against each gate's own
clock edge. After the clock tree the worst is +0.97 ns in the partition (the
new address gates of the differencing) and +1.16 ns at the top, where the ten
worst are all slot configuration gates of release 1.3 (r44). Measured on the
1.4 layouts, the combiner gate saves 7.32 mW, the top's control registers
5.05 mW, and each partition 1.54 mW in the lanes, 1.16 mW in the banks' read
data, 2.46 mW in flush and differencing and 1.14 mW in the input and readout
registers (r45). No gate stays closed or open through the whole workload.

The fetch proof of the combiner (``make formal``) was not run again on this
RTL. Mutant 91 of seed 1 is open, as described above.
