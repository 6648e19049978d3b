=====================================================
r35: release 2.0's routed layout timed at 833 ps (K1)
=====================================================

The baseline of the 1.2 GHz grade. Release 2.0's final layout
(``build/lp/tree/build/flow/eco``, DEF MD5 4d492ab8...) was timed at SS with
its own SPEF and functional constraints, with only the period of ``clk``
changed, by ``scripts/speed_grade/path_classes.tcl``. No new layout was
made. A class is the pair of units that hold a path's start and end, and the
table gives the worst path of each with its depth in cells and its cell and
wire delay (``scripts/speed_grade/class_table.py``).

At 1,000 ps
===========

The worst register-to-register path of 2.0 has +19.7 ps, a first multiplier
stage of the MGS unit. The README's +16.9 ps is the ``rst_n`` wire into the
synchronizer, a 500 ps bound. Endpoints within 50 ps of failing::

    start unit                    end unit              ends  worst ps  cells  cell ps  wire ps
    u_mgs                         u_mgs                 140   19.7      26     751      17
    g_lane.u_lane                 g_lane.u_lane         80    21.9      24     772      6
    u_report                      u_report              17    22.1      20     770      3
    g_antenna.u_residual          g_antenna.u_residual  100   22.5      21     847      11
    port:rst_n                    u_reset.u_sync        1     24.6      4      146      2
    # 338 endpoints in 5 classes                                                        

At 833 ps
=========

4,606 endpoints fail, worst -147.3 ps, TNS -233.9 ns::

    start unit                         end unit               ends  worst ps  cells  cell ps  wire ps
    u_mgs                              u_mgs                  2216  -147.3    26     751      17
    g_lane.u_lane                      g_lane.u_lane          864   -145.1    24     772      6
    u_report                           u_report               120   -144.9    20     770      3
    g_antenna.u_residual               g_antenna.u_residual   903   -144.5    21     847      11
    g_lane.u_inter_data_pipe.g_stages  g_lane.u_lane          235   -114.3    19     744      5
    port:rpt_tready                    u_report               38    -113.9    9      380      7
    g_antenna.u_bank_pair              g_antenna.u_residual   125   -113.4    15     759      9
    u_select.g_chain                   u_select.g_chain       16    -108.2    26     749      3
    u_select                           u_select.g_chain       8     -103.6    26     738      2
    port:instance_id                   u_ingest               15    -60.7     7      269      4
    u_select                           u_select               60    -54.4     19     740      15
    g_antenna.u_bank_pair              g_antenna.u_bank_pair  3     -12.7     13     668      13
    g_antenna.u_bank_pair              port:scan_out          1     -10.2     3      177      16
    u_select                           port:scan_out          1     -7.7      2      125      38
    u_ingest                           u_ingest               1     -2.4      16     661      12
    # 4606 endpoints in 15 classes                                                            

Every arithmetic class misses by 140 to 147 ps: the first and second
multiplier stages of the MGS unit, the lanes' multiply-accumulate and
rounding, the report's power stage and the residual multipliers. They were
all synthesized to the same 780 ps target, so they come out balanced. Their
worst paths are 20 to 27 cells deep with 750 to 850 ps of cell delay and
less than 20 ps of wire, so the miss is logic, not placement. The ports that
miss are ``rpt_tready`` into the report FIFO's count (-113.9 ps, nine cells
after the 450 ps budget), the ``instance_id`` straps (-60.7 ps) and two
``scan_out`` pins (-10.2 ps).

The worst path of the MGS class is already mostly SLVT and LVT. Its launch
register is an RVT scan flop (109.5 ps clock to output at 3.2 fF), and its
clock arrives 40 ps after the capture register's. Replacing cells in place
without resizing, on the same layout, gave:

.. list-table:: Threshold swaps in place, no resizing (SS, 833 ps)
   :header-rows: 1

   * - Cells swapped
     - Worst (ps)
     - TNS (ns)
   * - none
     - -147.3
     - -233.9
   * - RVT flops to LVT
     - -140.1
     - -178.9
   * - all flops to SLVT
     - -135.6
     - -143.0
   * - all RVT logic and flops to LVT
     - -136.5
     - -91.4
   * - every cell but the clock tree to SLVT
     - -56.9
     - -4.2

Even all-SLVT, far past the 28% limit, leaves 57 ps, so thresholds alone
cannot close the grade on this sizing. The flow's repair after the floorplan
can also size, buffer and rebuild, which these swaps leave out.

Hold and area
=============

Hold does not follow the period. At FF the worst hold of 2.0 is +17.3 ps
(scan hops inside the bank pairs and lanes), and its sign-off figure is
+16.8 ps (r30). The starting utilization of 2.0 on its core is 53.15%
(``scripts/check_floorplan.py`` on its floorplan DEF), which leaves
0.35 points, about 148 um2, below the 53.5% edge of the band.

Synthesis targets
=================

Synthesis runs of 2.0's RTL at tighter targets (effort medium unless noted)
gave, by the synthesis tool's own layout estimate:

.. list-table::
   :header-rows: 1

   * - Target (ps)
     - Cell area (um2)
     - Estimated period (ps)
   * - 780 (2.0)
     - 20,970.6
     - 859
   * - 700
     - 20,988.2
     - 864
   * - 650
     - 21,050.1
     - 835
   * - 613
     - 20,876.6
     - 917
   * - 780, effort high
     - 20,675.8
     - 826

Below about 650 ps the target is out of reach and synthesis relaxes the
whole clock, so a tighter target buys little period, and an effort-high
netlist is 295 um2 smaller, which drops the starting utilization out of the
band below. The decision was to keep 2.0's synthesis and RTL and let the
flow's placement and repair at 833 ps take the classes first (r36).
