====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 30 ps of setup uncertainty; before the clock tree it uses
ideal clocks and placement parasitics. Routed runs are timed on extracted
parasitics, and their hold figure is at FF. Overflow counts the gcell edges
over the global router's adjusted capacity, and DRC the router's own
markers. Area is the placed standard-cell and memory area from the flow's
report. A dash stands where a run measured nothing of that kind.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - detailed placement
     - -76.4
     - -3,324.7
     - +21.6
     - not routed
     - not routed
     - 22,893
     - `r01_placed_baseline.rst`_
   * - r02
     - detailed placement
     - -12.7
     - -45.7
     - +13.8
     - not routed
     - not routed
     - 23,199
     - `r02_synthesis_margin.rst`_
   * - r03
     - routed, filled
     - +33.1
     - 0
     - +13.5 (FF)
     - 2 edges
     - 0
     - 23,963
     - `r03_clock_trunk.rst`_
   * - r04
     - routed, filled, ECO
     - +16.7
     - 0
     - +13.7 (FF)
     - 3 edges
     - 0
     - 23,821
     - `r04_routed_final.rst`_
   * - r05
     - whole sign-off run on r04's layout
     - +28.4
     - 0
     - -26.9 (shift, SS)
     - 3 edges
     - 0
     - 23,821
     - `r05_first_signoff.rst`_
   * - r06
     - routed, filled, ECO; whole sign-off run, SIGNOFF PASS
     - +31.0
     - 0
     - +6.2 (FF)
     - 3 edges
     - 0
     - 23,754
     - `r06_signoff.rst`_
   * - r07
     - 4:1 outline, routed, filled, ECO; sign-off layout and timing groups
     - +23.8
     - 0
     - +4.6 (FF)
     - 6 edges
     - 0
     - 23,604
     - `r07_outline_4to1.rst`_
   * - r08
     - whole sign-off run on r07's layout, recorded; SIGNOFF PASS
     - +23.8
     - 0
     - +4.6 (FF)
     - 6 edges
     - 0
     - 23,604
     - `r08_signoff_4to1.rst`_
   * - r09
     - ``make signoff`` from a clean checkout; SIGNOFF PASS, own checks pass
     - +23.8
     - 0
     - +4.6 (FF)
     - 6 edges
     - 0
     - 23,604
     - `r09_clean_signoff.rst`_
   * - r10
     - release bars on r09's build; SIGNOFF PASS
     - +23.8
     - 0
     - +4.6 (FF)
     - 6 edges
     - 0
     - 23,604
     - `r10_release.rst`_
   * - r11
     - release 1.0 whole sign-off run again, recorded; SIGNOFF PASS
     - +23.8
     - 0
     - +4.6 (FF)
     - 6 edges
     - 0
     - 23,604
     - `r11_record_1v0.rst`_
   * - r12
     - release 1.0 views timed alone and as two abutted instances
     - -
     - -
     - +13.76 (FF, registers); loss 0.05 at most
     - -
     - -
     - -
     - `r12_context_hold.rst`_
   * - r13
     - release 1.1 bench on the 1.0 RTL (fails) and on the 1.1 copy
     - -
     - -
     - -
     - -
     - -
     - -
     - `r13_reset_valid_bench.rst`_
   * - r14
     - release 1.1 ECO on r11's layout, four stage attempts; whole sign-off
       run, recorded; SIGNOFF PASS
     - +23.8
     - 0
     - +11.9 (FF)
     - none in the incremental routing
     - 0
     - 23,604
     - `r14_eco.rst`_
   * - r15
     - release 1.1 hand-off views, abutment with a SDC per corner
     - -
     - -
     - -
     - -
     - -
     - -
     - `r15_views_1v1.rst`_
   * - r16
     - lane regression and floorplan check of release 1.0
     - -
     - -
     - -
     - -
     - -
     - -
     - `r16_lanes_floorplan.rst`_
   * - r17
     - ``make signoff`` of both releases from a clean checkout; SIGNOFF PASS
       twice, own checks pass
     - +23.8
     - 0
     - +11.9 (FF, 1.1); +4.6 (1.0)
     - as r11 and r14
     - 0
     - 23,604
     - `r17_clean_signoff.rst`_
   * - r18
     - release bars on r17's ECO build; SIGNOFF PASS
     - +23.8
     - 0
     - +11.9 (FF)
     - as r14
     - 0
     - 23,604
     - `r18_release_eco.rst`_
   * - r19
     - timing of the release 1.1 arc from ``rst_n`` to ``rpt_tvalid``
     - +28.8 (arc)
     - -
     - -
     - as r14
     - -
     - 23,604
     - `r19_reset_arc.rst`_
   * - r20
     - ECO stages with their own result folders; release 1.1 rebuilt byte-equal
     - +19.7 (ECO's timing)
     - 0
     - +13.8 (FF, ECO's timing)
     - as r14
     - 0
     - 23,604
     - `r20_eco_stages.rst`_
   * - r21
     - gate-level reset case on the release 1.1 netlist with SDF
     - -
     - -
     - -
     - as r14
     - -
     - 23,604
     - `r21_gate_reset.rst`_
   * - r22
     - hand-off views of release 1.2; abutment, context hold, reset arc
     - -
     - -
     - +13.76 (FF, hand-off SPEF)
     - as r14
     - -
     - 23,604
     - `r22_views_1v2.rst`_
   * - r23
     - whole sign-off of release 1.2 with ``--record``; SIGNOFF PASS
     - +23.8
     - 0
     - +11.9 (FF)
     - as r14
     - 0
     - 23,604
     - `r23_record_eco.rst`_
   * - r24
     - release bars of release 1.2; SIGNOFF PASS
     - +23.8
     - 0
     - +11.9 (FF)
     - as r14
     - 0
     - 23,604
     - `r24_release_eco.rst`_
   * - r25
     - ``make signoff`` of release 1.2 from a clean checkout; both SIGNOFF PASS
     - +23.8
     - 0
     - +11.9 (FF)
     - as r14
     - 0
     - 23,604
     - `r25_clean_signoff.rst`_
   * - r26
     - power of release 1.1 by unit, clock and toggle rate
     - -
     - -
     - -
     - -
     - -
     - -
     - `r26_power_baseline.rst`_
   * - r27
     - release 2.0 gates proved against release 1.1; bench
     - -
     - -
     - -
     - -
     - -
     - -
     - `r27_lp_rtl.rst`_
   * - r28
     - first release 2.0 layout; power check alone
     - +19.3 (flow's timing)
     - 0
     - +17.2 (FF, flow's timing)
     - -
     - 0
     - -
     - `r28_lp_first_layout.rst`_
   * - r29
     - release 2.0 with release 1.1's chain banks; own checks of 2.0
     - +19.7 (flow's timing)
     - 0
     - +17.3 (FF, flow's timing)
     - -
     - 0
     - -
     - `r29_lp_chain_reference.rst`_
   * - r30
     - whole sign-off of release 2.0 with ``--record``; SIGNOFF PASS
     - +16.9
     - 0
     - +16.8 (FF)
     - -
     - 0
     - 23,935
     - `r30_record_lp.rst`_
   * - r31
     - release bars of release 2.0; SIGNOFF PASS
     - +16.9
     - 0
     - +16.8 (FF)
     - -
     - 0
     - 23,935
     - `r31_release_lp.rst`_
   * - r32
     - gate-level reset case on release 2.0; passed
     - -
     - -
     - -
     - -
     - -
     - -
     - `r32_gate_reset_2v0.rst`_
   * - r33
     - second bench for the survivors; mutant 101 of release 2.0 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - `r33_choice_bench.rst`_
   * - r34
     - ``make signoff`` of 1.0, 1.1 and 2.0 from a clean checkout; three SIGNOFF PASS
     - +16.9
     - 0
     - +16.8 (FF)
     - -
     - 0
     - 23,935
     - `r34_clean_signoff.rst`_
   * - r35
     - release 2.0's routed layout timed at 833 ps, no new layout
     - -147.3
     - -233,913
     - +17.3 (FF)
     - -
     - -
     - 23,966
     - `r35_speed_baseline.rst`_
   * - r36
     - first release 3.0 layout at 833 ps, routed; sign-off slack alone
     - +20.3
     - 0
     - +13.1 (FF)
     - 1
     - 0
     - 24,173
     - `r36_g1200_first_layout.rst`_
   * - r37
     - whole sign-off of release 3.0 with ``--record``; SIGNOFF PASS
     - +18.8
     - 0
     - +16.7 (FF)
     - -
     - 0
     - 24,157
     - `r37_record_1200.rst`_
   * - r38
     - release 3.0 built with its reset constraints; views and own checks
     - +11.8 (flow)
     - 0
     - +14.5 (FF, flow)
     - 1
     - 0
     - 24,157
     - `r38_g1200_checks.rst`_
   * - r39
     - ``make signoff`` of 1.0, 1.1, 2.0 and 3.0 with the release bars from a
       clean checkout, two lanes side by side; four SIGNOFF PASS
     - +18.8 (3.0)
     - 0
     - +16.7 (3.0, FF)
     - -
     - 0
     - 24,157 (3.0)
     - `r39_clean_signoff.rst`_
   * - r40
     - release 2.0 synthesized with every module kept: area by unit and
       the 4.0 levers (measurement only)
     - -
     - -
     - -
     - -
     - -
     - 20,880 (synthesis)
     - `r40_area_baseline.rst`_
   * - r41
     - release 4.0 pipeline stages from 2.0's routed timing; bench and
       regressions on the RTL (no layout)
     - -
     - -
     - -
     - -
     - -
     - 20,447 (synthesis)
     - `r41_area_pipes.rst`_
   * - r42
     - first release 4.0 layout at 388.8 x 97.2 um, routed, filled, ECO;
       own checks of 4.0
     - +23.2 (flow's timing)
     - 0
     - +17.2 (FF, flow's timing)
     - 1 edge
     - 0
     - 20,939
     - `r42_area_first_layout.rst`_
   * - r43
     - whole sign-off of release 4.0 with ``--record``; SIGNOFF PASS
     - +36.5
     - 0
     - +16.9 (FF)
     - as r42
     - 0
     - 20,939
     - `r43_record_area.rst`_
   * - r44
     - ``make signoff`` of 1.0, 1.1, 2.0, 3.0 and 4.0 with the release bars
       from a clean checkout, two lanes side by side; five SIGNOFF PASS in
       205 minutes
     - +36.5 (4.0)
     - 0
     - +16.9 (4.0, FF)
     - -
     - 0
     - 20,939 (4.0)
     - `r44_clean_signoff.rst`_
   * - r45
     - release 4.0 residual products on the lanes: area by unit, bench,
       proofs at N = 2 and 4 (no layout)
     - -
     - -
     - -
     - -
     - -
     - 19,764 (synthesis)
     - `r45_area_share.rst`_
   * - r46
     - release 4.0 working vector in the intermediate memory: area by unit,
       schedule, bench (no layout)
     - -
     - -
     - -
     - -
     - -
     - 20,417 (synthesis)
     - `r46_area_storage.rst`_
   * - r47
     - release 4.0 synthesized at high and medium effort; outline at high
       effort only
     - -
     - -
     - -
     - -
     - -
     - 18,377 (synthesis, high)
     - `r47_area_effort.rst`_
   * - r48
     - release bars of release 4.0 on the project's build; SIGNOFF PASS
     - +36.5
     - 0
     - +16.9 (FF)
     - -
     - 0
     - 20,939
     - `r48_release_area.rst`_
   * - r49
     - proofs of the synthesized netlists of 1.0, 2.0, 3.0 and 4.0 against
       their RTL; all equivalent
     - -
     - -
     - -
     - -
     - -
     - -
     - `r49_synth_equivalence.rst`_
   * - r50
     - whole-design proofs of release 4.0's surviving mutants; none proved,
       a wrong copy refuted
     - -
     - -
     - -
     - -
     - -
     - -
     - `r50_mutant_proofs.rst`_

.. _r01_placed_baseline.rst: r01_placed_baseline.rst
.. _r02_synthesis_margin.rst: r02_synthesis_margin.rst
.. _r03_clock_trunk.rst: r03_clock_trunk.rst
.. _r04_routed_final.rst: r04_routed_final.rst
.. _r05_first_signoff.rst: r05_first_signoff.rst
.. _r06_signoff.rst: r06_signoff.rst
.. _r07_outline_4to1.rst: r07_outline_4to1.rst
.. _r08_signoff_4to1.rst: r08_signoff_4to1.rst
.. _r09_clean_signoff.rst: r09_clean_signoff.rst
.. _r10_release.rst: r10_release.rst
.. _r11_record_1v0.rst: r11_record_1v0.rst
.. _r12_context_hold.rst: r12_context_hold.rst
.. _r13_reset_valid_bench.rst: r13_reset_valid_bench.rst
.. _r14_eco.rst: r14_eco.rst
.. _r15_views_1v1.rst: r15_views_1v1.rst
.. _r16_lanes_floorplan.rst: r16_lanes_floorplan.rst
.. _r17_clean_signoff.rst: r17_clean_signoff.rst
.. _r18_release_eco.rst: r18_release_eco.rst
.. _r19_reset_arc.rst: r19_reset_arc.rst
.. _r20_eco_stages.rst: r20_eco_stages.rst
.. _r21_gate_reset.rst: r21_gate_reset.rst
.. _r22_views_1v2.rst: r22_views_1v2.rst
.. _r23_record_eco.rst: r23_record_eco.rst
.. _r24_release_eco.rst: r24_release_eco.rst
.. _r25_clean_signoff.rst: r25_clean_signoff.rst
.. _r26_power_baseline.rst: r26_power_baseline.rst
.. _r27_lp_rtl.rst: r27_lp_rtl.rst
.. _r28_lp_first_layout.rst: r28_lp_first_layout.rst
.. _r29_lp_chain_reference.rst: r29_lp_chain_reference.rst
.. _r30_record_lp.rst: r30_record_lp.rst
.. _r31_release_lp.rst: r31_release_lp.rst
.. _r32_gate_reset_2v0.rst: r32_gate_reset_2v0.rst
.. _r33_choice_bench.rst: r33_choice_bench.rst
.. _r34_clean_signoff.rst: r34_clean_signoff.rst
.. _r35_speed_baseline.rst: r35_speed_baseline.rst
.. _r36_g1200_first_layout.rst: r36_g1200_first_layout.rst
.. _r37_record_1200.rst: r37_record_1200.rst
.. _r38_g1200_checks.rst: r38_g1200_checks.rst
.. _r39_clean_signoff.rst: r39_clean_signoff.rst
.. _r40_area_baseline.rst: r40_area_baseline.rst
.. _r41_area_pipes.rst: r41_area_pipes.rst
.. _r42_area_first_layout.rst: r42_area_first_layout.rst
.. _r43_record_area.rst: r43_record_area.rst
.. _r44_clean_signoff.rst: r44_clean_signoff.rst
.. _r45_area_share.rst: r45_area_share.rst
.. _r46_area_storage.rst: r46_area_storage.rst
.. _r47_area_effort.rst: r47_area_effort.rst
.. _r48_release_area.rst: r48_release_area.rst
.. _r49_synth_equivalence.rst: r49_synth_equivalence.rst
.. _r50_mutant_proofs.rst: r50_mutant_proofs.rst
