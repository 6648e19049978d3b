============================================================
r15: release 1.1 hand-off views, corner SDCs, mean arrival
============================================================

The hand-off views were built from the release 1.1 ECO layout and its
patched constraints (the files of commit 7f7512f), and the abutment check, its tests and
the hold-in-context measurement ran on them::

    make views abutment abutment-test VIEWS_THREADS=4
    make context-hold VIEWS_THREADS=3

Every step passed. The views are the LEF, Liberty at SS, TT and FF, the
netlist, a SPEF per corner, the GDS and now six SDCs, one for each mode and
corner (``kangaroo_csi_func_ss.sdc`` and so on).

Hand-off SDC by corner
======================

Each file moves the block's budgets by its own corner's mean register
clock arrival. The check now times each corner with that corner's files,
in both modes, and compares every hand-off delay with the block budget
moved by the arrival it measures on the pair::

    CHECK handoff_budgets PASS corner=ss mode=func arrival_ps=258.1 delays=14 delay_offset_ps=0.02 ...
    CHECK handoff_budgets PASS corner=tt mode=func arrival_ps=194.6 delays=14 delay_offset_ps=0.03 ...
    CHECK handoff_budgets PASS corner=ff mode=func arrival_ps=159.7 delays=14 delay_offset_ps=0.03 ...
    CHECK abutment PASS corner=ss setup_model=612.5 setup_flat=613.1 hold_model=190.3 hold_flat=190.3 diff_ps=0.7

.. list-table:: Chain inputs, max / min at the clk pin (ps)
   :header-rows: 1

   * - Corner
     - Release 1.0, one file
     - Release 1.1, file of the corner
   * - SS
     - 509 / 259
     - 608.1 / 258.1
   * - TT
     - 509 / 259
     - 544.6 / 194.6
   * - FF
     - 509 / 259
     - 509.7 / 159.7

In the test the SS files stand in for the FF ones, and the check fails at
FF with every moved delay 98.4 ps off::

    ok: CHECK handoff_budgets FAIL corner=ff mode=shift arrival_ps=159.7 delays=4 delay_offset_ps=98.37 ...

Mean clock arrival
==================

Two figures were given for one layout. Both are the mean, over the 19,744
rising-edge registers, of the midpoint of early and late clock arrival;
they differ in where the edge starts.

* The model writer's session reads the functional constraints without
  ``set_driving_cell``, so the edge is ideal at the ``clk`` pin. Its log
  now prints the figure (``build/views/work/timing_ss.log``)::

      insertion: mean register clock arrival 258.12 ps after the edge at the clk pin

  with 194.63 ps at TT and 159.73 ps at FF.
* The clock check reads the functional constraints as they stand, whose
  BUFx4 driver on every input also drives ``clk``, so its arrivals count
  from that driver's input (``build/eco/checks``)::

      CHECK clock PASS corner=ss insertion_ps=310.8 skew_ps=36.7 ... mean_ps=267.0 port_offset_ps=11.6 clock_slew_ps=58.2
      CHECK clock PASS corner=tt insertion_ps=232.7 skew_ps=28.2 ... mean_ps=200.3 port_offset_ps=9.7 clock_slew_ps=49.5

  Run with the model's constraints instead, the check gives 258.2, 194.6
  and 159.7 ps, so the driver accounts for the whole difference (8.9, 5.7
  and 4.1 ps): about half is the buffer and half the slower edge into the
  root buffer.

The hand-off uses the first figure. The block's budgets count from a
register's arrival, so the driver in the block's constraints cancels out
of every budget, and the hand-off clock has no driver. The integration
notes give that definition, and say what the clock check's figure counts.
The clock tree is that of release 1.0, so both sets of figures are those
of release 1.0 too.

Hold in context
===============

With the port nets read whole, no endpoint of release 1.1 loses more than
0.05 ps in the pair at any corner, and the worst port path at FF is now
15.6 ps alone::

    CONTEXT hold corner=ff endpoints=40224 worst_alone=13.76 worst_context=13.76 loss_max=0.02 loss_p99=0.00 loss_min=-2.91
    CONTEXT hold corner=ff kind=port endpoints=137 worst_alone=15.57 worst_context=16.50 loss_max=-0.93 loss_p99=-0.93 loss_min=-68.40

Not covered: the shift-mode SDCs are compared with the budgets on the flat
pair only, since the models are written in functional mode.
