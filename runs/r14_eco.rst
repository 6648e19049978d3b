==================================================
r14: release 1.1 ECO, its stage and its sign-off
==================================================

The ECO stage (``make eco-layout``, ``eco/layout.tcl``) starts from the
routed release 1.0 database, whose own timing reads setup +19.7 ps at SS and
hold +4.9 ps at FF, with one endpoint under 12 ps at FF (``scan_in[1]`` into
``g_antenna[1].u_residual.q_now[23]``). It took four attempts, each about
four minutes to GDS.

ECO stage
=========

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it did
     - Result
   * - 1
     - gate fed from the ``rst_n`` input buffer's net, hold repair to 12 ps
       with the timer's default padding
     - 3 + 398 cells: the repair also padded 284 endpoints that met the
       target "too narrowly" and resized 265 cells; setup -431.2 ps on the
       new arc
   * - 2
     - same edit, repair limited to the ends under the target
       (``-hold_missed_only``)
     - nothing repaired: after ``estimate_parasitics -global_routing`` the
       repair timed global-route estimates, on which no end was under 12 ps
   * - 3
     - a BUFx4 beside the ``rst_n`` input buffer drives the gate; the arc
       bounded at 970 ps; hold repaired before the edit, on the extracted
       parasitics
     - 3 cells added (gate, buffer, one hold buffer), 6 nets routed again,
       0 start cells moved; setup +19.7 ps, hold +13.8 ps at FF in the
       ECO's timing
   * - 4
     - attempt 3 under partial sign-off (``--only frozen,equiv,rtl,...``)
     - all passed but ``frozen``, whose exception for filler cells matched
       no change and was removed

The -431.2 ps of attempt 1 came from the first bound: ``set_max_delay 500
-from rst_n`` also covered the new arc, and the timer subtracts the 450 ps
output delay from a path delay bound, so the arc had 50 ps from the launch
edge. The arc got its own bound (specification, section Release 1.1 ECO).
In the same attempt the gate's 100 um wire hung on the ``rst_n`` input
buffer, whose delay grew from 34 to 70 ps, and the path into the reset
synchronizer missed its bound by 28.7 ps; the added buffer took that load
off::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_reset.u_sync.sync_stage1$_DFF_P_
     3   14.7  118.7   70.4  358.3 ^ input419/Y (BUFx2_ASAP7_75t_R)
                            -28.7   slack (VIOLATED)

Attempt 3 is the committed stage. Its log ends::

    [INFO FLW-0977] ECO: 0 cells of the start database moved.
    [INFO FLW-0976] ECO: 3 cells changed or added, 6 nets routed again.
    [INFO FLW-0970] After the ECO: setup 19.7 ps at SS, hold 13.8 ps at FF and 32.2 ps at SS, 0 slew, 0 capacitance, 0 fanout violations.

Recorded sign-off
=================

The ECO's configuration ran whole with ``--record`` on a copy of the stage's
layout (commit 08d439e)::

    signoff run signoff/kangaroo_csi_eco.toml --record -j 4 --out build/signoff/r14_record_eco \
        -D layout=build/snap/r14_eco

It took 47 minutes and ended::

    PASS  frozen       6 of 6 items passed, 285 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kangaroo_csi-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.0 (r11) against release 1.1 (r14)
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - setup, worst of both modes and three corners
     - +23.8 ps (functional, SS)
     - +23.8 ps (functional, SS), the same path
   * - hold, worst of both modes and three corners
     - +4.6 ps (FF, ``scan_in[1]`` to ``q_now[23]``)
     - +11.9 ps (FF, the scan hop ``u_mgs.r_operand[22]`` to
       ``r_store[13][29]``)
   * - hold at SS and TT
     - +25.5 and +15.6 ps
     - +31.6 and +21.6 ps
   * - setup in shift mode
     - +6.53 ns
     - +3.77 ns, on the new arc from ``rst_n`` to ``rpt_tvalid`` under
       the 3 ns budgets of each side
   * - arc from ``rst_n`` to ``rpt_tvalid`` at SS, TT, FF
     - none
     - 202, 138 and 102 ps
   * - cells placed; added, moved, removed, resized
     - 114,800
     - 114,803; 3, 0, 0, 0
   * - exceptions, excepted endpoints
     - 5, 4
     - 6, 7
   * - IR drop VDD, VSS (estimate)
     - 1.00%, 1.02%
     - 1.00%, 1.02%
   * - power (estimate)
     - 57.5 mW
     - 57.5 mW
   * - coverage, mutants
     - 99.0%, 97.9%; 27 of 30, 19 of 20
     - 99.0%, 97.9%; 27 of 30, 19 of 20

The worst hold path is a scan hop that both releases share; the ECO's own
timing puts it at 13.8 ps or more, sign-off at 11.9 ps. ``equiv`` proved
every register and output of the final netlist equal to the synthesized
ECO RTL. ``rtl`` proved 17,539 of 19,843 registers' next states and every
output, and left 2,304 registers to 64 random runs of 20,000 cycles
(``rtl/points.txt``): 1,072 first-stage registers of the split multipliers
(``s1_low`` and ``s1_high`` in ``u_residual``, ``u_mgs`` and
``u_report``), 1,064 product and sum registers of the lanes' twiddle
multipliers, and 168 registers one stage further on (second-stage sums,
``u_mgs.r_operand``, the power pipeline).

After the run, the equivalence tool was tried on the final netlist against
the patched RTL (``make eco-equivalence``). It ended without a verdict
after 769 of its 900 seconds, with 4,265 registers of the reference
unpaired::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 769 s

That is no proof, and the target is not among the own checks. The
placed netlist of release 1.0 is proved in CI.
