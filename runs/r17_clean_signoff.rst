=====================================================
r17: ``make signoff`` of both releases, clean checkout
=====================================================

A fresh clone of commit 0ac4576 into ``/var/cache/kangaroo-csi-clean/src``,
with an empty ``build/``, ran::

    make signoff THREADS=8

It rebuilt release 1.0 to GDS, the release 1.1 ECO on it and the hand-off
views, ran both sign-off configurations and every own check, and exited 0
after 110 minutes (6,600 s). The commits after 0ac4576 change documents
only.

Rebuilt layouts
===============

.. list-table::
   :header-rows: 1

   * - File
     - MD5
     - Equal to
   * - release 1.0 final DEF, ``build/flow/eco/kangaroo_csi.def``
     - ``7cabf6fcd3ac56ef252072d57f39b937``
     - run r09's, byte for byte
   * - release 1.1 final DEF, ``build/eco/layout/kangaroo_csi.def``
     - ``940cca4968d30fba5adab75eb0f290a8``
     - run r14's, byte for byte
   * - synthesized netlists of 1.0 and 1.1
     - ``7a348d6e...``, ``147ab21e...``
     - those of the working build, byte for byte

Sign-off
========

Both runs passed, each with its record check against ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of r11 and r14: setup +23.8 ps in both, hold +4.6 ps
(1.0) and +11.9 ps (1.1), three cells added and none moved.

Own checks
==========

Every own check passed for both layouts. Those of release 1.1::

    CHECK vt_share PASS cells=114803 SLVT=7.9% LVT=18.7% RVT=73.4% limit_SLVT=28%
    CHECK clock PASS corner=ss insertion_ps=310.8 skew_ps=36.7 ... mean_ps=267.0 port_offset_ps=11.6 ...
    CHECK clock PASS corner=tt insertion_ps=232.7 skew_ps=28.2 ... mean_ps=200.3 port_offset_ps=9.7 ...
    CHECK clock PASS corner=ff insertion_ps=190.2 skew_ps=24.4 ... mean_ps=163.8 port_offset_ps=8.3 ...
    CHECK memory_slack PASS setup_ss_inputs_ps=485.8 setup_ss_outputs_ps=477.5 hold_ff_inputs_ps=14.4 hold_ff_outputs_ps=185.4 memories=10
    CHECK bump_sources PASS signoff/kangaroo_csi_eco.toml feeds 144 points on M9 straps of build/eco/layout/kangaroo_csi.def
    CHECK scan_shift PASS chains=8 failed=0 lengths=2468,2468,2468,2468,2468,2468,2468,2468 bits=64
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=rtl
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=netlist

Release 1.0 gave the same lines, with 114,800 cells. On the release 1.1
views the abutment check, its tests, the hold in context and the picture's
tests passed::

    CHECK abutment PASS corner=ss setup_model=612.5 setup_flat=613.1 hold_model=190.3 hold_flat=190.3 diff_ps=0.7
    CHECK handoff_budgets PASS corner=ff mode=func arrival_ps=159.7 delays=14 delay_offset_ps=0.03 ...
    CONTEXT hold corner=ff endpoints=40224 worst_alone=13.76 worst_context=13.76 loss_max=0.02 loss_p99=0.00 loss_min=-2.91
    picture no_m9_straps: refused, picture_layout: FAIL no M9 straps on VDD

Memory-pin slack rests on the memories' typical views and is an estimate;
the ECO left those pins as they were.

CI
==

The CI script ran in a second fresh clone, of commit 2e06845, with an
empty ``HOME``, and passed in 655 s. It now also runs the release 1.1
bench on the patched copy::

    SIGNOFF PARTIAL kangaroo_csi-eco (not signed off): 3 passed; ...
    EXIT 0 after 655 s

Not run here: the equivalence tool on the final netlists, which ended
without a verdict on release 1.1 (run r14).
