=======================================================================
r39: ``make signoff`` of releases 1.0, 1.1, 2.0 and 3.0, clean checkout
=======================================================================

A fresh clone of commit c835a12 into ``/var/cache/kangaroo-csi-clean/src``,
with an empty ``build/`` and the locked copy in the folder beside it, ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It built release 1.0 to GDS, the release 1.1 ECO on it, releases 2.0 and
3.0 in their copies and the views of 1.2, 2.0 and 3.0 (3.0's at 833 ps and
at 1.0 GHz), then ran the four sign-off configurations with the release
bars in two lanes side by side, three checks each, beside a lane of every
own check. It started at 07:01 and exited 0 after 138 minutes, at 09:20.

.. list-table:: Rebuilt final DEFs
   :header-rows: 1

   * - Release
     - MD5
     - Equal to
   * - 1.0, ``build/flow/eco/kangaroo_csi.def``
     - ``7cabf6fcd3ac56ef252072d57f39b937``
     - runs r09 and r34
   * - 1.1 and 1.2, ``build/eco/layout/kangaroo_csi.def``
     - ``940cca4968d30fba5adab75eb0f290a8``
     - runs r14 and r34
   * - 2.0, ``build/lp/tree/build/flow/eco/kangaroo_csi.def``
     - ``4d492ab8c717e0586f49857a3377ae0f``
     - runs r29 and r34
   * - 3.0, ``build/g1200/tree/build/flow/eco/kangaroo_csi.def``
     - ``09680597c210cc898361d28fdd071947``
     - run r38

Sign-off
========

::

    SIGNOFF PASS kangaroo_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kangaroo_csi-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kangaroo_csi-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kangaroo_csi-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed: 54 check lines of releases 1.0 and 1.1 with the
checks' own tests, 40 of release 2.0 and 42 of release 3.0, among them the
gate-level reset cases of 1.1 and 2.0 at 1.0 GHz and of 3.0 at 833 ps, and
their failures without the gate.

The release bars held in all four, and each record check matched
``runs/signoff.csv``: release 3.0's figures equal run r37's (setup
+18.8 ps, hold +16.7 ps, logic power 29.06 mW). This run is also release
3.0's run with the release bars, which run r37's ``--record`` asked for;
it was made on the clean clone's build rather than the project's.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - builds and views of the four releases
     - 13 minutes (07:01 to 07:14)
   * - lane 1: 1.0, then 1.1
     - 122 minutes (07:14 to 08:14 and 08:14 to 09:16)
   * - lane 2: 3.0, then 2.0
     - 126 minutes (07:14 to 08:17 and 08:17 to 09:20)
   * - own checks of 1.x, 2.0 and 3.0
     - 76 minutes (07:14 to 08:30)

Run r34 ran three sign-offs one after another at four checks each in about
130 minutes of its 183. The two lanes signed off four in 126 minutes, and the whole run took 138
minutes against r34's 183 for three. A
memory sampler (``free`` every 10 s) read at most 37.0 GB of 47 in use,
at 08:21, when both second sign-offs traced their layouts for LVS. Earlier,
a CI run started beside the lanes took the machine to 41.6 GB and was
stopped; the full CI run that followed, from 07:46 to 08:07 beside the
lanes, passed (below), and the clean run went on unharmed.

CI
==

``.ci/run`` on a fresh clone of commit fdbd28a with an empty ``HOME``
passed in 1,229 s, beside this run. Its first try at commit 556d16e failed
in both the 2.0 and the 3.0 part: under ``make -j 2`` the flow's own
makefile ran its floorplan stages in parallel. The fix runs the two parts
as two makes side by side (commit 998a1d5). The next try stopped the 2.0
part on a stamp file that the 3.0 part had just moved; each make now writes
its own temporary stamp file (commit fdbd28a).

The check of 3.0's RTL against 2.0's fails on a copy with one operand of a
residual multiplier changed (``diff -r`` exit 1).
