r32: release sign-off of release 1.2
====================================

What was run
------------

``make flow spef fill-timing`` from an empty build folder at commit 7560ce2
built both levels to the filled GDS in 7.5 minutes at 8 threads. The
partition's final DEF came out byte-identical to that of the incremental
build before it (r31), whose sign-off trials it therefore shares. Then, one
at a time:

1. ``signoff run signoff/prd_ant.toml -j 8 --record --only
   bench,size,placement,routing,power,slack,exceptions,constrained,goals``
   (4 minutes), which wrote the partition's figures to ``runs/signoff.csv``.
2. The same for the top. Its power came out as 24.06 mW, the top's own
   cells only, because the partition had no whole run of its own yet, so the
   top was recorded again after step 3 (113.57 mW, each partition counted
   with its own 22.38 mW).
3. ``signoff run signoff/prd_ant.toml -j 8 --release`` (9.5 minutes).
4. ``signoff run signoff/prd_top.toml -j 8 --record --only ...``, then
   ``signoff run signoff/prd_top.toml -j 8 --release``.
5. ``make own-checks trace check-floorplan spares activ-check``, the
   checksums of the final DEF and GDS (``runs/checksums_1_2.txt``), the
   pictures, the pin tables and ``make handoff``.

Result
------

Both release runs end in SIGNOFF PASS: ``prd_ant: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (9.5 minutes) and ``prd_top: 31
passed; not applicable: frozen, rebuilt, faults`` (22.5 minutes). At the top,
``gatesim`` ran every bench run on the final netlist, where the APB run reads
``REVISION`` as 0x00000102, and ``levels`` accepted the partition's own run
on this GDS. DRC with fill and density found nothing at either level.

The excerpts are in ``runs/reports/prd_ant_signoff.txt`` and
``runs/reports/prd_top_signoff.txt``, the own scripts in
``runs/reports/own_checks.txt``. Every own script passes, and the sky130 and
IHP traces are identical (8 words, cycles 34,584 to 34,591, as in 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r27)
     - 1.2 (r32)
   * - partition setup / hold (ns)
     - +0.476 / +0.076
     - +0.531 / +0.116
   * - top setup / hold (ns)
     - +0.233 / +0.148
     - +0.462 / +0.158
   * - flat setup / hold, functional (ns)
     - +0.253 / +0.077
     - +0.503 / +0.117
   * - grounded-fill bound, partition / top (ns)
     - +0.320 / +0.058
     - +0.214 / +0.366
   * - power on the workload, partition / block (mW)
     - 22.51 / 114.27
     - 22.38 / 113.57
   * - static drop, partition / top
     - 0.090% / 0.095%
     - 0.125% / 0.091%
   * - utilization at the floorplan, partition / top
     - 62.0% / 63.5%
     - 61.8% / 63.8%, spares counted
   * - cells after synthesis, partition / top
     - 26,607 / 30,493
     - 26,525 / 30,479
   * - registers, partition / top
     - 5,187 / 8,124
     - 5,104 / 8,124, and 24 / 32 spare flops
   * - clock arrival spread across the hierarchy, slow (ns)
     - 0.408
     - 0.435
   * - partition mutants, all / control
     - 100% / 90%
     - 100% / 85%
   * - partition coverage, lines / branches
     - 99.03% / 97.33%
     - 99.01% / 97.33%
   * - report latency, rate
     - 384 cycles (min = max), 10,859 ksps
     - 384 cycles (min = max), 10,859 ksps

Every slack is at or above release 1.1's, so no loss from the spares' clock
load had to be stated. The clock arrivals spread 27 ps more across the
hierarchy, mostly at the top's latest registers (2.434 ns against 2.316),
which the routed repair's hold buffers and the spare flops on the top's tree
load.

The partition's mutant draw changed with its RTL. Its three survivors are
control mutants of ``u_input``: 104 (``burst_copy`` never reset), 105
(``sequence_last`` inverted at reset) and 107 (``sample_valid`` never reset).
Each register is written from its inputs in every cycle (``burst_copy``,
``sample_valid``) or before its first read after reset (``sequence_last``,
loaded with each issued sample), and the top holds the partition's inputs
idle while the core is in reset. They were traced by reading the RTL, not
proved unobservable by a tool, and no test can kill them through the ports.

Not checked
-----------

Timing with floating fill, the drop of straps fed at their ends, current
density and the three copies on a chip, as in 1.1. No metal-only change was
made on these layouts.
