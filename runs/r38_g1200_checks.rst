=============================================
r38: release 3.0 layout, views and own checks
=============================================

``make g1200-layout THREADS=8`` built release 3.0 in ``build/g1200/tree``
from commit 1987fd6's content, with the reset constraints of
``g1200/reset.patch``. Synthesis read the new constraints, so its netlist
differs a little from run r36's (104,477 cells, 20,941.2 um2), and the flow
repaired the arc from ``rst_n`` to ``rpt_tvalid`` to its new bound. The
whole flow took four minutes::

    [INFO FLW-0960] Routed design: setup 11.9 ps (TNS 0.0) at SS, hold 0.9 ps (TNS 0.0) at FF and 7.2 ps at SS, ...
    [INFO FLW-0962] ECO: 2229 cells changed or added, 4084 nets routed again.
    [INFO FLW-0960] After the ECO: setup 11.8 ps (TNS 0.0) at SS, hold 14.5 ps (TNS 0.0) at FF and 27.3 ps at SS, ...

The final DEF has MD5 ``09680597c210cc898361d28fdd071947``. Then
``make g1200-views`` wrote the views at 833 ps and at 1.0 GHz, and
``make g1200-checks`` ran every own check of release 2.0 on 3.0. All
passed::

    CHECK vt_share PASS cells=121033 SLVT=17.6% LVT=21.4% RVT=60.9% limit_SLVT=28%
    CHECK clock PASS corner=ss insertion_ps=318.9 skew_ps=43.5 ... port_offset_ps=12.2 clock_slew_ps=62.5 gate_levels=1
    CHECK clock PASS corner=tt insertion_ps=240.9 skew_ps=35.1 ... port_offset_ps=10.3 clock_slew_ps=54.7 gate_levels=1
    CHECK clock PASS corner=ff insertion_ps=198.3 skew_ps=30.2 ... port_offset_ps=8.6 clock_slew_ps=51.3 gate_levels=1
    CHECK memory_slack PASS setup_ss_inputs_ps=332.6 setup_ss_outputs_ps=269.7 hold_ff_inputs_ps=22.7 hold_ff_outputs_ps=195.0 memories=10
    CHECK bump_sources PASS signoff/kangaroo_csi_1200.toml feeds 144 points on M9 straps ...
    CHECK scan_shift PASS chains=8 failed=0 lengths=2468,2468,2468,2468,2468,2468,2468,2468 bits=64
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=rtl
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=netlist
    CHECK abutment PASS corner=ss setup_model=361.1 setup_flat=361.7 hold_model=237.8 hold_flat=237.7 diff_ps=0.7
    CHECK abutment PASS corner=tt setup_model=513.1 setup_flat=513.5 hold_model=152.5 hold_flat=152.5 diff_ps=0.4
    CHECK abutment PASS corner=ff setup_model=595.9 setup_flat=596.2 hold_model=102.7 hold_flat=102.6 diff_ps=0.3
    CHECK reset_arc PASS arc=rst_n->rpt_tvalid corners=ss,tt,ff diff_ps=0.2 limit_ps=10
    CHECK lef_compare PASS macro=kangaroo_csi size_um=418.08x104.52 pins=199 shapes=332 differences=0
    CHECK chain_clock PASS corners=ss,tt,ff registers=140 worst_ps=1.9 limit_ps=10 ...
    TEST gate_reset PASS seconds=323

The hand-off SDCs of every mode and corner matched the block's budgets
within 0.05 ps, and the models matched flat timing within 0.8 ps. The
floorplan check (``scripts/check_floorplan.py`` on the tree's floorplan and
placed DEFs) passes with a starting utilization of 53.11%.

Drop-in checks
==============

.. list-table:: Chain paths of two abutted instances, models (flat), ps
   :header-rows: 1

   * - Pair and clock
     - Corner
     - Setup
     - Hold
   * - 3.0 beside 3.0, 833 ps
     - SS
     - 361.1 (361.7)
     - 237.8 (237.7)
   * - 3.0 beside 3.0, 833 ps
     - FF
     - 595.9 (596.2)
     - 102.7 (102.6)
   * - 3.0 west of 2.0, 1,000 ps
     - SS
     - 527.2 (527.9)
     - 241.6 (241.6)
   * - 3.0 west of 2.0, 1,000 ps
     - FF
     - 762.5 (762.8)
     - 105.2 (105.2)
   * - 2.0 west of 3.0, 1,000 ps
     - SS
     - 521.3 (522.0)
     - 232.3 (232.2)
   * - 2.0 west of 3.0, 1,000 ps
     - FF
     - 761.5 (761.8)
     - 100.7 (100.7)

TT passes too in all three pairs (within 0.5 ps). The mixed pairs read 3.0's
views written from release 2.0's constraints (``handoff_1000``). Context
costs at most 0.06 ps of hold on any register endpoint, in both modes and at
every corner; the worst hold in context is +17.18 ps at FF. The chain banks
arrive within 1.9, 1.1 and 0.9 ps of release 2.0's at SS, TT and FF.

Reset at 833 ps
===============

In the block's timing the arc from ``rst_n`` to ``rpt_tvalid``, counted
from the 200 ps input delay, is 88.2, 65.1 and 52.2 ps at SS, TT and FF
against its 153 ps bound (slack 64.8, 87.9 and 100.8 ps). The flow took it
from 149.3 ps at SS in run r36's layout, where nothing bounded it. The
models' arc is 83.2, 61.8 and 49.9 ps (falling, at the SDC's input
transition and 10 fF). The path into the synchronizer has 128.5, 183.5 and
214.0 ps of slack against its 500 ps bound.

.. list-table:: Gate-level reset case at 833 ps (``make g1200-gate-reset``)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - arc (falling), simulation and timer
     - 74.1 and 74.08 ps
     - 45.2 and 45.16 ps
   * - clocked points with the driver's delay up to 200 ps
     - 4 of 4, 78.9 ps to spare at 200 ps
     - 4 of 4, 107.8 ps to spare
   * - late window, predicted and found
     - 154.5 to 557.8, 220 to 520 ps
     - 73.5 to 529.2, 120 to 520 ps

Without the gate the case fails as it must (``rpt_tvalid`` high at the
packer's required time of cycle 0 from a driver delay of 20 ps), and the SDF
with a 900 ps setup time on the synchronizer stops on 13 timing-check
violations. The same test on release 2.0 at 1.0 GHz gave run r32's arc
(136.0 ps) and windows, with the clock now starting at 2 ns.

Not run here: the placed-netlist proof, which runs in ``make g1200-ci``.
Sign-off itself is run r37.
