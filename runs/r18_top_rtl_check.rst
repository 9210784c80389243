r18: the top's rtl check read again
===================================

The ``rtl`` check of the top failed in r13 on 52 registers of the combiner,
and the row in ``signoff/pending`` put that down to the check. We ran the check
alone on the same layout (``signoff run signoff/prd_top.toml --only rtl``) and
read its folder::

  OPEN  rtl      5 of 6 items passed, 525 s
        fail registers: 52 of 8072 registers' next states differ from the RTL:
             u_combine.beat_valid[0], u_combine.beat_valid[10], ... and 47 more
        note: 20 registers of the RTL have no partner: u_combine.detections[0],
             u_combine.detections[5], ... and 15 more

``points.txt`` lists 52 registers as differing (``u_combine.beat_valid[0..10]``,
``record_back``, ``back_state``, ``word_data``, ``word_first``, ``word_last``
and ``word_valid``), 115 data registers of the antenna sums and CORDICs as
undecided, and ``u_combine.detections[0..17]`` and two CORDIC bits as present
in the RTL only. The SAT step found no counterexample (``abc.cases`` holds only
its end marker), and the check writes no trace of its random runs, so the
values that each side gave to ``u_ant0`` ``rd_valid`` and ``rd_data`` in the
failing run cannot be read from the folder.

How each side reads the partition:

* RTL side. The check's read script passes ``--blackboxed-module prd_ant``, and
  the design it builds holds ``prd_ant`` as a module with the ``blackbox``
  attribute. ``u_ant0`` is a cell of it, and its ``rd_valid`` output drives the
  D input of the register that stands for element 0 of the combiner's
  ``logic beat_valid [RESULT_STAGE + 1]``. In that reading the element is bit
  10 of the flat net ``u_combine.beat_valid``, so the check calls it
  ``u_combine.beat_valid[10]``.
* Netlist side. The final netlist has no module ``prd_ant``, so the
  partition's pin directions come from its Liberty view (``rd_valid`` is an
  output). ``u_ant0`` ``rd_valid`` drives net ``_00278_``, which goes to an
  antenna diode and to the D input of ``u_combine.beat_valid[0]``, the
  register of element 0, named by its element.

Both sides therefore take the partition as a black box and wire the same pin to
the same register, but the two readings number the unpacked array in opposite
orders. The check pairs ``beat_valid[10]`` of the RTL (element 0) with
``beat_valid[10]`` of the netlist (element 10), whose next states differ, and
everything that the valid pipeline controls differs after it. The 18 bits of
``logic [5:0] detections [SLOTS]`` are read as one flat vector on the RTL side
and as ``detections[s][b]`` in the netlist, so they find no partner. The
packed array ``job_done_q``, fed by the partitions' ``job_done`` in the same
way, is proved equal. The 'tool:' reason of the pending row was therefore
wrong: the cause lies in the project's RTL, which declares these registers as
unpacked arrays.

Fix: the combiner declares ``beat_valid`` and ``detections`` as packed arrays,
which both readings name alike. This is an RTL change after the freeze, made
with the change for review finding S3 in the same unit.

After the change
----------------

The combiner and the report unit were changed as described, together with the
balance table of review finding S3. The top was laid out again from that RTL
and the check run on its final netlist (``signoff run signoff/prd_top.toml
--only rtl,equiv,size,structure,frozen``, commit 412634a):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 15 s
   PASS  rtl          6 of 6 items passed, 145 s
           note: nothing fails under the pending row prd_top:rtl:registers in signoff 1.6d: remove the row if its fault is mended
   figures: synth_cells=32078

The pending row ``prd_top:rtl:registers`` was removed. The synthesized top has
32,078 cells, against 31,088 before the change.
