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

Bridge change and tests
-----------------------

The bridge now takes ``rst_n`` through a plain two-flop synchronizer on
``pclk``, gives the core reset priority over the acknowledge in
``APB_WAIT``, no longer answers a request that was in flight across the
reset, and keeps the held read data and error flag through the reset. We
added two tests, written from the interface description and the cases of
the two faults.

The bench run ``reset_read`` sweeps ``rst_n`` across a read of ``ID`` from
the ports, at 84 fall times 2.5 ns apart from 21.25 ns before the setup edge
to 186.25 ns after it, with ``rst_n`` low for five ``clk`` cycles. A read
that the reset meets must end with ``apb_pslverr`` and 0, may instead return
``ID`` where ``rst_n`` falls in the last two ``pclk`` periods before
``apb_pready`` (from 100 ns, since ``apb_pready`` rises 150 ns after the
setup edge), and must return ``ID`` where it falls after that rise. A read
of ``ID`` after each reset must be served normally. The run is in both top
configurations (``design.json`` and ``designs/prd_top_150.json``) and in
``tests/run_bench.sh``.

The unit test ``prd_apb_split_tb`` (``make unit-apb``, in the unit test
group of ``make test``) runs two copies of the bridge in lockstep. On one
``rst_n`` falls 20 ps after a ``pclk`` edge and on the other 20 ps before
it, and for every subset of the ``pclk`` registers that then differ, the
second copy takes the first copy's values and goes on alone. It does this at
all eight edges of a read and of a write, and checks the outcome by the same
rule, the write performed at most once and never after ``rst_n`` fell, and
the accesses that follow, during the reset and after it, without
``presetn``. The test notes give the details.

Before and after
----------------

The old bridge was run from a copy of the tree in the build folder, with
``rtl/prd_apb.sv`` and ``rtl/prd_top.sv`` of commit 9e45390 and the rest of
the current RTL (the link's assertion change does not reach the bridge). For
the unit test the copy of 9e45390's ``prd_apb`` had its ``test_mode`` port
removed and its reset synchronizer written out as the ``prd_sync`` that it
holds, with ``test_mode`` at 0, which is the same logic under the names that
the unit test reads. Commands: ``tests/run_bench.sh [--period 6.666] both
reset_read`` in each tree, and ``make unit-apb`` with ``APB_UNIT_RTL`` and
``APB_UNIT_BUILD`` pointing at the copy.

.. list-table::
   :header-rows: 1

   * - check, at 8.0 and 6.666 ns, Verilator and the simulator
     - bridge of 9e45390
     - bridge of bdd9fbc
   * - ``reset_read``
     - FAIL in all four, 10 errors each
     - pass in all four
   * - reads refused, returning ``ID``, wrong
     - 59, 15, 10
     - 49, 35, 0
   * - last fall time refused, first returning ``ID``
     - 123.75 ns, 151.25 ns
     - 98.75 ns, 101.25 ns
   * - ``make unit-apb``
     - FAIL, 270 errors at 8.0 ns and 262 at 6.666 ns in both
     - pass in all four, 44 trials each
   * - ``pclk`` bits that differ after the split edge
     - 4 to 6 at edges 2 to 5 (``request``, ``apb_state``,
       ``apb_pready``, ``apb_pslverr``, and at edges 4 and 5 the first stage
       of ``u_acknowledge_sync``), 5 and 11 at edge 6 (``apb_prdata``)
     - 1 (first stage of ``u_core_seen``), and 2 at edges 4 to 6 (also the
       first stage of ``u_acknowledge_sync``)

The old bridge fails ``reset_read`` only where ``rst_n`` falls 126.25 to
148.75 ns after the setup edge, identically in both simulators and at both
periods::

  ERROR [3029] reset_read: rst_n falling 126.250 ns after the setup edge: read of ID returned 00000000 with apb_pslverr 0
  ...
  ERROR [3564] reset_read: rst_n falling 148.750 ns after the setup edge: read of ID returned 00000000 with apb_pslverr 0

and the unit test with lines such as::

  ERROR read, split at edge 2, subset 2: the access met by the reset ends without apb_pready
  ERROR read, split at edge 3, subset 1: the access met by the reset ends with 00000000 and apb_pslverr 0
  ERROR write, split at edge 2, subset 1: write completed without apb_pslverr but was not performed
  ERROR read, split at edge 3, subset 16: read of the scratch register in the first cycle after the reset: 00000000, apb_pslverr 1

At 8.0 ns the errors of the old bridge's unit run are 128 accesses without
``apb_pready``, 54 reads without ``apb_pslverr`` that return 0, 12 writes
ended normally but never performed, 12 accesses ended normally though split
before edge 4, and 64 reads refused in the first cycle after the reset. The
first stage of ``u_acknowledge_sync`` differs at edges 4 to 6 on the current
bridge too, because the core reset clears the acknowledge between ``pclk``
edges. It is the first stage of a synchronizer, and both of its values are
tried.

Sign-off's bench check
----------------------

``signoff run signoff/prd_top.toml --only lock,design,bench -j 4`` from the
branch, with other jobs running on the machine (load average 7 to 9)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 48 s

``rtl_simulation_s`` was 37.9 s, and ``reset_read`` took 0.12 s of it
(4,754 cycles, under 1% of the bench's cycles). The same check of
``prd_top_150`` passed 16 of 16 in 43 s, with ``rtl_simulation_s`` 35.5 s.
An earlier pair of these checks, on the bench before ``+reset_cycles`` and
with more load, gave 38.6 and 45.3 s, and at 45.3 s sign-off noted that the
runs took over 40 s. The budget stays open as in r51, since no figure was
taken on an idle machine. ``tests/unit/power_test.sh bench reset_read``,
which builds the bench with the bound power checks, passed the run at 8.0
and 6.666 ns.

Found
-----

A core reset shorter than about one ``pclk`` period can fall between two
``pclk`` edges, and ``u_core_seen`` then never sees it. The ``clk`` side is
reset, waits for a request that the ``pclk`` side never lowers, and the
access in flight gets no ``apb_pready`` until ``presetn``. The bridge of
9e45390 saw every pulse, because ``rst_n`` cleared its synchronizer at once.
``reset_read`` takes ``+reset_cycles=N`` for the length of the reset, and on
the current RTL in the simulator:

.. list-table::
   :header-rows: 1

   * - ``+reset_cycles``
     - ``rst_n`` low
     - 8.0 ns
     - 6.666 ns
   * - 1
     - 0.5 to 1.5 cycles and 1 ns
     - 18 reads without ``apb_pready``, 10 returning ``ID`` early
     - 23 and 13
   * - 2
     - 1.5 to 2.5 cycles and 1 ns
     - 10 and 4
     - 12 and 7
   * - 3
     - 2.5 to 3.5 cycles and 1 ns
     - pass
     - 6 and 2
   * - 4 and 5
     - from 3.5 cycles and 1 ns
     - pass
     - pass

A read returning ``ID`` early here is one whose setup phase the short reset
met but which the bridge started after the reset, so the register file read
``ID`` again. The bridge of 9e45390 with ``+reset_cycles=1`` gives no access
without ``apb_pready``, 4 and 6 such early reads and its 10 reads returning 0.
Neither the interface description nor the integration notes give a least
low time for ``rst_n``, so this is left open. Either they state one of more
than a ``pclk`` period (two periods, 50 ns, would leave room for the
synchronizer), or the bridge must catch a shorter pulse. The design
description's runs keep five cycles.

Not covered
-----------

* Metastability itself is not simulated. The unit test gives each split
  register the old or the new level at the edge, never a value that
  resolves late, and nothing here measures the synchronizers' settling time.
* The free window is tested with zero delays and with fall times 1.25 ns or
  more from a ``pclk`` edge. Where a real fall lands close to the edge two
  periods before ``apb_pready``, the synchronizer may take it one edge later,
  which the interface's "about" has to cover.
* The bench sweeps reads of ``ID`` only, at one ``pclk`` phase per period.
  Writes are split in the unit test only, against a stand-in register file
  that answers in the next cycle, not ``prd_regs``.
* The unit test splits at the fall of ``rst_n``, not at its rise, and never
  splits ``presetn``. Its list of ``pclk`` registers was typed from
  ``rtl/prd_apb.sv``, so a register added later is not split until the list
  is extended.
* The old bridge's failures were shown by hand on copies in the build
  folder. No target plants them again.
* The partition configurations do not run ``reset_read``, which drives no
  partition logic. The bench with the bound power checks ran ``reset_read``
  alone, not the whole bench.
