r29: partition area for the spare cells of release 1.2
======================================================

Release 1.1 left the partition at 62.0% of its rows at the floorplan (536,340
of 865,075 um2), 6 um2 below the limit. Release 1.2 places twelve islands of
spare cells in it, about 3,600 um2, so at least that much standard-cell area
had to be recovered in the partition's own RTL. The outline, the rows, the
utilization rule, the function, the latency and the 25 SRAMs stay as they
are.

Where the area goes
-------------------

``make area-table-prd_ant`` writes the partition's table from the floorplan
DEF. Its release 1.1 table is ``runs/tables/prd_ant_area_1_1.rst``. The
script had labelled the logic into the six banks ``u_report``, a name it
only has in the top, where the report queue holds the FIFO. It now counts
that logic to the unit that holds the macro, so each bank's write-data path
and read register form one row. On the same top DEF the script gives the same
table as before.

Flip-flops are 69% of the partition. The lanes hold 59.5% of it (319,317 um2),
of which 195,084 um2 are the 3,072 gated flip-flops of the running and held
tone sums and 101,046 um2 are gates, mostly the four 16 x 8 multipliers of
each lane's complex MAC. Neither kind of register can be narrowed or shared.
A running sum adds eight terms of at most 2,873 in magnitude, which needs 16
bits. The next burst's first sample can overwrite tone t about t + 1 cycles
after ``burst_done``, while the flush reads lane L's tones up to 16L + 17
cycles after it, so every lane needs its held copy at full rate.

We tried three changes to the lanes' gates first, since they are the largest
share. None is taken.

.. list-table::
   :header-rows: 1

   * - attempt
     - measured
     - result
   * - complex MAC with three multipliers (the Gauss form), pre-adds
       registered
     - MAC stage synthesized alone: 21,780 to 23,074 um2
     - larger
   * - twiddle as sign and 7-bit magnitude, sign applied after the product
       or folded into the sample as (x ^ s) + s
     - 22,917 and 23,362 um2
     - larger
   * - sine and cosine from one pair of quarter-wave look-ups, swapped by
       ``phase[6]``
     - partition 536,340 to 536,179 um2 (lanes -819, differencing +633)
     - within the spread of synthesis

The same MAC stage at a 16 ns clock is 22,174 um2, so its size comes from its
structure and not from the 8 ns clock. The area that could go was in the
smaller units: registers wider than their values, a pipeline that carried a
per-block constant, and a second copy of the burst entries.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - floorplan cell area (um2)
     - registers
   * - 6e859b2
     - release 1.1
     - 536,340
     - 5,187
   * - 7cc176b
     - differencing: ``im_high`` 24 bits, ``re_low`` and ``im_low`` 25,
       ``product_re`` 33, ``product_im`` 32, each as wide as its range
     - 535,767 (-573)
     - 5,181
   * - 2192ce1
     - differencing: one register for the shift and first-update flag of the
       block in the product stage, in place of three pipeline copies
     - 535,395 (-372)
     - 5,169
   * - e7c5041
     - flush: the job reads the finished burst's entries from the input's
       registers, and differencing takes its copy from there, so the flush's
       65-bit copy and its clock gate go
     - 530,765 (-4,630)
     - 5,104

The flush's copy was loaded at ``burst_done`` from the input's registers,
which load again only with the next burst's eighth sample, at least
8 x ``CYCLES_PER_SAMPLE`` cycles later. The job's last use, the differencing
copy at step 63, comes at most ``TONES_PER_LANE`` + 70 cycles after the
eighth sample: 82 against 96 cycles at four lanes, and 80 against 80 at five,
where the two registers load on the same edge. A new assertion in
``prd_flush`` checks that the entries are stable while a job is pending or
running. With the input's registers loading at the first sample instead, it
failed in 9 of the 12 bench runs.

By unit, from ``runs/tables/prd_ant_area_1_1.rst`` and
``runs/tables/prd_ant_area_1_2.rst``:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 (um2)
     - after (um2)
     - change
   * - ``u_lane``
     - 319,317
     - 319,798
     - +481
   * - ``u_diff``
     - 113,584
     - 112,007
     - -1,577
   * - ``u_flush``
     - 28,682
     - 24,443
     - -4,239
   * - ``u_input``
     - 26,348
     - 26,396
     - +48
   * - ``u_readout``
     - 17,973
     - 17,809
     - -164
   * - ``u_bank_arb``
     - 5,911
     - 5,859
     - -52
   * - six banks
     - 24,495
     - 24,422
     - -73
   * - all
     - 536,340
     - 530,765
     - -5,575

The lanes and the input did not change. Their few hundred um2 are the spread
that a change elsewhere in the flat netlist gives in synthesis.
``scripts/check_floorplan.py`` on the placed DEF reads::

  note: floorplan utilization 61.4% (530765 of 865075 um2 of rows)
  note: placed utilization 64.7% (559409 of 865075 um2 of rows)

where release 1.1 read 62.0% and 65.4%. That leaves 5,581 um2 below 62.0% at
the floorplan for the twelve islands and the buffers of their clock branches.

Checks
------

After each change ``signoff run signoff/prd_ant.toml --only design,bench``
passed, with 10,859 ksps per antenna and a report latency of 384 cycles at
both minimum and maximum, as in 1.1. ``make final-prd_ant`` then laid the
partition out again, and ``signoff run signoff/prd_ant.toml --only slack`` on
its final DEF read::

  PASS  slack        42 of 42 items passed, 83 s
  figures: period_ns=8 setup_slack_ns=0.4807 hold_slack_ns=0.07881

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r20)
     - after, flow report
     - after, ``slack`` check
   * - setup slack (ns)
     - +0.476
     - +0.47
     - +0.481
   * - hold slack (ns)
     - +0.076
     - +0.09
     - +0.079

The worst setup path is the read of an accumulator bank into its read
register, and the worst hold path runs from a differencing increment
register into an accumulator bank's data input at the fast corner. Neither
passes through logic that changed.

On the last change ``tests/run_bench.sh verilator`` passed all 11 runs, and
``signoff run signoff/prd_ant.toml --only rtl`` matched the final netlist to
the RTL::

  PASS  rtl          7 of 7 items passed, 160 s
        note: not a full proof: 192 of 16318 compare points rest on 20000 random cycles (u_diff.im_high[10], u_diff.im_high[11], u_diff.im_high[12] and 189 more)

Not checked here
----------------

Coverage, mutants, gate-level simulation, scan shift, equivalence of the
final netlist with the synthesized one and the checks of the layout beyond
slack were not run on this layout, and the bench ran in Verilator only. The
``rtl`` check proved all but the 192 points of the differencing multiplier
named above, which rest on random cycles as 196 of 16,567 did in release 1.1. The top was not rebuilt on the new partition.
The partition's ports are unchanged, but its timing views are new. The area
split of gates among units is an attribution by fan-out, not a hierarchical
synthesis.

Two further savings were found and not made, since the recovery was already
enough. The readout can keep the second outer word in the register of the
first inner word, which is free by then and fed from the same bank (32
flip-flops, about 2,000 um2). The differencing needs at most nine of its
twelve tone-word registers live in any step, which could save up to three
more words, but only with extra multiplexing.
