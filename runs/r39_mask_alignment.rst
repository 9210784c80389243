r39: alignment of ANTENNA_MASK writes in the release 1.3 bench
===============================================================

Cause
-----

Review finding F3 asks for the first sample that an ``ANTENNA_MASK`` write
affects to be tested against the perform cycle, as the interface description
states it against the rise of ``apb_pready``. A sample taken on a ``clk`` edge
76 ns or more before the rise keeps the old bit, one taken 68 ns or less
before it gets the new bit, and a sample on the one edge in between may get
either. Release 1.3's ``errors`` run (r35) wrote the mask while link 2 paused
for longer than that window. No sample was taken near the write, so neither
the window nor its free edge was tested, and an RTL that applied the mask one
cycle early or late could not fail the run.

Fix
---

The change to the release 1.3 patch touches only the testbench, the model
and the ``mask_one`` case, and the 1.3 RTL stays as it was. Link 2 keeps
offering across three writes, which mask it at sample 867, pass it again at
1,540 and mask it for good at 2,211 (symbol burst 20 of groups 1, 2 and 3). The case names each
sample with its distance before the rise of ``apb_pready``:

.. list-table::
   :header-rows: 1

   * - write
     - sample of link 2
     - distance
     - outcome by the interface
     - tests
   * - 0100 (mask)
     - 867
     - 72 ns
     - free, either outcome accepted
     - the bench's acceptance of both outcomes
   * - 0000 (pass)
     - 1,540
     - 68 ns
     - new bit (passed on)
     - a mask one cycle late
   * - 0100 (mask)
     - 2,211
     - 76 ns
     - old bit (passed on), zeroed from 2,212
     - a mask one cycle early

In this run ``pclk`` edges lie on ``clk`` edges, so the 72 ns edge is the
free one. The bench works from the ports alone. A read of ``ANTENNA_MASK``
before traffic gives the ``pclk`` rises from the start of an access to
``apb_pready``. For each write the bench holds the sample back, picks
the first ``pclk`` rise from which the write puts ``apb_pready`` the given
distance after an edge on which the link can take that sample, starts the
write there and offers the sample just in time. It then checks that both came
where planned and judges the samples on each side by the window. The model
writes the words of both outcomes of the free sample (``reports.hex`` and
``reports_kept.hex``), and the words must match an outcome that every
write's window allows. Each write's sample, the one before and the two after
carry a spike of 8,000 on link 2, and the generator asserts that a first
masked or passed sample one further out than the window allows changes a
detection word. The testbench description in the patch gives the details.
The model's unit tests pass on the patched model (103 tests).

The patched RTL passes, in the simulator and in sign-off's Verilator build::

  ANTENNA_MASK 0100: link 2 sample 867 taken 72 ns before apb_pready, samples up to 866 keep the old bit, from 868 the new one, 867 may get either
  ANTENNA_MASK 0000: link 2 sample 1540 taken 68 ns before apb_pready, samples up to 1539 keep the old bit, from 1540 the new one
  ANTENNA_MASK 0100: link 2 sample 2211 taken 76 ns before apb_pready, samples up to 2211 keep the old bit, from 2212 the new one
  reports match the outcome with the free sample at its new bit

  PASS  bench        15 of 15 items passed

Seen to fail
------------

Two copies of the patched sources were made in the build folder
(``build/scratch/early`` and ``build/scratch/late``, never committed), each
with one change to the RTL:

* early: ``prd_regs`` drives the links from
  ``(write_accepted && !slot_access && access_address == ANTENNA_MASK) ?
  access_write_data[3:0] : antenna_mask``, so the links see the written value
  already in the perform cycle.
* late: ``prd_link`` registers ``mask`` once more (``mask_late <= mask``) and
  zeroes with ``!mask_late``.

Each ran the ``errors`` run in its own folder, in the simulator with the
command line ``SIM_RUN`` of ``tools/sim.mk`` at one thread and
``+test=errors +cases=tests/cases +period_ns=8``::

  early: ERROR [198522] errors: report word 4 is a98ac207, expected a98ac507
         BENCH FAIL
  late:  ERROR [198520] errors: report word 2 is 94c79096, expected 94c79116
         ERROR [198521] errors: report word 3 is 9781dc85, expected 9781de85
         ERROR [198522] errors: report word 4 is a98abf07, expected a98ac507
         BENCH FAIL

Early, sample 2,211 at 76 ns is zeroed. Late, sample 1,540 at 68 ns stays
zeroed, and the free sample 867 gets its old bit, which alone would be
accepted. On both copies the bench still placed every sample where planned,
so the failures come from the words alone.

The free sample's old-bit outcome never occurs with this RTL at these
phases. Its acceptance was seen on a copy of the case with ``reports.hex``
and ``reports_kept.hex`` swapped (``build/scratch/swap``), where the run
passes with ``reports match the outcome with the free sample at its old
bit``.

The same ``errors`` run also fails on release 1.2's RTL (every mask write
refused, detection words 1 to 4 of ``mask_one`` and every detection of
``mask_all``, then the watchdog), with the link's ``!mask`` term stuck at 0
and with the mask bit of link 2 stuck at 0 (detection words 1 to 4 of
``mask_one`` and the detections of ``mask_all`` in both).

Bench cost
----------

.. list-table::
   :header-rows: 1

   * - figure
     - before (17aa175)
     - after
   * - ``errors`` run, cycles
     - 265,333
     - 265,308
   * - all eleven runs, cycles (the other ten unchanged)
     - 1,349,444
     - 1,349,419
   * - ``rtl_simulation_s`` of sign-off's bench check
     - 32.4 s (r35)
     - 31.8 s

The new replay has no pause around the write, so the run is 25 cycles
shorter. The time after the change is from the last bench check, at a load
of about three of the machine's fifteen cores. The bench checks inside the
mutant runs below took 27.7 to 29.7 s, and two taken while other jobs kept
about twelve cores busy took 41.4 and 42.4 s.

Mutants
-------

After the change, ``make source-1_3`` and ``signoff run
signoff/prd_top_1_3.toml --only lock,design,bench,mutants -j 3`` ran at
sign-off's draw and at seeds 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - sign-off's
     - 27, pass
     - 18, pass
     - 17, 22, 24; control 98, 103
   * - seed 1
     - 27, pass
     - 16, pass
     - 2, 22, 25; control 96, 102, 103, 105
   * - seed 2
     - 24, fail
     - 18, pass
     - 0, 2, 9, 11, 16, 30; control 91, 101
   * - seed 3
     - 25, fail
     - 17, pass
     - 17, 19, 21, 24, 30; control 93, 94, 103

No mutant of the four draws lands in the logic that only release 1.3 has
(the ``ANTENNA_MASK`` register and its read-back in ``prd_regs``, the mask
input and zeroing of ``prd_link``, the ``REVISION`` value), so none needed a
new test here. Every survivor lies in release 1.2's logic, with the place that
sign-off gives in the patched copy:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - place and change
   * - sign-off's 17
     - ``prd_sram_1p512x32.sv:17``, ``~write`` stuck at 1 (``u_ant2.u_acc_bank2``)
   * - sign-off's 22
     - ``prd_regs.sv:171``, ``start_frame[1]`` inverted
   * - sign-off's 24
     - ``prd_combine.sv:432``, ``issue_fetch`` stuck at 0 in ``!issue_fetch``
   * - sign-off's 98
     - ``prd_link.sv:151``, the hold's placing term stuck at 0 (``u_link[0]``)
   * - sign-off's 103
     - ``prd_ant_input.sv:251``, ``accumulate_valid`` stuck at 1 (``u_ant1``)
   * - seed 1, 2
     - ``prd_hop_table.sv:62``, ``start`` stuck at 0
   * - seed 1, 22
     - ``prd_combine.sv:225``, ``sum_block[1]`` stuck at 0
   * - seed 1, 25
     - ``prd_regs.sv:178``, ``period_code[0]`` inverted in the period decode
   * - seed 1, 96
     - ``prd_report.sv:109``, ``link_stamps[13]`` stuck at 0
   * - seed 1, 102
     - ``prd_link.sv:151``, ``taken && synced && last_sample`` inverted (``u_link[0]``)
   * - seed 1, 103
     - ``prd_diff.sv:191``, ``capture_enable`` term inverted (``u_ant0``)
   * - seed 1, 105
     - ``prd_regs.sv:405``, ``access_register == 2'(register)`` stuck at 1
   * - seed 2, 0
     - ``prd_sched.sv:307``, ``sym[slot] && group_now[slot][0]`` inverted
   * - seed 2, 2
     - ``prd_ant_input.sv:133``, ``action[47]`` inverted in the
       ``occ_end`` decode (``u_ant0``)
   * - seed 2, 9
     - ``prd_link.sv:155``, ``hold_carrier[6]`` stuck at 1 (``u_link[1]``)
   * - seed 2, 11
     - ``prd_flush.sv:82``, ``active & (step[1:0] == 2'd0)`` stuck at 1 (``u_ant0``)
   * - seed 2, 16
     - ``prd_cordic.sv:66``, bit 10 of ``y[s]`` stuck at 0 (outer, stage 4)
   * - seed 2, 30
     - ``prd_regs.sv:188``, ``occurrence_bursts[3]`` stuck at 0
   * - seed 2, 91
     - ``prd_link.sv:150``, ``hold_timer[4]`` inverted (``u_link[2]``)
   * - seed 2, 101
     - ``prd_link.sv:214``, the ``group_mod`` test of ``burst_differencing``
       inverted (``u_link[0]``)
   * - seed 3, 17
     - ``prd_apb.sv:149``, ``!acknowledge_seen`` stuck at 1 in the capture
       of the held access
   * - seed 3, 19
     - ``prd_reset_sync.sv:22``, ``test_mode`` stuck at 1 (``u_apb.u_core_seen``)
   * - seed 3, 21
     - ``prd_cordic.sv:76``, ``y_mid[1]`` stuck at 0 (inner, stage 4)
   * - seed 3, 24
     - ``prd_ant_input.sv:306``, ``{1'b0, block} >= first_block`` stuck at 1 (``u_ant2``)
   * - seed 3, 30
     - ``prd_regs.sv:120``, ``!schedule_read`` stuck at 1
   * - seed 3, 93
     - ``prd_link.sv:151``, ``hold_timer[entry] == '0`` stuck at 0 (``u_link[2]``)
   * - seed 3, 94
     - ``prd_readout.sv:64``, ``active`` held at 1 after launch (``u_ant3``)
   * - seed 3, 103
     - ``prd_link.sv:155``, ``hold_next_timer[entry] != '0`` stuck at 0 (``u_link[1]``)

The ``all`` bar fails at seeds 2 and 3 on these release 1.2 survivors, as it
did outside sign-off before this change. They stay open here, since their
tests belong in release 1.2's testbench rather than in the patch.

Not checked
-----------

* Only the bench's own ``pclk`` phases are simulated, with ``pclk`` edges on
  ``clk`` edges. A phase with ``pclk`` edges between ``clk`` edges, where
  the window's free edge falls elsewhere, is not run.
* The copies with a planted fault ran in the simulator only, not in
  Verilator.
* The ``all`` mutant bar still fails at seeds 2 and 3 on release 1.2's
  logic (above).
