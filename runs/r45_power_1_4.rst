r45: power of release 1.4 beside release 1.3
============================================

The power flow of r40 was run again on the pinned 1.4 layouts of
``runs/checksums_1_4.txt`` (``make power-breakdown``, ``make power-cases``),
with the same workload, typical corner and method. Release 1.3's figures come
from its reference data (``runs/tables/power_prd_ant_1_3.json`` and
``power_prd_top_1_3.json``, generated from the r41 layouts). The sums stay
within 2% of sign-off's ``power_mw``: -0.18% in the partition (16.201 against
16.231 mW) and -0.16% for the block (76.644 against 76.765 mW). The full
tables are ``runs/tables/power_prd_ant_1_4.rst``,
``runs/tables/power_prd_top_1_4.rst`` and ``runs/tables/sram_prd_ant_1_4.rst``.

.. list-table:: Groups (mW)
   :header-rows: 1

   * - group
     - partition 1.3
     - partition 1.4
     - block 1.3
     - block 1.4
   * - SRAM macros
     - 0.758
     - 0.743
     - 3.031
     - 2.971
   * - clock network
     - 9.604
     - 4.647
     - 59.310
     - 28.863
   * - other register power
     - 5.366
     - 5.422
     - 24.408
     - 22.977
   * - combinational
     - 6.572
     - 5.380
     - 26.556
     - 21.785
   * - sum
     - 22.308
     - 16.201
     - 113.352
     - 76.644
   * - sign-off ``power_mw``
     - 22.378
     - 16.231
     - 113.633
     - 76.765

Savings by measure
------------------

Each measure is read from the units that it changed. Cells and area are the
synthesis figures of r43, and slack the cost at the unit's worst path.

.. list-table::
   :header-rows: 1

   * - measure
     - units
     - 1.3 (mW)
     - 1.4 (mW)
     - saving (mW)
     - cost
   * - 1, combiner gate
     - combiner with CORDIC
     - 9.570
     - 2.248
     - 7.32
     - 1 gate, 1 flop
   * - 2, top control registers
     - scheduler and hop table, report FIFO, APB and registers
     - 9.768
     - 4.721
     - 5.05
     - 43 gates; top -4,386 um2 at synthesis with the hold multiplexers
       removed
   * - 3, lane ownership
     - four lanes
     - 13.509
     - 11.973
     - 1.54 a partition
     - 12 gates, 12 flops
   * - 4, bank read data
     - tone and accumulator banks
     - 2.221
     - 1.066
     - 1.16 a partition
     - 6 gates, 2 flops
   * - 5, flush and differencing
     - flush and differencing
     - 3.438
     - 0.975
     - 2.46 a partition
     - 2 gates, and 4 address gates that replace 54 hold multiplexers
   * - input and readout registers
     - input, readout
     - 1.946
     - 0.806
     - 1.14 a partition
     - 3 gates

The lane saving is 1.54 mW a partition, against up to 3.7 mW estimated in
r40 from the share of owned blocks. The estimate took the lanes' whole
logic and register power to scale with the owned share, but the sample
register, the tone counter, the held sums and the control stages still run
for every tone. The lane's clock network still takes 0.6 to 0.7 mW, since
the sum words' gates and the held bank are shared by every tone.

The links rose by 0.04 mW and bank arbitration by 0.10 mW, with no change to
their RTL, because placement and the tree moved. The partition's spare cells
rose by 0.08 mW for the same reason. No clock gate of either level was found
never open or never closed in the workload.

.. list-table:: Clock gating
   :header-rows: 1

   * - level
     - flops behind a gate, 1.3 / 1.4
     - enabled and ungated, 1.3 / 1.4
     - their clock pins, 1.3 / 1.4 (mW)
   * - partition
     - 3,986 / 4,948 of 5,142 (96.2%)
     - 102 / 48
     - 0.44 / 0.21
   * - top, own cells
     - 4,946 / 6,824 of 8,161 (83.6%)
     - 1,378 / 566
     - 5.84 / 2.32

The bank accesses per cycle are those of release 1.3 in every count
(``runs/tables/sram_prd_ant_1_4.rst``), as the function requires.

Full load and idle
------------------

Two more cases from the model (``model/gen_power_cases.py``), generated
outside ``tests/cases`` and run by ``make power-cases``, give figures for the
integration notes without a goal (``runs/tables/power_cases_1_4.rst``, and
``runs/tables/power_cases_1_3.rst`` for release 1.3):

.. list-table:: Block power (mW)
   :header-rows: 1

   * - case
     - release 1.3
     - release 1.4
   * - workload (41 of 64 blocks owned)
     - 113.35
     - 76.64
   * - full load (every block owned)
     - 123.77
     - 95.01
   * - idle, frame strobe running, no slot enabled
     - 66.36
     - 29.05

The bench's workload test stops on a case with fewer than two batches, so
the idle case runs as ``+test=r4``, a plain pass offered as fast as it is
taken. Its links then take a burst in about 12 cycles against 130 at the
specified rate, so its figure is an upper bound. At full load the lane
measure saves nothing, and the block stays under the goal of 96.0 mW by
1.0 mW.

Not measured
------------

Glitch power is left out, as in sign-off. The saving of each measure is read
from units, not from one build per measure, so the figure of a unit holds
whatever placement and the clock tree moved there.
