=====================================================
r22: hand-off views of release 1.2, ``rst_n`` included
=====================================================

The hand-off SDC writer left ``rst_n`` at 0 from the ``clk`` pin while it
moved every other port by the mean register arrival, and the budget
comparison exempted it. In the SS functional file of release 1.1 the arc
from ``rst_n`` to ``rpt_tvalid`` was left 970 - 191.9 = 778 ps, where the
block was closed to about 232 ps. The writer now moves ``rst_n`` like the
other inputs, and writes a bound that ignores clock latency and ends at a
moved output less that corner's arrival. The comparison covers every port
and bound, and a new check reads the arc from each corner's model (commits
47cc627, 16c7e8e, d70b667). The layout is release 1.1's (DEF MD5
940cca49…), so the models, SPEF, LEF, netlist and shift SDCs are
byte-equal to release 1.1's.

On the release 1.1 layout, in the project's build (commit d70b667)::

    make views abutment abutment-test context-hold reset-arc reset-arc-test

It took 5 min 33 s and passed (exit 0).

Hand-off SDC
============

Each functional file changed in two lines and its header:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rst_n`` input delay (ps)
     - Bound to ``rpt_tvalid`` (ps)
     - Left for the arc after 450 ps (ps)
   * - SS
     - 0 → 258.1
     - 970 → 711.9
     - 261.9
   * - TT
     - 0 → 194.6
     - 970 → 775.4
     - 325.4
   * - FF
     - 0 → 159.7
     - 970 → 810.3
     - 360.3

The comparison reads every delay and bound of each file::

    CHECK handoff_budgets PASS corner=ss mode=func arrival_ps=258.1 delays=14 delay_offset_ps=0.02 bounds=2 bound_offset_ps=0.02 ...
    CHECK handoff_budgets PASS corner=tt mode=func arrival_ps=194.6 delays=14 delay_offset_ps=0.03 bounds=2 bound_offset_ps=0.03 ...
    CHECK handoff_budgets PASS corner=ff mode=func arrival_ps=159.7 delays=14 delay_offset_ps=0.03 bounds=2 bound_offset_ps=0.03 ...

The shift files pass at 0.02 to 0.03 ps with no bound. On release 1.1's
functional files the comparison fails at every corner; the SS lines read::

    miss: set_input_delay -max 0 on [get_ports rst_n], expected 258.1 from the budget 0 and the arrival 258.1 ps
    miss: set_max_delay 970 from [get_ports rst_n] to [get_ports rpt_tvalid], expected 711.9 from the bound 970 and the arrival 258.1 ps
    CHECK handoff_budgets FAIL corner=ss mode=func arrival_ps=258.1 delays=14 delay_offset_ps=258.12 bounds=2 bound_offset_ps=258.12 ...

``tests/abutment`` keeps that failure: a copy of the new FF file with the
``rst_n`` line, and one with the bound, set back to release 1.1's values
each fail (``delay_offset_ps=159.73`` and ``bound_offset_ps=159.73``).

The 500 ps bound into the synchronizer stays as written. It reproduces the
block's bound in flat timing; against the models it reads 307.9 ps of slack
at SS against 59.4 ps flat, since the model's setup arc at ``rst_n``
already counts the clock insertion.

Models against flat timing
==========================

.. list-table::
   :header-rows: 1

   * - Corner
     - Chain paths, setup model / flat (ps)
     - Chain paths, hold model / flat (ps)
     - Difference (ps)
   * - SS
     - 612.5 / 613.1
     - 190.3 / 190.3
     - 0.7
   * - TT
     - 732.4 / 732.7
     - 116.8 / 116.8
     - 0.5
   * - FF
     - 798.8 / 799.0
     - 77.7 / 77.7
     - 0.3

The arc from ``rst_n`` to ``rpt_tvalid``, read from each model at the input
transition of the functional SDC's driving cell and 10 fF plus the pin's
2.68 fF, against flat timing of the netlist and that corner's SPEF::

    reset_arc corner=ss transition_ps=13.4/15.0 load_ff=10+2.68 rise_lib=200.3 rise_flat=200.2 fall_lib=202.5 fall_flat=202.4 diff_ps=0.1
    reset_arc corner=tt transition_ps=9.1/9.5 load_ff=10+2.68 rise_lib=137.1 rise_flat=137.0 fall_lib=138.1 fall_flat=138.0 diff_ps=0.1
    reset_arc corner=ff transition_ps=6.6/6.7 load_ff=10+2.68 rise_lib=101.5 rise_flat=101.4 fall_lib=102.0 fall_flat=101.9 diff_ps=0.1
    CHECK reset_arc PASS arc=rst_n->rpt_tvalid corners=ss,tt,ff diff_ps=0.1 limit_ps=10

Its test fails on models whose arc tables are scaled by 1.1 (20.3 ps off),
on models without the arc, on a missing corner and on a stopped timer. The
early arc is not compared, because the hold check from ``rst_n`` is false.

Hold in context
===============

Every endpoint's hold alone and in two abutted instances, now in both
modes, with the port nets read whole (worst register, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Alone / in the pair
     - Endpoint
     - Worst loss, registers and memories
   * - func, SS
     - 32.20 / 32.20
     - ``g_antenna[3].u_residual.s1_entry/D``
     - 0.04
   * - func, TT
     - 21.87 / 21.87
     - ``g_lane[2].u_lane.re_high[3]/SI``
     - 0.05
   * - func, FF
     - 13.76 / 13.76
     - ``u_select.running_port[0]/SI``
     - 0.02
   * - shift, SS
     - 32.20 / 32.20
     - ``g_antenna[3].u_residual.s1_entry/D``
     - 0.00
   * - shift, TT
     - 21.87 / 21.87
     - ``g_lane[2].u_lane.re_high[3]/SI``
     - 0.00
   * - shift, FF
     - 13.76 / 13.76
     - ``u_select.running_port[0]/SI``
     - 0.00

Port paths gain in the pair (-2.42, -1.44 and -0.93 ps at SS, TT and FF).
In shift mode 19,988 endpoints count as port paths, because every scan hop
starts from ``scan_en`` as a timed input there. These figures use the
hand-off SPEF; sign-off's own extraction puts the worst hold of release 1.1
at +11.9 ps on ``u_mgs.r_store[13][29]/SI`` (run r14), which reads 15.02 ps
alone and in the pair here.
