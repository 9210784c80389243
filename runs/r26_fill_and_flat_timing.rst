r26: timing with fill, and flat timing against sign-off
=======================================================

Two figures of release 1.0 were open: under the grounded-fill bound the top
missed setup by 0.124 ns, and flat setup slack read 0.063 ns below the top's
sign-off figure.

Fill beside the 1.0 path
------------------------

The bound's worst path ran from ``u_combine.record_back[1]`` through the
record select, the register file's shared carrier port and its read select to
``u_regs.access_read_data[2]``. ``scripts/fill_beside.py`` reads the path
from the fill-timing report, the routes of its 37 nets from the final DEF and
the fill pieces from ``5_fill.txt``::

  fill_beside: layer        wire um  beside fill um  under or over fill um
  fill_beside: Metal2         331.4            71.2                   13.3
  fill_beside: Metal3         473.3            47.4                   97.7
  fill_beside: Metal4         333.3            55.5                   19.3
  fill_beside: Metal5        1880.4             2.0                  674.8
  fill_beside: TopMetal1      144.5             0.0                   15.7
  fill_beside: Metal5 wires under or over Metal4 fill: 202.0 um
  fill_beside: Metal5 wires under or over TopMetal1 fill: 472.8 um

The long nets run on Metal5, and the fill that reaches them is on the layers
above and below, not beside them. A wider Metal5 clearance would not help. A
trial fill run on the release 1.1 layout kept Metal4 and TopMetal1 fill
1.5 um clear of every Metal5 signal wire (wires narrower than 1 um, which
leaves out the straps)::

  fill: Metal4    drawn  10.7%, fill   8.5%, 11902 shapes, 5 s
  fill: TopMetal1 drawn   9.0%, fill   5.8%, 1217 shapes, 1 s

against 31.2% and 31.6% of fill without it. That leaves the top's own area
at 19.2% on Metal4 and 14.8% on TopMetal1, below the kit's 25% minimum for
Metal4 in any 800 um window and for TopMetal1 over the die. It was not taken
further, and the fill rule stays as it was.

The path was changed instead. The combiner loads the batch's carrier into
``back_carrier`` when the batch leaves idle, and its configuration fetch
reads that register (commit d7b3070). Synthesis then reports its latest path
in the CORDIC.

Flat timing against sign-off
----------------------------

On 1.0's top, sign-off's worst path (``record_back[0]`` to
``access_read_data[15]``, +0.1322 ns) and the flat run's
(``record_back[1]`` to ``access_read_data[2]``, +0.069 ns) differ, and the
launch clock of ``record_back[1]`` arrived 0.24 ns later in the flat run.
Timing the 1.0 top in the layout tool with sign-off's own slow SPEF read
+0.1319 ns, sign-off's figure, so the difference lay in the parasitics, not
in derates, clock arrivals or the partition's views. Against sign-off's SPEF
the flow's SPEF had:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - capacitance, sign-off over flow (median)
     - resistance, sign-off over flow (median)
   * - all with a capacitance over 1 fF
     - 37,185
     - 0.947
     - 1.004
   * - clock nets
     - 3,126
     - 0.907
     - 1.004

The flow's SPEF came from the layout tool's own extraction. OpenROAD's
extractor, run on 1.0's final DEF with the same rules, gave the same
capacitance and resistance as sign-off's SPEF on every one of 35,440 nets
compared. ``flow/lib/spef.tcl`` and the extraction of ``make fill-timing``
now run in OpenROAD on the final DEF (commit 1407980). The partition's
Liberty views are written from these SPEFs, so the top's layout changed too.

Hold
----

With the new partition views, sign-off's slack check on the top read setup
+0.445 ns and hold +0.121 ns at the fast corner, on ``apb_pwdata[16]`` to
``u_apb.pwdata_q[16]``, below 1.0's +0.132 ns. The top's hold repair margin
went from 0.10 to 0.15 ns (commit 6e6f294). The slack check then read setup
+0.233 ns and hold +0.148 ns.

Result
------

``make fill-timing`` on the release build (``make flow`` from an empty build
folder at commit c0ccd8c):

.. list-table::
   :header-rows: 1

   * - level, func slow setup
     - 1.0 without fill
     - 1.0 grounded fill
     - 1.1 without fill
     - 1.1 grounded fill
   * - ``prd_ant``
     - +0.379
     - +0.177
     - +0.490
     - +0.320
   * - ``prd_top``
     - +0.069
     - -0.124
     - +0.253
     - +0.058

The 1.0 figures come from the layout tool's extraction and the 1.1 figures
from OpenROAD's. The fill still takes 0.195 ns on the top's new worst path
(``back_carrier[0]`` through the carrier port's enable check to a slot
register's clock gate), which runs 2,761 um on Metal5 with 897 um of it under
TopMetal1 fill. Hold with fill and every other mode and corner keep positive
slack at both levels. Real fill floats and costs less than this bound, and
was not measured.
