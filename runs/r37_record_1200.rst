================================================
r37: whole sign-off of release 3.0 with --record
================================================

On run r38's layout (DEF MD5 09680597...), with the constraints and design
description of commit 1987fd6::

    signoff run signoff/kangaroo_csi_1200.toml --record -j 3 --out build/signoff/r37_record_1200

It took 59 minutes, side by side with a whole sign-off of release 2.0 at
three checks (``build/signoff/k2_rehearsal_lp``, SIGNOFF PASS with 29
checks), and ended::

    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=62.696 period_ns=0.833 setup_slack_ns=0.018756 hold_slack_ns=0.016687 ... logic_power_mw=29.063
    SIGNOFF PASS kangaroo_csi-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``. An earlier whole run on run
r36's layout (``build/signoff/g1200_try1_full``) failed only ``power``, and
with it ``ir`` and the goals: the bench's workload ran ``clk`` at 1 ns
against the 833 ps of the functional mode. ``g1200/design.patch`` now gives
the design description the 833 ps clock and runs the workload at that
period (``+period_ns=0.833``).

.. list-table:: Release 3.0 at 1.2 GHz against release 2.0 at 1.0 GHz (run r30)
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
   * - setup, worst of both modes and three corners
     - +16.9 ps (``rst_n`` into the synchronizer)
     - +18.8 ps (lane 2, ``rounded_im`` to ``im_low``, SS)
   * - hold, worst of both modes and three corners
     - +16.8 ps
     - +16.7 ps (FF)
   * - arc from ``rst_n`` to ``rpt_tvalid``, slack
     - -
     - +64.4 ps at SS against 153 ps
   * - logic power at the workload, TT
     - 23.45 mW
     - 29.06 mW
   * - power with the memories' assumed figures (estimate)
     - 51.48 mW
     - 62.70 mW (memories 33.63 mW)
   * - static IR drop, VDD and VSS (estimate)
     - 0.98% and 0.89%
     - 1.23% and 1.28%
   * - clock skew, port skew at SS
     - -
     - 40.3 ps, 13.1 ps
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``rtl`` compare points on random cycles
     - 2,311 of 60,201
     - 2,312 of 60,201

Logic power grows by 24% for 20% more clock; the extra cells of the
repair, the lower thresholds (leakage 0.25 mW) and the faster edges make up
the rest. The IR drop stays within the macro's 1.5% share of the 3%
budget. The mutation survivors are those of release 2.0 (9, 20, 29, 30, 91,
109), since the RTL is the same. The ``rtl`` check leaves one more compare
point to random cycles than on 2.0, from the different synthesis netlist;
the points are the residual multipliers' ``s1_high`` and ``s1_low`` bits,
as before.
