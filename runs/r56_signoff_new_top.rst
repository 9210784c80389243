r56: sign-off of release 1.4 with the new top
=============================================

What was run
------------

1. ``signoff run signoff/prd_ant.toml --record -j 8`` and then
   ``signoff run signoff/prd_top.toml --record -j 12`` on the main build
   at commit 3fc335b, after the bridge's second change (95d5728), the tests
   of r52 and r53 and the top's new layout (r54).
2. Mutant draws of the top at seeds 1 to 3 (``--only
   lock,design,bench,coverage,mutants --seed N -j 4``, three side by side),
   on the same RTL and bench.
3. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   FLOW_THREADS=8`` in a clean clone of commit 5fce1b8, which adds only the
   new checksum file to 3fc335b. It rebuilt both levels from the committed
   files and ran both sign-offs, the own scripts, the trace, the floorplan,
   spare, pin, Activ and checksum checks, the mutant equivalence and
   proofs, the ``REPS`` code 7 replay and the whole bench with the bound
   power checks. It took 51 minutes.

Results
-------

Both record runs gave SIGNOFF PASS. The partition's figures equal release
1.4's, so ``runs/signoff.csv`` changed only in the top's rows. The release
run gave SIGNOFF PASS for both levels with the release bars, and every
step after them passed: flat timing, scan shift through every chain, the
four-state reset, identical sky130 and IHP traces (8 words, cycles 34,584
to 34,591), ``make pin-check``, the Activ check of both levels and ``make
checksums`` against ``runs/checksums_1_4.txt``. The partition again repeats
the first 1.4 layout's checksums. Excerpts are in
``runs/reports/prd_ant_signoff_r56.txt`` and
``runs/reports/prd_top_signoff_r56.txt``, and the record runs in
``runs/reports/*_record_r56.txt``.

.. list-table::
   :header-rows: 1

   * - figure, ``prd_top``
     - first 1.4 top (r47)
     - new top (r56)
   * - setup / hold at sign-off
     - +0.512 / +0.143 ns
     - +0.290 / +0.145 ns
   * - worst setup path
     - not recorded here
     - ``u_combine.back_state`` to ``u_regs.access_read_data`` through the
       carrier port
   * - flat setup / hold, functional mode
     - +0.524 / +0.102 ns
     - +0.322 / +0.102 ns
   * - shift mode at sign-off, slow
     - +0.720 ns
     - +0.945 ns (recovery of ``rst_n``)
   * - power on the workload, typical
     - 76.765 mW
     - 76.613 mW
   * - cells at synthesis, cell area
     - 29,716, 879,271 um2
     - 29,653, 884,190 um2
   * - static IR drop, VDD
     - 0.097%
     - 0.077%
   * - mutants at sign-off's draw, all / control
     - 27/30, 17/20
     - 27/30, 17/20
   * - ``rtl_simulation_s``
     - 35.9 s
     - 40.2 s (record), 38.2 s (release)

The top's draws at seeds 1 to 3 caught 29/30 and 17/20, 26/30 and 19/20,
and 26/30 and 17/20, so every draw meets both bars. Seed 3 caught 25 of 30
before the bridge's change (r51). Its draw now holds new mutants in the
bridge and the link, which the bench catches, mostly in ``reset_read``. It
keeps the partition's survivor (bit 0 of the accumulator read flag). A new
survivor is ``test_mode`` stuck at 1 in the APB reset's synchronizer, which
only a scan test would reach.

CI
--

A dry run of ``.ci/run`` in a clean clone of commit afa7bc4, with an empty
HOME, passed in 1,352 s (22.5 minutes) with nothing else on the machine. It
includes the new ``make unit-apb`` and ``make link-reset-lanes1``, and its
rebuilt layouts repeat ``runs/checksums_1_4.txt``.

What was not run or is open
---------------------------

* ``rtl_simulation_s`` read 40.2 s in the top's record run, over the
  bench's 40 s, and 38.2 s in the release run. The limit is still not shown
  met with margin.
* The top's setup margin is 0.22 ns less than the first 1.4 top's. The
  worst path is the carrier port read, which the new synthesis placed
  differently. No ECO was needed, since every check passes.
* The power breakdown by group and unit (r45) was not run again for the
  new top.
