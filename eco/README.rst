Release 1.3 sources
===================

Release 1.3 is a metal-only change on release 1.2's routed top, so release
1.2's ``rtl/``, ``tb/`` and ``tests/cases/`` stay as they are and ``make``
still rebuilds release 1.2 from them. Every 1.3 change to the RTL, the model,
the testbench and the test cases is in one patch, ``release_1_3.patch``.

``make source-1_3`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco13/src``, applies the patch there with ``patch -p1`` and no fuzz,
and writes ``build/eco13/design.json``, the top's design description with
every source in the copy and every bench run reading the copy's cases
(``+cases=build/eco13/src/tests/cases``). A hunk that does not apply stops
the build. The copy is made again whenever the patch or a copied file
changes.

.. list-table::
   :header-rows: 1

   * - make target
     - result
   * - ``source-1_3``
     - patched copy and its design description in ``build/eco13``
   * - ``synth-prd_top_1_3``
     - IHP netlist of the patched top, partition as a black box, in
       ``build/prd_top_1_3/synth.v`` (the reference of the equivalence check)
   * - ``sky130-ref-1_3``
     - sky130 reference netlist of release 1.3 in ``build/sky130_1_3/prd_top.v``
   * - ``trace-1_3``
     - trace runs of the patched bench on the sky130 and IHP netlists of
       release 1.3, compared in ``build/trace_1_3``

The IHP side of ``trace-1_3`` reads the change stage's routed top. Before
that exists, run it on the synthesized top with
``make trace-1_3 IHP_NETLISTS_1_3="build/prd_top_1_3/synth.v build/prd_ant/5_final.v"``.

The sign-off configuration of release 1.3 is ``signoff/prd_top_1_3.toml``.

Making the patch
----------------

The patch is the difference, over the four folders, of a tree that holds the
1.3 sources against the commit that holds the current release 1.2 sources,
now 17aa175. Whenever a commit changes release 1.2's ``rtl/``, ``tb/``,
``model/`` or ``tests/``, the patch is written again on that commit. To change
it, apply it with no fuzz in a fresh worktree of that commit, edit there, and
write it again:

.. code-block:: sh

   git worktree add --detach ../edit-1_3 17aa175
   cd ../edit-1_3 && patch -p1 -F0 < ../PROJECT/eco/release_1_3.patch
   # edit rtl/, tb/, model/, tests/ (cases through python3 -m model.gen_cases)
   git add -N rtl tb model tests
   git diff 17aa175 -- rtl tb model tests > ../PROJECT/eco/release_1_3.patch

``PROJECT`` stands for this checkout's folder.
