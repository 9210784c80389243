r44: layout of release 1.4 at both levels
=========================================

Both levels were laid out from the frozen 1.4 RTL with the outlines, ports,
pin positions, partition placement, channels, grid, layers, SRAM places and
spare islands of release 1.3, and with the flow's settings unchanged (``make
flow FLOW_THREADS=8``). The only flow change is a report of the worst setup
paths into the clock gates' enables at every stage (``reports/*_gating.rpt``).
Before the 1.4 top RTL existed, the 1.4 partition was tried under release
1.3's top, which routed with +0.57 ns of setup and +0.15 ns of hold at the
final stage.

The first full layout let the pin placer place the ports, and it moved them
within their fields with the new netlists: the partition's
``cfg_product_shift`` by 64 um and the top's sample ports by up to 150 um,
which the regenerated pin tables of the integration notes showed. The
floorplans now place every signal pin from a list generated from release
1.2's final DEF (``scripts/pin_positions.py``), which release 1.3 kept, and
``make pin-check`` compares the final layouts with it. The script stops on a
file without units (``pin_positions: no UNITS DISTANCE MICRONS``), and
``make pin-check`` fails with one pin of the list moved (``pin-check: prd_top
pins differ from release 1.3``). The figures below are those of the pinned
layouts, which the records r46 judged. The pin tables of the integration
notes come out unchanged.

Stages
------

Worst slack in ns from the stage reports, slow corner for setup and fast for
hold, with the router's own parasitics. No stage left an overflow or a
routing violation, and the router found no antenna violation.

.. list-table::
   :header-rows: 1

   * - stage
     - ``prd_ant`` setup / hold
     - ``prd_top`` setup / hold
   * - placement (ideal clocks)
     - +0.55 / -0.46
     - +0.31 / -0.51
   * - clock tree and repair
     - +0.59 / +0.10
     - +0.22 / +0.15
   * - global route
     - +0.60 / -0.11
     - +0.47 / -0.03
   * - detailed route, repaired
     - +0.60 / +0.10
     - +0.47 / +0.14
   * - final
     - +0.60 / +0.11
     - +0.56 / +0.15

Clock gating paths
------------------

The worst enable of any gate, slow corner, against the gate's own clock edge
with the 240 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - level
     - placement
     - after the clock tree
     - final
     - worst path after the clock tree
   * - ``prd_ant``
     - +1.53 ns
     - +0.97 ns
     - +1.07 ns
     - ``u_diff.step[0]`` to ``u_diff.g_pending[2].u_gate``, the issue decode
       of a new address gate beside its sinks
   * - ``prd_top``
     - +1.24 ns
     - +1.16 ns
     - +1.19 ns
     - ``u_apb.access_address[3]`` to a slot configuration gate of the
       register file (``u_regs.g_carrier[0].g_slot[0].g_gate[2]``), a gate
       of release 1.3

After the clock tree the partition's worst ten gating paths run from +0.97
to +3.42 ns (the three new address gates, the capture gates, the input's
two port-fed gates at +2.41 and +2.77 ns, the flush increment at +3.42 ns).
At the top every one of the ten worst is a slot configuration gate of release
1.3, from +1.16 ns, so every new gate there has more.

Clock trees against release 1.3
-------------------------------

Sign-off's figures at the slow corner (``clock_latency_ns``,
``clock_skew_ns``) and the clock network's power at the typical corner
(``clock_power_mw``, the tree's buffers and gates alone).

.. list-table::
   :header-rows: 1

   * - level
     - insertion delay 1.3 / 1.4 (ns)
     - skew 1.3 / 1.4 (ns)
     - tree power 1.3 / 1.4 (mW)
     - clock buffers 1.4
   * - ``prd_ant``
     - 1.715 / 1.658
     - 0.266 / 0.290
     - 4.07 / 2.71
     - 2,368 for 5,148 sinks
   * - ``prd_top``
     - 2.299 / 2.366
     - 0.248 / 0.271
     - 7.42 / 4.84
     - 3,262 on ``clk`` for 8,055 registers, latches and macros, the four
       partitions and 241 gates

The tree builder puts a subtree below each gate. In the partition the
insertion delay fell by 57 ps and the skew rose by 24 ps with the gates in
the tree, and the tree's own power fell by a third, since the buffers below a
closed gate stop too. At the top the insertion delay rose by 67 ps and the
skew by 23 ps, with 44 more gates and their subtrees to balance against the
partitions' pins, while the tree's own power fell by 2.6 mW. Every setup and
hold check passes at sign-off (+0.512 and +0.143 ns at the top, r46).

Area and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - floorplan, spares counted (limit)
     - placed
     - cell area at sign-off
   * - ``prd_ant``
     - 61.97% (62.0%)
     - 64.9%
     - 609,161 um2 (1.3: 603,854)
   * - ``prd_top``
     - 63.4% (64.0%)
     - 67.5%
     - 879,271 um2 (1.3: 868,579)

Other checks on the final layouts
---------------------------------

* ``make own-checks``: scan shift through 4 chains of 1,285 to 1,286
  registers a partition and 20 chains of 124 to 1,506 at the top; four-state
  reset with no unknown sample at either level; flat timing +0.524 ns setup
  at slow and +0.102 ns hold at fast in functional mode, +0.732 / +0.102 ns
  in shift mode.
* ``make spares``: 12 and 16 islands with every spare cell present; the top's
  32 revision cells read 0x0104 from their wiring, and the self-test catches
  a moved bit and a removed cell.
* ``make activ-check``: the Activ layer of each level equals that of the same
  layout filled without its routing (1,670 and 3,703 shapes).
* ``make fill-timing``: with every fill piece grounded, setup at slow is
  +0.343 ns in the partition and +0.368 ns at the top (release 1.3: +0.214
  and +0.366).
* ``make pin-check``: 218 partition and 318 top signal pins where release
  1.3 has them.
* ``make trace``: the sky130 reference (95,827 cells, 613 clock gates) and
  the IHP netlists give identical traces, 8 words at cycles 34,584 to 34,591.
