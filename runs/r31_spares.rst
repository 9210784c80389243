r31: spare islands, spare pins, revision cells and base layers
==============================================================

Release 1.2 adds 12 spare islands to the partition and 16 to the top, four
spare inputs and outputs to the partition, the 32 revision cells of
``REVISION`` and an Activ fill that does not follow the routing (doc/eco.rst).
This record covers the trial layouts built on the way, from commit 89d8b1e
(RTL) to 738d655, and the partial sign-off runs on them. The release build
and its sign-off are r32.

Trial sign-off of the first layouts
-----------------------------------

The first layout with spares, on the partition RTL before its area recovery
(r29), went through the flow once the abstract and the routing stage were
mended. The abstract writer stopped on the spare cells' open outputs::

  ANN: Found 156 unannotated drivers.
   spare_0_a21oi_0/Y
  Error: abstract.tcl, 67 STA-0231

because the timer cannot report a net that a pin does not have (and the layout
tool's ``get_nets -of_objects`` returns ``NULL`` for it, not an empty list).
The abstract and flat timing now skip pins without a net. Two further stops
were the channel islands under the channels' partial blockage (DPL-0033, now a
gap in the blockage) and a diode for a spare-pin net that was already
dont_touch (ODB-0373, the diode step now lifts the flag for its connection).

``signoff run --only structure,equiv,rtl,placement,routing,antenna,grid,slack,electrical,constrained,clocks``
then failed on the spare pins alone::

  fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": spare_out[0], ...
  fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": spare_in[0], ...
  fail port_buffers: 4 ports meet logic with no buffer or pad between: spare_in[0], ...
  fail input_delay/func: 4 inputs have no set_input_delay: spare_in[0], ...
  fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_ant2/spare_out[2] 149.4 fF (at most 75)

The spare pins are constant and unread on purpose, so both are listed under
``[[allow]]`` with their reason. Each spare input now passes a port buffer,
and both directions get the partition's boundary budget. The capacitance
came from the partition's view, which gave each spare output the 90 fF of the
island's whole tie-low net as its own pin capacitance, plus up to 60 fF of
wire to the top's island. With the spare pins moved to the inner 30 um of the
pin field the top read 127 fF, and with an output buffer on each spare output
(tie-low cell, buffer, port) the check passed.

Timing of the trial layouts
---------------------------

The spares took their places before placement and moved the rest. Sign-off's
slack check on the trial layouts read:

.. list-table::
   :header-rows: 1

   * - layout
     - partition setup / hold (ns)
     - top setup / hold (ns)
   * - release 1.1 (r27)
     - +0.476 / +0.076
     - +0.233 / +0.148
   * - spares, top repaired to 0.3 on its routes, partition not
     - +0.333 / +0.071
     - +0.191 / +0.151
   * - both repaired on their routes, 0.55 and 0.5 (738d655)
     - +0.531 / +0.116
     - +0.462 / +0.158

The top's worst path ran from ``u_combine.preamble[4]`` through the register
file's shared carrier port to ``u_combine.word_data[10]``, from x = 2268 um west
to x = 477 um and back east to x = 2793 um, with four wires of 139 to 155 fF.
The routed repair had stopped at 0.43 ns in its own view, which reads such
wires lighter than sign-off's slow extraction. In the partition the worst
setup path became a lane's multiplier (``u_lane[1].u_core.sine[3]`` to
``term_re[12]``), and the worst hold the write data into tone bank 1. The
partition had no repair on its extracted routes until now. Both levels now
repair there, to 0.55 ns (partition) and 0.5 ns (top) in the repair's own
view, with the hold margins of the clock stage. That added 897 hold buffers
to the partition and 2,633 to the top.

Flat timing of the last trial (``make flat-timing``) read +0.503 ns setup
and +0.117 ns hold in functional mode, against +0.253 and +0.077 in release
1.1. The clock arrivals across the hierarchy spread over 0.435 ns at the slow
corner (0.408 in 1.1). The power check gave 22.38 mW for the partition and
24.06 mW for the top's own cells, about 113.6 mW for the block.

Base layers
-----------

``make activ-check`` strips a level's routing (its via instances and every
shape of its top cell), fills the rest again with ``flow/lib/fill.py`` and
compares every placed cell and every top-cell shape below Metal1 with the
release layout. On the trial layouts::

  activ_check: 64064 cells kept, 285298 via instances and 303809 shapes of the top cell removed
  activ_check: layer 1/22, 1670 shapes in build/prd_ant/5_final.gds, 1670 in build/prd_ant/activ/bare.gds, 0 differing, 0.000 um2
  activ_check: PASS

The top compared equal as well (3,703 shapes). The same check on release
1.1's partition, whose Activ fill also kept clear of the via instances,
fails::

  activ_check: layer 1/22, 1685 shapes in .../prd_ant/5_final.gds, 1670 in .../bare.gds, 1356 differing, 5420.039 um2
  activ_check: FAIL, the layers below Metal1 differ

The final DEF and GDS of release 1.1 were the same, byte for byte, in the
release build and in the two clean builds of ``make signoff`` (r27, r28), so
the flow repeats exactly at its pinned thread count. Release 1.2 records its
checksums in ``runs/checksums_1_2.txt`` and ``make checksums`` compares a
rebuild with them.

Checks that were seen to fail
-----------------------------

* ``scripts/check_floorplan.py --selftest`` removes one island cell and one
  revision cell from a copy of the placed top and catches both
  (``island spare_0 has no a21oi_0``, ``revision bit 0 has no sg13g2_tiehi``).
  The partition's floorplan check failed at 62.4% before the area recovery,
  against its new upper bound of 62.0%.
* ``scripts/chain_lengths.py`` stopped on a copy of the partition's netlist
  with one scan input cut (``chain 0: net ... reaches 0 scan stages after 620
  registers``).
* ``scripts/checksums.py`` failed on a record with one digit changed.

Not checked here
----------------

DRC, LVS, the bench on the netlists, coverage and mutants were left to the
release sign-off (r32). No metal-only change was made on these layouts.
