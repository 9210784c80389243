r52: tests of the APB bridge against a core reset
=================================================

Cause
-----

Before commit bdd9fbc the ``pclk`` state machine of ``prd_apb`` read the
core's reset state from a reset synchronizer that ``rst_n`` cleared at once,
so its output could fall anywhere between two ``pclk`` edges. Two faults
followed. The core reset also cleared the read data and the error flag held
on the ``clk`` side, and ``APB_WAIT`` answered on the acknowledge before it
looked at the core reset, so a read that ``rst_n`` met while the acknowledge
crossed back ended without ``apb_pslverr`` and returned 0. And the registers
of the state machine took the reset state through input cones of different
depth, so a fall just before a ``pclk`` edge could reach some of them and
miss others. That split could leave ``request`` high with no access behind
it, or an access without ``apb_pready``, and only ``presetn`` brought service
back. No zero-delay simulation of the whole block shows the split.

Bridge changes
--------------

The first change (bdd9fbc) gave the core reset priority over the
acknowledge in ``APB_WAIT``, stopped answering a request that was in flight
across the reset, kept the held read data and error flag through the reset,
and took ``rst_n`` through a plain two-flop synchronizer on ``pclk``. The
plain synchronizer samples the level of ``rst_n`` on ``pclk`` edges only, so
it never saw a reset that fell and rose between two edges. The ``clk`` side
was then reset, waited for a request that the ``pclk`` side never lowered,
and the access in flight got no ``apb_pready`` until ``presetn``. We found
this with the first form of the tests below and left it open.

The second change (95d5728) takes ``rst_n`` through ``prd_reset_seen``
instead. ``rst_n`` clears its first register, ``released``, at once, and the
second, ``running``, samples it on ``pclk`` without a reset of its own, so
the state machine still sees one value a cycle and a reset of any length is
held until the next edge. The state machine now sees a fall one ``pclk``
edge earlier than with the plain synchronizer, so a read is served only
where ``apb_pready`` rises on the first ``pclk`` edge after the fall (or the
second, where ``rst_n`` falls just before an edge). The end of the reset is
seen on the second edge after the rise, as before.

Tests
-----

The bench run ``reset_read`` sweeps ``rst_n`` across a read of ``ID`` from
the ports, at 84 fall times 2.5 ns apart from 21.25 ns before the setup edge
to 186.25 ns after it. The sweep runs with ``rst_n`` low for 1, 2, 3 and
5 ``clk`` cycles in turn. At 8.0 ns one cycle is 5 to 13 ns, so most of
those resets lie between two ``pclk`` edges. A read must be refused where
the reset is low at the setup edge or falls more than 8.0 ns before the edge
that precedes ``apb_pready`` (117 ns), and served where it falls after that
edge or ended more than 8.0 ns before the setup edge. Within those 8.0 ns,
the resets' path bound in the constraints, either outcome is taken. A read of
``ID`` after each reset must be served normally. The run is in both top
configurations and in ``tests/run_bench.sh``. The first form of the run
swept five cycles only, with other lengths run by hand through
``+reset_cycles``, and allowed a served read from two ``pclk`` periods
before ``apb_pready``, as the first bridge needed.

The unit test ``prd_apb_split_tb`` (``make unit-apb``) runs two copies of
the bridge in lockstep. On one ``rst_n`` falls 20 ps after a ``pclk`` edge
and on the other 20 ps before it, and for every subset of the ``pclk``
registers that then differ, the second copy takes the first copy's values
and goes on alone. It does this at all eight edges of a read and of a write,
now once with a long reset and once with a reset that ends before the next
``pclk`` edge. It checks the outcome by the second bridge's rule, the write
performed at most once and never after ``rst_n`` fell, and the accesses
that follow, without ``presetn``. For the new bridge its register list and
file list name ``u_core_seen.released`` and ``running`` and
``prd_reset_seen``, without which it no longer built. The test notes give the
details.

Before and after
----------------

Each older bridge was run from a copy in the build folder. For the bench the
copy is the current tree with ``rtl/prd_apb.sv`` and ``rtl/prd_top.sv`` of
commit 9e45390 or 32a3b31 (whose bridge is that of bdd9fbc). For the unit
test each copy of ``prd_apb`` kept its logic, with its ``rst_n``
synchronizer written out under the names ``released`` and ``running``, and
9e45390's without its ``test_mode`` port (held at 0). Commands:
``tests/run_bench.sh [--period 6.666] both reset_read`` in each tree, and
``make unit-apb`` (``unit-apb-simulator`` after a failed Verilator half)
with ``APB_UNIT_RTL`` and ``APB_UNIT_BUILD`` pointing at the copy.

.. list-table::
   :header-rows: 1

   * - check, Verilator and the simulator
     - bridge of 9e45390
     - first change (32a3b31)
     - second change (95d5728)
   * - ``reset_read`` at 8.0 ns
     - FAIL, 40 errors, 10 at each length
     - FAIL, 64 errors
     - pass, 18,391 cycles
   * - ``reset_read`` at 6.666 ns
     - FAIL, 40 errors
     - FAIL, 82 errors
     - pass, 22,128 cycles
   * - reads without ``apb_pready``, 1 / 2 / 3 / 5 cycles, 8.0 ns
     - 0 / 0 / 0 / 0
     - 18 / 9 / 1 / 0
     - 0 / 0 / 0 / 0
   * - the same at 6.666 ns
     - 0 / 0 / 0 / 0
     - 23 / 13 / 5 / 0
     - 0 / 0 / 0 / 0
   * - reads served too early, 1 / 2 / 3 / 5 cycles, 8.0 ns (6.666 ns)
     - 0
     - 13 / 9 / 7 / 7 (14 / 12 / 8 / 7)
     - 0
   * - reads without ``apb_pslverr`` returning 0
     - 10 at each length, ``rst_n`` falling 126.25 to 148.75 ns
     - 0
     - 0
   * - ``make unit-apb``, 8.0 and 6.666 ns
     - FAIL, 764 and 748 errors
     - FAIL, 16 and 16 errors
     - pass, 88 trials each
   * - ``pclk`` bits that differ after the split edge
     - 4 to 6 at edges 2 to 5 (``request``, ``apb_state``,
       ``apb_pready``, ``apb_pslverr``, and at edges 4 and 5 the first stage
       of ``u_acknowledge_sync``), 5 and 11 at edge 6 (``apb_prdata``)
     - ``released`` at every edge, and the first stage of
       ``u_acknowledge_sync`` at edges 4 to 6
     - ``running`` at every edge, and the first stage of
       ``u_acknowledge_sync`` at edges 4 to 6

A read served too early is one that ended normally although ``rst_n`` was
low at the setup edge or fell before 117 ns. On the first change those are
the reads of its two-period window (from 101.25 ns, at every length) and,
with short resets, reads that the bridge started after a reset that it had
not seen, so the register file read ``ID`` again. The first change fails the
short resets in both simulators alike, with lines such as::

  ERROR [547] reset_read: rst_n low from 1.250 to 14.200 ns after the setup edge (1 clk cycle): read of ID completed without apb_pslverr, allowed only from a fall at 117 ns

and reads left without ``apb_pready``, after which the bench applies
``presetn``. These counts differ a little from the first form's runs of one
length at a time (18, 10 and 0 reads without ``apb_pready`` at 8.0 ns for 1,
2 and 3 cycles), because the ``clk`` phase at each fall time depends on the
lengths run before. The copy run with ``+reset_cycles=2`` and ``3`` alone
gives 10 and 0 again.

In the unit test the first change fails with the short reset at edges 0 to
4, and with the long one at edge 4 only::

  ERROR read with a short reset, split at edge 1, subset 1: the access met by the reset ends without apb_pready
  ERROR write with a short reset, split at edge 0, subset 1: write performed 75.220 ns after rst_n fell
  ERROR read, split at edge 4, subset 3: completed without apb_pslverr, allowed only from edge 5

The bridge of 9e45390 still fails ``reset_read`` with reads that return 0
without ``apb_pslverr``::

  ERROR [3079] reset_read: rst_n low from 126.250 to 132.200 ns after the setup edge (1 clk cycle): read of ID returned 00000000 with apb_pslverr 0

On the second change every read with ``rst_n`` falling from the setup edge
to 123.75 ns is refused and the 25 from 126.25 ns on return ``ID``, at every
length and at both periods. The three falls from 118.75 to 123.75 ns, where
either outcome is taken, are refused. With 1 and 2 cycles at 8.0 ns (1 to 3
at 6.666 ns) some resets that fall before the setup edge are over before it,
and those reads return ``ID``.

Sign-off's bench check
----------------------

``signoff run signoff/prd_top.toml --only lock,design,bench -j 4`` from the
branch of the first tests, on the first change, with other jobs running on
the machine (load average 7 to 9)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 48 s

``rtl_simulation_s`` was 37.9 s, and ``reset_read`` took 0.12 s of it
(4,754 cycles). The same check of ``prd_top_150`` passed 16 of 16 in 43 s,
with ``rtl_simulation_s`` 35.5 s.

The same command from the branch of the second change, with these tests,
ran three times in a row on an idle machine (load average under 2),
followed by the check of ``prd_top_150``. The first gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 51 s
          note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - check
     - ``rtl_simulation_s``
     - ``reset_read``
   * - ``prd_top``, first
     - 46.1 s
     - 1.28 s
   * - ``prd_top``, second
     - 35.8 s
     - 0.46 s
   * - ``prd_top``, third
     - 35.3 s
     - 0.44 s
   * - ``prd_top_150``
     - 35.0 s
     - 0.57 s

All four passed 16 of 16. The first check ran every run slower, ``apb`` and
``trace`` at about half the speed of the second, not ``reset_read`` alone,
and the cause was not found. ``reset_read`` now takes 18,391 cycles
(147 us at 8.0 ns), four times the first form, and adds about 0.35 s to the bench at
the second check's speed. The budget of 40 s holds in three of the four
checks and was missed in the first.
``POWER_PERIODS="8.0 6.666" tests/unit/power_test.sh bench reset_read``,
which builds the bench with the bound power checks, passed the run at both
periods (1.7 and 2.0 s).

Not covered
-----------

* Metastability itself is not simulated. The unit test gives each split
  register the old or the new level at the edge, never a value that
  resolves late, and nothing here measures the synchronizers' settling time.
* The bench is zero-delay, so it never takes a fall on the later edge. The
  8.0 ns allowance before an edge is ours, from the resets' path bound. The
  interface description says only "just before an edge", and the recovery
  time of ``released`` is not added.
* The bench sweeps reads of ``ID`` only, at one ``pclk`` phase per period.
  Writes are split in the unit test only, against a stand-in register file
  that answers in the next cycle, not ``prd_regs``.
* The unit test splits at the fall of ``rst_n``, not at its rise, and never
  splits ``presetn``. Its short reset always rises 0.5 to 1.5 ``clk``
  periods after the fall. Its list of ``pclk`` registers was typed from
  ``rtl/prd_apb.sv``, so a register added later is not split until the list
  is extended.
* At this commit the interface description (Where requests meet) still
  gives the first change's window, in which a read may be served where
  ``apb_pready`` rises on the first or second ``pclk`` edge after the fall.
  The bench and the unit test hold the bridge to the second change's one
  edge.
* The older bridges' failures were shown by hand on copies in the build
  folder. No target plants them again.
* The partition configurations do not run ``reset_read``, which drives no
  partition logic. The bench with the bound power checks ran ``reset_read``
  alone, not the whole bench.
