=====================================================
r25: ``make signoff`` of release 1.2, clean checkout
=====================================================

A fresh clone of commit ea7d53b into ``/var/cache/kangaroo-csi-clean/src``,
with an empty ``build/``, ran::

    make signoff THREADS=8

It rebuilt release 1.0 to GDS, the release 1.1 ECO on it and the hand-off
views, ran both sign-off configurations and every own check, and exited 0
after 109 minutes. The later commits change documents, release 2.0's files
and flow steps that only ``CHAIN_REFERENCE`` turns on; run r29 rebuilt
releases 1.0 and 1.1 with those steps in place, to the same DEFs.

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
   * - synthesized netlists of 1.0 and 1.1
     - ``7a348d6e...``, ``147ab21e...``
     - run r17's

Sign-off
========

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check read N/A in the clean clone, whose folder has no locked copy
beside it, so nothing was compared there. In the project's own runs r23 and
r24 it passed.

Own checks
==========

Every own check passed, for both layouts and on the release 1.2 views.
The release 1.1 layout's lines::

    CHECK vt_share PASS cells=114803 SLVT=7.9% LVT=18.7% RVT=73.4% limit_SLVT=28%
    CHECK clock PASS corner=ss insertion_ps=310.8 skew_ps=36.7 ... mean_ps=267.0 port_offset_ps=11.6 ...
    CHECK clock PASS corner=tt insertion_ps=232.7 skew_ps=28.2 ... mean_ps=200.3 port_offset_ps=9.7 ...
    CHECK clock PASS corner=ff insertion_ps=190.2 skew_ps=24.4 ... mean_ps=163.8 port_offset_ps=8.3 ...
    CHECK memory_slack PASS setup_ss_inputs_ps=485.8 setup_ss_outputs_ps=477.5 hold_ff_inputs_ps=14.4 hold_ff_outputs_ps=185.4 memories=10
    CHECK bump_sources PASS signoff/kangaroo_csi_eco.toml feeds 144 points on M9 straps of build/eco/layout/kangaroo_csi.def
    CHECK scan_shift PASS chains=8 failed=0 lengths=2468,2468,2468,2468,2468,2468,2468,2468 bits=64
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=rtl
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=netlist

The views' checks gave run r22's figures: models against flat timing 0.7,
0.5 and 0.3 ps, budgets 0.02 to 0.03 ps with ``rst_n`` included, hold lost
in context 0.05 ps at most (functional) and 0.00 ps (shift), and the reset
arc of the models within 0.1 ps of flat timing. The gate-level reset case
passed at SS and FF and failed as expected without the gate::

    GATE RESET PASS corner=ss seconds=244
    GATE RESET PASS corner=ff seconds=219
    GATE RESET FAIL corner=ss_without_gate errors=19 seconds=238
    TEST gate_reset PASS seconds=327
