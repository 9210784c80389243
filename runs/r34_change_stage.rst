r34: the release 1.3 change stage, from mapping to a clean route
==================================================================

Release 1.3 builds ``ANTENNA_MASK`` and ``REVISION`` 0x0103 from spare cells
on release 1.2's routed top (doc/eco.rst). This record covers the trial
mappings of ``flow/prd_top/change.tcl`` from commit eb441fc to the one that
release 1.3 uses, judged at global route and then on extracted parasitics,
and the partial sign-off runs on them. Every run read release 1.2's final top
from the release build, whose DEF and GDS equal ``runs/checksums_1_2.txt``.
The release sign-off is r35.

Slack at the points the change breaks into
------------------------------------------

Before the mapping was fixed, the slow-corner slack of release 1.2 at every
net that the change taps or splits was read from the release database with
its extracted SPEF (``reports/change_points.rpt``, first lines)::

  group_other _01437_ _23591_/Y 1.384
  pair_other _01432_ _23586_/Y 1.794
  perform net3018 rebuffer3018/Y 3.599
  read_next_0_old _19369_ _41520_/Y 1.202
  read_next_2_old _19430_ _41579_/Y 1.098
  error_next_n _22639_ _44777_/Y 1.672
  tag_match_0 _18492_ _40644_/X 3.499

The read data registers 0 to 3 and the refusal flag sit on the register
file's read paths, which end 1.1 to 1.7 ns from their 8 ns budget. The
links' tag compares and the mask flops' inputs have 3.5 ns or more. The
islands within reach were counted against the cells needed: islands 3 and 10
at the register file (15 combinational cells each, both on ``pclk`` for their
flops), islands 2 and 9 on ``clk`` 480 um west for the mask flops, islands 0,
1, 7 and 8 at the links. The change needs 36 cells.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - mapping
     - worst slack of the changed endpoints (ns)
     - finding
   * - read-back gates in island 10, decode of word 0x00B from three nets
       (``a[7:2]`` = 2, ``a[1:0]`` = 3, ``a[9:8]`` = 0)
     - +0.398 at global route (read bit 0)
     - The old input of read bit 0 is a weak OAI gate, and the 200 um from
       island 10 and back cost 0.95 ns.
   * - read-back in island 3 beside the registers, through AOI gates and
       inverters where there were enough, a mux2 and an XOR gate for the
       rest; decode and refusal in island 3 too
     - +0.758 at global route; the top's worst path +0.34 in the stage's
       own extraction (release 1.2: +0.62)
     - The tap on ``a[9:8]`` = 0 (``_01233_``, slack 0.503) put 50 fF on the
       top's critical path, ``u_apb.access_address[8]`` to
       ``u_regs.access_read_data[14]``.
   * - decode from two nets, ``group_other`` and ``pair_other``
       (``scripts/decode_nets.py``), one NOR gate
     - +0.30 on extracted SPEF (read bit 2); the top's critical path +0.435
     - Nothing of the change now loads the critical path's own nets. Sign-off
       read ``fanout`` 9 on ``rebuffer6068``, the reset net that both mask
       flops of island 9 had taken.
   * - the reset net must take both flops of an island under the fanout
       limit of 8 (island 9 now on ``net12740``, 53 um away)
     - as above
     - the mapping of release 1.3

Global route counts the change at once: the incremental route and the
estimate took seconds, and the detailed route of the 77 touched nets, 0.1%
of the top's, ended in two passes with no violation::

  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The antenna check found no violation, so no island diode is used.

Timing on extracted parasitics
------------------------------

The last mapping was timed at the slow corner with each build's own SPEF, in
one session a build, against release 1.2:

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.2 (ns)
     - release 1.3 (ns)
   * - ``u_regs.access_read_data[2]``
     - +1.098
     - +0.300
   * - ``u_regs.access_read_data[0]``
     - +1.202
     - +0.381
   * - ``u_regs.access_error``
     - +1.672
     - +0.429
   * - ``u_regs.access_read_data[14]`` (release 1.2's worst)
     - +0.503
     - +0.435
   * - ``u_regs.access_read_data[3]``
     - +1.266
     - +0.668
   * - ``u_regs.access_read_data[1]``
     - +1.351
     - +0.693
   * - worst hold
     - +0.152
     - +0.152

The read bits lose 0.6 to 0.8 ns each, the gate and the 120 to 150 um to
island 3 and back, and the refusal flag 1.24 ns, since its gate in island 3
is 170 um from the register. Read bits 5 and 6 lose 0.24 and 0.63 ns (to
+0.689 and +0.723) through the load that the decode puts on
``group_other`` and ``pair_other``. The mask flops' inputs keep +2.57 ns or
more, their resets +1.77 ns or more, and the links' sample registers +4.3 ns
or more.

Partial sign-off of the last trial
----------------------------------

``signoff run signoff/prd_top_1_3.toml --only equiv,structure,crossings,frozen,goals,rtl``
gave PASS for equivalence (the four mask flops matched to the resynthesized
``antenna_mask`` registers), structure, crossings, the rtl check (2 of 25,315
points on random cycles, as in release 1.2) and ``frozen``. The cell goals
passed (0 added, removed, moved and resized), and the other goals failed only
because the run had no bench. ``--only`` with the layout and timing groups
then passed every check but ``electrical`` (the fanout of ``rebuffer6068``
above), with setup +0.265 ns and hold +0.158 ns and 113.58 mW. The fix is the
last row of the table.

Base layers
-----------

``make change`` compares the filled GDS of release 1.3 below Metal1 with
release 1.2's::

  activ_check: layer 1/22, 3703 shapes in build/prd_top_1_3/5_final.gds, 3703 in build/prd_top/5_final.gds, 0 differing, 0.000 um2
  activ_check: 80411 placed cells and macros compared
  activ_check: PASS

and ``flow/lib/layer_diff.py`` lists the layers of the top's own drawing
that differ: Metal1 to Metal5 (8/0, 10/0, 30/0, 50/0, 67/0), Via1 to Via4
(19/0, 29/0, 49/0, 66/0) and the metal fill of Metal2 to Metal5 (10/22,
30/22, 50/22, 67/22), 13 of 27 layers. TopVia1, TopMetal1, TopVia2, TopMetal2,
Metal1's fill and every layer below Metal1 are the same. A respin of the top
would cut these 13 masks again.

Checks that were seen to fail
-----------------------------

* ``scripts/decode_nets.py --selftest`` removes the cells that drive the
  decode nets from a copy of the netlist and requires the search to fail.
* The change script stops on a query that finds nothing. It stopped on the
  first trials at a reset tree that started behind the scan bypass
  multiplexer (``no reset leaf for spare_2_flop_0``), on a revision tie cell
  that already drove a net, and on its own check that every tag-error gate
  still reads its compare through repeaters alone.

Not done
--------

* The other islands' read-back structures were not tried with the hold
  multiplexer's feedback input as insertion point, which would keep the gate
  off the read paths but depends on each bit's gate structure.
