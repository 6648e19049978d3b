===============================================================================
r44: ``make signoff`` of releases 1.0, 1.1, 2.0, 3.0 and 4.0, clean checkout
===============================================================================

A fresh clone of commit f4e2f78 into ``/var/cache/kangaroo-csi-clean/src``,
with an empty ``build/`` and the locked copy in the folder beside it, ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It built release 1.0 to GDS, the release 1.1 ECO on it, releases 2.0, 3.0
and 4.0 in their copies and the views of 1.2, 2.0, 3.0 and 4.0, then ran the
five sign-off configurations with the release bars in two lanes side by
side, three checks each, beside a lane of every own check. It started at
12:05 and exited 0 after 205 minutes, at 15:30.

.. list-table:: Rebuilt final DEFs
   :header-rows: 1

   * - Release
     - MD5
     - Equal to
   * - 1.0, ``build/flow/eco/kangaroo_csi.def``
     - ``7cabf6fcd3ac56ef252072d57f39b937``
     - runs r09, r34 and r39
   * - 1.1 and 1.2, ``build/eco/layout/kangaroo_csi.def``
     - ``940cca4968d30fba5adab75eb0f290a8``
     - runs r14, r34 and r39
   * - 2.0, ``build/lp/tree/build/flow/eco/kangaroo_csi.def``
     - ``4d492ab8c717e0586f49857a3377ae0f``
     - runs r29, r34 and r39
   * - 3.0, ``build/g1200/tree/build/flow/eco/kangaroo_csi.def``
     - ``09680597c210cc898361d28fdd071947``
     - runs r38 and r39
   * - 4.0, ``build/area/tree/build/flow/eco/kangaroo_csi.def``
     - ``95ac3ca31880a1be86a50a735e23370e``
     - runs r42 and r43

Sign-off
========

::

    SIGNOFF PASS kangaroo_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kangaroo_csi-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kangaroo_csi-area: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kangaroo_csi-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kangaroo_csi-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars held in all five, and each record check matched
``runs/signoff.csv`` (18 figures for 1.0 and 1.1, 19 for 2.0 and 3.0,
19 for 4.0, whose figures equal run r43's). This is release 4.0's
run with the release bars, which run r43's ``--record`` asked for; it was
made on the clean clone's build rather than the project's.

Every own check passed: those of releases 1.0 and 1.1 with the checks' own
tests, of 2.0 and 3.0 with their comparisons, and of 4.0 (``make
area-checks``: every layout check, the abutment of 4.0 beside 4.0, context
hold, the models' reset arc and the gate-level reset case, with the same
figures as run r42). The Makefile of this commit did not yet run the proofs
of the shared products in ``area-checks``; at the final commit they passed
in the project's build (``tests/area_formal/run.sh`` in 3 minutes 41
seconds, ``tests/area_formal/group_n8.sh`` in 13 minutes 16 seconds).

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - builds and views of the five releases
     - 19 minutes (12:05 to 12:24)
   * - lane 1: 1.0, 1.1, then 4.0
     - 186 minutes (12:24 to 13:33, 13:33 to 14:36 and 14:36 to 15:30)
   * - lane 2: 3.0, then 2.0
     - 135 minutes (12:24 to 13:35 and 13:35 to 14:39)
   * - own checks of 1.x, 2.0, 3.0 and 4.0
     - 103 minutes (12:24 to 14:07)

The first sign-offs of both lanes overlapped two CI runs (12:38 to 13:05
and 13:11 to 13:36) and took 69 and 71 minutes against 60 and 63 in run
r39. A memory sampler (``free`` every 20 s) started only at 13:47, after
the CI runs, so the first 100 minutes are unsampled; from then it read at
most 35,570 MB of 47 GB in use, at 13:54, and no run was stopped. The
whole run took 3 hours 25 minutes, under the four hours asked for.

Later commits add the proofs of the shared products and the bench's
survivor script, change the floorplan check's test case, ``area-checks``
and CI, the register rules of the unit table, and the documents and
records. No flow input changed.
