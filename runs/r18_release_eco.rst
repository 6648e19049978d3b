====================================
r18: release bars on release 1.1
====================================

The release bars ran on r17's build of the ECO, in the same clean checkout
of commit 0ac4576, with nothing rebuilt::

    signoff run signoff/kangaroo_csi_eco.toml --release -j 4 --out build/signoff/release_eco

It took 46 minutes (2,730 s) and ended::

    PASS  frozen       6 of 6 items passed, 297 s
    PASS  drc          3 of 3 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2715 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run, and it showed nothing to fix:
every figure is r14's. Nothing is open in the sign-off command's terms;
the one row of ``signoff/pending`` is under a key of the project's own.

As in every run, the deck ran on 93 of the die's 462 windows, which the
command draws; a run with another ``--seed`` would draw others. Not
applicable, with the command's reasons: ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no view is committed), ``levels`` (no
hardened block inside) and ``faults`` (no fault of the project's own).
