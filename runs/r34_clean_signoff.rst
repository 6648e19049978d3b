==================================================================
r34: ``make signoff`` of releases 1.0, 1.1 and 2.0, clean checkout
==================================================================

A fresh clone of commit 4c946a7 into ``/var/cache/kangaroo-csi-clean/src``,
with an empty ``build/`` and the locked copy in the folder beside it, ran::

    make signoff THREADS=8

It built release 1.0 to GDS, the release 1.1 ECO on it, release 2.0 in its
copy and the views of 1.2 and 2.0, ran the three sign-off configurations
one after the other and every own check of both layouts and of 2.0, and
exited 0 after 183 minutes (00:15 to 03:18). The builds took about eight
minutes and each sign-off about 43.

.. list-table:: Rebuilt files
   :header-rows: 1

   * - File
     - MD5
     - Equal to
   * - release 1.0 final DEF, ``build/flow/eco/kangaroo_csi.def``
     - ``7cabf6fcd3ac56ef252072d57f39b937``
     - run r09's
   * - release 1.1 and 1.2 final DEF, ``build/eco/layout/kangaroo_csi.def``
     - ``940cca4968d30fba5adab75eb0f290a8``
     - run r14's
   * - release 2.0 final DEF, ``build/lp/tree/build/flow/eco/kangaroo_csi.def``
     - ``4d492ab8c717e0586f49857a3377ae0f``
     - run r29's
   * - synthesized netlists of 1.0, 1.1 and 2.0
     - ``7a348d6e...``, ``147ab21e...``, ``760adb23...``
     - runs r17 and r30

Sign-off
========

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=51.479 ... setup_slack_ns=0.016947 hold_slack_ns=0.016782 ... logic_power_mw=23.455
    SIGNOFF PASS kangaroo_csi-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure of the three configurations matched
``runs/signoff.csv``. Unlike run r25, the clone had the locked copy beside
it, so ``lock`` ran and passed in each configuration.

Own checks
==========

Every own check passed. Releases 1.0 and 1.1 gave run r25's lines, and
release 2.0 gave run r29's::

    CHECK vt_share PASS cells=118373 SLVT=6.4% LVT=17.5% RVT=76.0% limit_SLVT=28%
    CHECK clock PASS corner=ss insertion_ps=311.5 skew_ps=42.0 ... mean_ps=268.5 port_offset_ps=15.4 ...
    CHECK memory_slack PASS setup_ss_inputs_ps=454.6 setup_ss_outputs_ps=500.9 hold_ff_inputs_ps=23.3 hold_ff_outputs_ps=182.1 memories=10
    CHECK scan_shift PASS chains=8 failed=0 lengths=2468,2468,2468,2468,2468,2468,2468,2468 bits=64
    CHECK reset_arc PASS arc=rst_n->rpt_tvalid corners=ss,tt,ff diff_ps=0.1 limit_ps=10
    CHECK lef_compare PASS macro=kangaroo_csi size_um=418.08x104.52 pins=199 shapes=332 differences=0
    CHECK chain_clock PASS corners=ss,tt,ff registers=140 worst_ps=5.5 limit_ps=10 ...
    CHECK abutment PASS corner=ss setup_model=595.3 setup_flat=596.0 hold_model=188.5 hold_flat=188.5 diff_ps=0.7
    CHECK abutment PASS corner=ss setup_model=529.6 setup_flat=530.3 hold_model=238.0 hold_flat=237.9 diff_ps=0.7

The last two lines are 2.0 west of 1.1 and 1.1 west of 2.0. The gate-level
reset case ran on the release 1.1 netlist, as ``make signoff`` did at that
commit; its 2.0 run is r32 and the part below.

Later commits in the same clone
===============================

The commits after 4c946a7 add the 2.0 gate-level reset case and its
target, the choice bench in all three configurations, the CI steps and
documents, and leave every flow input as it was. After ``git pull`` to
16c5f9f the same clone ran the checks that those commits touch::

    python3 tests/choice_bench/make_cases.py --check
    signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/later_NAME
    make lp-gate-reset THREADS=4

All passed (exit 0), in 10 minutes for the three sign-off runs side by
side and 6.5 minutes for the reset case::

    make_cases: .../tests/cases/reselect is current
    kangaroo_csi     mutants 27 of 30, 19 of 20; lines 99.04%, branches 97.86%
    kangaroo_csi-eco mutants 27 of 30, 19 of 20; lines 99.04%, branches 97.86%
    kangaroo_csi-lp  mutants 26 of 30, 18 of 20; lines 99.04%, branches 97.69%
    101,control,caught,kangaroo_csi_choice_tb.case=reselect, ... u_select.iteration[2] stuck at 0
    summary ss: arc rst_n to rpt_tvalid 136.0 ps (timer 136.01 ps), mean clock arrival 265.33 ps, ...
    TEST gate_reset PASS seconds=392

These are run r33's and r32's figures. The commit of this record also points the
README's picture at the 2.0 layout; it changes no check.

Not run again at 16c5f9f: the whole sign-off of each configuration and the
other own checks, whose inputs those commits do not touch.
