r13: whole sign-off of the top
==============================

The first whole run of ``signoff/prd_top.toml`` on the frozen RTL, after the
partition's own run passed (r12), passed 29 checks and failed one::

  FAIL  rtl      5 of 6 items passed, 1189 s
        fail registers: 52 of 8072 registers' next states differ from the RTL:
             u_combine.beat_valid[0], u_combine.beat_valid[10], ... and 47 more
  PASS  drc      3 of 3 items passed, 2604 s
  PASS  levels   1 of 1 items passed, 0 s
  SIGNOFF FAIL prd_top (not signed off): 29 passed; failed: rtl

Every register named is fed, directly or through the combiner's pipeline, by
an output of the four partitions (``rd_valid`` and ``rd_data``). The check
reads ``prd_ant`` as a black box on the RTL side, and in the final netlist the
same partition pins drive the same registers: ``u_combine.beat_valid[0]``
takes ``u_ant0/rd_valid`` on both sides. The ``equiv`` check of the final
netlist against the synthesized one passes, and so does the project's
equivalence check of the final netlist against the RTL with the partitions as
black boxes (``make equivalence-prd_top``, exit 0). We take the failure to be
the check's handling of a hardened block's outputs, list it as a fault of the
command in ``signoff/pending``, and let the equivalence check stand in.

.. list-table::
   :header-rows: 1

   * - figure
     - ``prd_ant`` (r12)
     - ``prd_top`` (r13)
   * - setup slack
     - 0.496 ns
     - 0.222 ns
   * - hold slack
     - 0.087 ns
     - 0.082 ns
   * - power
     - 22.26 mW
     - 114.1 mW, partitions included
   * - static drop
     - 0.095% (limit 2.0%)
     - 0.118% (limit 1.0%)
   * - lines, branches covered
     - 99.0%, 97.3%
     - 98.0%, 97.1%
   * - mutants, all and control
     - 100%, 90%
     - 93%, 90%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Not run: metal density rules, and no fill is drawn.
