r46: release 1.4 recorded at both levels
========================================

``signoff run signoff/prd_ant.toml --record`` and then ``signoff run
signoff/prd_top.toml --record`` ran on the main build of the frozen RTL, the
partition first so that the top counts each partition with the power of its
own run. This was done twice.

First round: pins left to the pin placer
----------------------------------------

The partition passed (16.211 mW, setup +0.525 ns, hold +0.101 ns). The top
passed every check but DRC::

  FAIL  drc          3 of 4 items passed, 2628 s
          fail rule/TM1Fil.b: 2 of 'Min. TopMetal1:filler space = 3.00' at (1090.60, 920.22) in prd_top
  SIGNOFF FAIL prd_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

Two TopMetal1 fill pieces in the spine stood 1.28 um apart in x and 0.28 um
in y, corner to corner. The fill cuts the TopMetal rooms into pieces one room
polygon at a time, and two polygons that meet at a corner each got a piece at
that corner. The fill now checks the pieces' spacing against the gap and
drops both pieces of any pair that comes closer. On the refill the
partition's fill was unchanged (same GDS checksum), the top lost those two
pieces, and sign-off's DRC check alone then passed on it with the kit's extra
rules (``runs/reports/prd_top_drc_r46.txt``).

The regenerated pin tables then showed that the pin placer had moved ports
within their fields (r44), so both levels were laid out again with release
1.3's pin positions and recorded again.

Second round: pinned layouts
----------------------------

::

  SIGNOFF PASS prd_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS prd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Excerpts are in ``runs/reports/prd_ant_record_r46.txt`` and
``runs/reports/prd_top_record_r46.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``prd_ant`` 1.3 / 1.4
     - ``prd_top`` 1.3 / 1.4
   * - ``power_mw``
     - 22.378 / 16.231
     - 113.633 / 76.765
   * - ``setup_slack_ns``
     - 0.531 / 0.564
     - 0.265 / 0.512
   * - ``hold_slack_ns``
     - 0.116 / 0.101
     - 0.158 / 0.143
   * - ``synth_cells``
     - 26,525 / 26,582
     - 30,407 / 29,716
   * - ``cell_area_um2``
     - 603,854 / 609,161
     - 868,579 / 879,271
   * - ``clock_latency_ns``, ``clock_skew_ns``
     - 1.715, 0.266 / 1.658, 0.290
     - 2.299, 0.248 / 2.366, 0.271
   * - ``clock_power_mw``
     - 4.07 / 2.71
     - 7.42 / 4.84
   * - IR drop, worst rail
     - 0.125% / 0.087%
     - 0.091% / 0.097%
   * - mutants, all / control
     - 30/17 / 29/16
     - 27/18 / 27/17
   * - ``rtl_simulation_s``
     - 23.5 / 35.7
     - 39.9 / 33.8

Both power goals pass: 16.231 mW against at most 20.5 for the partition, and
76.765 mW against 50.0 to 96.0 for the block, which the top's run gives as
its own cells (11.84 mW) plus four partitions of 16.23 mW. The bench times
were taken while the power flow shared the machine.

The top's draw left survivors 7, 26 and control 100 of release 1.3, the
lanes' word gate term (control 99) and the input's ``accumulate_valid``
stuck at 1 (control 106), and one new one in the new logic: 13, one tone
bank's select inverted inside the read flag of its bank group. The three
tone banks are read together, so the flag still rises after every read and
only power changes.
