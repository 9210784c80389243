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
     - +0.65 / -0.45
     - +0.66 / -0.58
   * - clock tree and repair
     - +0.55 / +0.10
     - +0.35 / +0.15
   * - global route
     - +0.63 / +0.02
     - +0.46 / -0.00
   * - detailed route, repaired
     - +0.63 / +0.10
     - +0.46 / +0.14
   * - final
     - +0.63 / +0.11
     - +0.60 / +0.15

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
     - +1.60 ns
     - +0.88 ns
     - +0.90 ns
     - ``u_diff.step[0]`` to ``u_diff.g_pending[2].u_gate``, the issue decode
       of a new address gate beside its sinks
   * - ``prd_top``
     - +1.17 ns
     - +1.10 ns
     - +1.06 ns
     - ``u_apb.access_address[6]`` to a slot configuration gate of the
       register file (``u_regs.g_carrier[4].g_slot[0].g_gate[2]``), a gate
       of release 1.3

After the clock tree the partition's worst ten gating paths run from +0.88
to +3.44 ns (the three new address gates, the capture gates, the input's
two port-fed gates at +2.42 and +2.71 ns, the flush increment at +3.18 ns).
At the top every one of the ten worst is a slot configuration gate of release
1.3, from +1.10 ns, so every new gate there has more.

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
     - 1.715 / 1.713
     - 0.266 / 0.240
     - 4.07 / 2.71
     - 2,329 for 5,148 sinks
   * - ``prd_top``
     - 2.299 / 2.459
     - 0.248 / 0.291
     - 7.42 / 5.14
     - 3,415 on ``clk`` for 8,055 registers, latches and macros, the four
       partitions and 241 gates

The tree builder puts a subtree below each gate. In the partition it took the
gates into the tree at the same insertion delay, and the tree's own power fell
by a third, since the buffers below a closed gate stop too. At the top the
insertion delay rose by 0.16 ns and the skew by 43 ps, with 44 more gates
and their subtrees to balance against the partitions' pins, while the tree's
own power fell by 2.3 mW. Every setup and hold check still passes at
sign-off (+0.542 and +0.146 ns, r46).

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
     - 605,422 um2 (1.3: 603,854)
   * - ``prd_top``
     - 63.4% (64.0%)
     - 67.2%
     - 882,796 um2 (1.3: 868,579)

Other checks on the final layouts
---------------------------------

* ``make own-checks``: scan shift through 4 chains of 1,285 to 1,286
  registers a partition and 20 chains of 124 to 1,506 at the top; four-state
  reset with no unknown sample at either level; flat timing +0.554 ns setup
  at slow and +0.101 ns hold at fast in functional mode, +0.667 / +0.101 ns
  in shift mode.
* ``make spares``: 12 and 16 islands with every spare cell present; the top's
  32 revision cells read 0x0104 from their wiring, and the self-test catches
  a moved bit and a removed cell.
* ``make activ-check``: the Activ layer of each level equals that of the same
  layout filled without its routing (1,670 and 3,703 shapes).
* ``make fill-timing``: with every fill piece grounded, setup at slow is
  +0.271 ns in the partition and +0.330 ns at the top (release 1.3: +0.214
  and +0.366).
* ``make trace``: the sky130 reference (95,827 cells, 613 clock gates) and
  the IHP netlists give identical traces, 8 words at cycles 34,584 to 34,591.
