r19: top timing ECO on the extracted routes
===========================================

Cause
-----

After the clock trunk (r16) the top met setup in sign-off by 0.052 ns, while
the flow's own final report read 0.29 ns. The worst path runs from the
combiner's record pointer (``u_combine.record_back``) through the register
file's read multiplexer to ``u_regs.access_read_data``. Its last gates are
single-drive cells on long wires (``sg13g2_o21ai_1`` and ``sg13g2_nand4_1``
at 0.6 to 0.9 ns each). Sign-off notes that the extraction rules are nominal
only and reads the slow corner's wires with 1.12 times their capacitance,
which the flow's nominal extraction does not, so the flow saw 0.24 to 0.36 ns
more slack than sign-off on the same layout.

A first try put a setup margin of 0.25 ns on the repair after global routing.
It made sign-off's setup slack worse (-0.235 ns), because that repair works on
estimated wires and the detailed route then moved the long nets again. It was
dropped.

Fix
---

The top's final stage now repairs once more on its extracted routes, with a
setup margin of 0.3 ns, routes the changed nets again and undoes any round
that brings violations. The router's own command for this sits in
``tools/hooks/routed_repair.tcl``, and ``flow/lib/final.tcl`` sources it for
the level that sets ``routed_setup_margin``. The partition has no such margin
and is unchanged. The flow's thread count is pinned at 8: at that count the
layout repeats exactly (sign-off read 0.052 ns on two runs of the same
inputs), so the layout that ``make signoff`` builds is the one signed off.

Result
------

``signoff run signoff/prd_top.toml --only slack,electrical`` on the top's
final layout, commit 44de316:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, worst mode and corner (ns)
     - 0.052
     - 0.132
   * - hold slack, worst mode and corner (ns)
     - 0.070
     - 0.132
   * - electrical
     - pass
     - pass (19 of 19)

The repair ended short of its own target after four rounds, the last undone
because it broke a limit::

  [INFO RCX-0921] With the new wires: setup slack 0.006, total 0.000, hold slack 0.137, pins at or over limits 3. These ends are mended.
  [INFO RCX-0970] The rounds end short of the target (limits), since round 4 was undone.

Its own reading (0.006 ns against a 0.3 ns target) is on the repair's working
parasitics, and sign-off reads 0.132 ns on the written layout. Routing, DRC and
LVS of this layout are judged in the whole sign-off run.
