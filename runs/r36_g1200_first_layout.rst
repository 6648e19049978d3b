=============================================================
r36: first release 3.0 layout, 2.0's netlist placed at 833 ps
=============================================================

The first of the levers that the plan orders: threshold swaps, sizing and
repair after the floorplan, on release 2.0's RTL and floorplan. The copy
``build/g1200/try1`` was made with ``scripts/lp_tree.sh build/g1200/try1 eco
lp g1200`` at commit a94ddac's content and built with ``make eco
ECO_HOLD_TARGET=12 THREADS=8``, the flow of 2.0 with the 833 ps constraints
and the shift budget on ``scan_en`` and ``test_mode``. Synthesis kept
2.0's script and 780 ps target. The constraints' other changes moved its
netlist a little: 104,219 cells and 20,915.0 um2 against 2.0's 104,696 and
20,970.6. The whole flow took about ten minutes::

    [INFO FLW-0960] Routed design: setup 15.3 ps (TNS 0.0) at SS, hold 14.0 ps (TNS 0.0) at FF and 34.3 ps at SS, 0 slew, 0 capacitance, 0 fanout violations.
    [INFO FLW-0961] ECO: nothing to repair.

The sign-off command's timing alone on that layout::

    signoff run signoff/kangaroo_csi_1200.toml -D tree=build/g1200/try1 -D layout=build/g1200/try1/build/flow/eco --only slack,electrical -j 4
    PASS  electrical   13 of 13 items passed, 523 s
    PASS  slack        36 of 36 items passed, 524 s
    figures: period_ns=0.833 setup_slack_ns=0.020309 hold_slack_ns=0.013131

Classes before and after
========================

The same timing script as r35 on the new layout. "ends" counts the
endpoints within 60 ps of failing after, "ends before" the failing ones of
r35; nothing fails after::

    start unit                         end unit              ends  ends before  worst before ps  worst ps
    u_report                           u_report              78    120          -144.9           15.3
    g_antenna.u_residual               g_antenna.u_residual  564   903          -144.5           15.7
    u_mgs                              u_mgs                 548   2216         -147.3           16.0
    g_lane.u_lane                      g_lane.u_lane         410   864          -145.1           17.4
    g_lane.u_inter_data_pipe.g_stages  g_lane.u_lane         73    235          -114.3           19.6
    u_select.g_chain                   u_select.g_chain      7     16           -108.2           25.2
    port:instance_id                   u_ingest              15    15           -60.7            35.6
    u_select                           u_select.g_chain      8     8            -103.6           36.5
    g_antenna.u_bank_pair              g_antenna.u_residual  43    125          -113.4           36.9
    port:rpt_tready                    u_report              3     38           -113.9           38.1
    u_select                           u_select              19    60           -54.4            44.1
    port:rst_n                         u_reset.u_sync        1     0            -                53.2
    u_report                           port:rpt_tvalid       1     0            -                58.0
    # 1770 endpoints in 13 classes                                                               

The residual multipliers close within their two stages, so the loop keeps
its read-to-write distance of 7 cycles (worst slack into each residual
register, ps):

.. list-table::
   :header-rows: 1

   * - Register
     - r35, 2.0 at 833 ps
     - r36
   * - ``s1_low``
     - -144.5
     - +20.6
   * - ``s1_high``
     - -141.4
     - +18.4
   * - ``s2_re``
     - -139.7
     - +29.8
   * - ``s2_im``
     - -139.9
     - +38.0
   * - ``rounded``
     - -100.3
     - +15.7

The running maximum (``u_select`` into ``running_power``) stays one
compare and select in one cycle, at +44.1 ps.

What the repair spent
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r29)
     - r36
   * - Starting utilization
     - 53.15%
     - 53.06%
   * - Cells
     - 118,373
     - 119,038
   * - SLVT, LVT, RVT share of cells
     - 6.4%, 17.5%, 76.0%
     - 17.7%, 22.7%, 59.6%
   * - Placed cell and memory area (flow report)
     - 23,966 um2
     - 24,173 um2
   * - Clock insertion at SS, TT, FF
     - 311.5, 233.7, 191.5 ps
     - 310.9, 234.3, 193.1 ps
   * - Chain banks' arrival against 2.0, worst at SS, TT, FF
     - -
     - 1.0, 0.8, 0.7 ps

Global routing left one track of overflow on one gcell edge, as in 2.0, and
detailed routing ended with no violations. The floorplan check first failed
on this placement, because repair put a ``CKINVDCx20`` on the ``scan_en``
tree and the check traced only cells named BUF, INV and HB, so 256 enables
read as unreached. The check now traces clock inverters too (commit
4ade4df), and the placement passes.

Decision
========

The flow's repair closes every class that r35 named with 2.0's RTL and
synthesis, at 17.7% SLVT and inside the utilization band, so release 3.0
has no RTL change and no added stage. The schedule, the update slot and the
bank assertion stay as in 2.0. The rest of release 3.0 is built on this
flow in ``build/g1200/tree``.
