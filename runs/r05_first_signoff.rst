=====================================
r05: first whole sign-off run
=====================================

The sign-off command ran in full (``-j 4``, about 35 minutes) on a copy of
the routed layout of r04. Every layout, deck, equivalence and electrical
check passed; those rows of ``signoff/pending`` had nothing left to cover.
Two checks failed on the design itself.

Crossings, functional mode::

    fail reset/rst_n: rst_n to u_reset.rst_root: stage 1 of 2 (u_reset.rst_root)
    must feed one flip-flop of its own clock and nothing else, and feeds
    u_reset.rst_leaf[0], u_reset.rst_leaf[10], u_reset.rst_leaf[11] and 15 more

The test-mode bypass of the reset synchronizer had been written as a
conditional. Synthesis keeps a conditional's rule for an unknown select, so
it built the bypass as an OA222 with the redundant term rst_n AND the
synchronizer's output. With test_mode held at 0 that term still joins the
pin to the root register of the reset tree, so the check saw the pin enter
the tree beside the synchronizer. The bypass terms now leave a module of
their own, which synthesis keeps apart, and are ORed in the reset tree; the
root register's input is a NOR of the two terms, and the pin's term is 0
with test_mode at 0. An attempt with kit cells in the RTL was dropped,
because the coverage build compiles the RTL alone and has no models for
them. The shift-mode crossing entry for rst_n matched nothing, since the
shift constraints time rst_n as a synchronous input, and was removed.

Hold in shift mode at all three corners::

    fail hold/shift/SS: -0.026893 ns, rst_n to u_reset.u_sync.sync_stage1$_DFF_P_/D;
    2 of 40302 endpoints miss

The flow's constraints took the functional false path on the hold of
rst_n, so the flow never repaired the pin's hold, while the shift mode times
rst_n as a synchronous input. The flow's constraints now keep that hold
check (the functional file skips the false path when the flow reads it).

A later check of the KLayout deck on the routing (r04) found 1,444 M6
maximum-width markers at the M5-to-M8 via stacks under the 1.6 um M8
straps; the stacks now keep at most six rows of cuts.

.. list-table::
   :header-rows: 1

   * - Item
     - r05
     - after the fixes (r06)
   * - crossings
     - 2 of 4 items
     - see r06
   * - shift-mode hold, worst
     - -26.9 ps at SS
     - see r06

Not checked in this run: the design's own figures that the command does not
measure (clock figures, scan shift, abutment), which the project's scripts
cover.
