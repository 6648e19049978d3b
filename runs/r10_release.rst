==================================
r10: release bars on the r09 build
==================================

The release bars ran on the build of r09, in the same clean checkout of
commit a107678, with nothing rebuilt::

    signoff run signoff/kangaroo_csi.toml --release -j 4 --out build/signoff/release

It took 39 minutes and ended::

    PASS  drc          3 of 3 items passed, 2091 s
    PASS  mutants      2 of 2 items passed, 2310 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run showed nothing to fix: every check passed with the figures of r09,
and the report marks the run as a release run. Nothing was open in the
sign-off command's terms. The one row in ``signoff/pending`` is under a key
of the project's own (the requirements' cell estimate), which the command
does not judge.

Not applicable, with the command's reasons: ``frozen`` (no frozen
database), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view
is committed, since the views are built), ``levels`` (no hardened block
inside) and ``faults`` (no fault of the project's own is listed).
