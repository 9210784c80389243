r25: the top's area back under 64%
==================================

Release 1.0 signed off with the top's standard cells at 65.4% of its own
rows at the floorplan (758,918 of 1,159,984 um2), against the 64% from which
the outline was derived (742,390 um2). Release 1.1 had to recover at least
16,528 um2 with the outline, rows, function, latency and SRAMs unchanged.

Where the area went
-------------------

``make area-table`` (``scripts/area_table.py``) splits the floorplan DEF's
standard cells by unit and cell class. The netlist is flat, so a register
belongs to the unit in its name, and a gate is shared equally among the units
of the registers, clock gates and ports that it feeds. The table of 1.0 is
``runs/tables/prd_top_area_1_0.rst``. Its main lines:

.. list-table::
   :header-rows: 1

   * - unit
     - area (um2)
     - share
     - of which
   * - ``u_regs``
     - 177,393
     - 23.4%
     - 137,169 in the 2,160 gated slot registers
   * - ``u_combine`` without the CORDICs
     - 97,190
     - 12.8%
     - 27,434 in the 16 occurrence records
   * - ``u_combine.u_inner_cordic``
     - 66,971
     - 8.8%
     - 26,875 in registers, 37,968 in gates
   * - ``u_combine.u_outer_cordic``
     - 63,467
     - 8.4%
     - 24,973 in registers, 36,397 in gates
   * - ``u_sched``
     - 105,560
     - 13.9%
     - 48,771 in the gated slot positions
   * - ``u_link``, four copies
     - 92,472
     - 12.2%
     - 24,386 in the sample pipeline
   * - all
     - 758,918
     - 100%
     - 523,707 (69.0%) in 8,246 flip-flops

Flip-flops are 69.0% of the area. Every IHP flip-flop has a reset pin, so a
register without a reset takes the same cell with the pin tied high, and
removing resets recovers no area here. The slot registers, positions and
records are the state that the specification asks for, and each is already
behind one clock gate per word with one shared read port. The two CORDICs
were the largest block of area that the function does not fix: each stage
kept a 16-bit angle word beside its 20-bit vector, and added a constant to
it in each of its two iterations.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - floorplan cell area (um2)
     - utilization
   * - 6bbd3c1
     - release 1.0
     - 758,918
     - 65.4%
   * - b0e164f
     - CORDIC stages carry one direction bit per iteration, and the phase is
       summed from them after the last stage
     - 735,928 (-22,990)
     - 63.4%
   * - d7b3070
     - the combiner loads the batch's carrier into a register before its
       configuration fetch (a timing change, see r26)
     - 736,476 (+548)
     - 63.5%

The CORDIC change removes 122 flip-flops (8,246 to 8,124) and the fourteen
angle adders of each CORDIC, and adds one sum of fourteen selected constants
at each output. The phase is bit-exact: 200,000 random and edge vectors gave
equal magnitude and phase against the previous module in a scratch
simulation, and the bench runs of both levels pass. Latency is unchanged,
since the stages are the same. ``make check-floorplan`` reads 63.5% at the
floorplan and 67.2% placed, where 1.0 read 70.0%. The table of release 1.1
is ``runs/tables/prd_top_area_1_1.rst``. There the CORDICs come to 105,439
um2, 24,999 less, while the rest of the combiner gains 2,852 um2, since the
gates of the final phase sums feed the turn registers and count with them.

A synthesis at a higher effort was also tried on the 1.0 RTL: 3,908 um2 less
at synthesis, not enough alone, and not taken. Aiming synthesis at area
gave the same netlist as the default setting.

Not checked here
----------------

The area split of the gates among units is an attribution by fan-out, not a
hierarchical synthesis. The four-state reset check and scan were read on the
final netlists of the release run (r27), not after each change.
