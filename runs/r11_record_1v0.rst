======================================================
r11: release 1.0 recorded again before the 1.1 ECO
======================================================

The release 1.0 configuration ran whole with ``--record`` on the layout of
commit 1917bf5, the last release 1.0 commit, before any release 1.1 file
was added. Its inputs (RTL, bench, constraints, ``design.json`` and
``signoff/kangaroo_csi.toml``) are those of every later commit, since the
ECO changes only patches, copies and a configuration of its own. The layout
was a copy of ``build/flow/eco`` whose DEF is byte for byte that of the
clean-checkout run r09 (MD5 ``7cabf6fcd3ac56ef252072d57f39b937``)::

    signoff run signoff/kangaroo_csi.toml --record -j 4 --out build/signoff/r11_record_1v0 \
        -D layout=build/snap/r11_1v0

It took 45 minutes and ended::

    PASS  drc          3 of 3 items passed, 2486 s
    PASS  mutants      2 of 2 items passed, 2709 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kangaroo_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals r08's, so ``runs/signoff.csv`` kept its
release 1.0 rows unchanged: setup +23.8 ps, hold +4.6 ps, 102,733 cells
after synthesis, 57.5 mW (estimate), 100,680 timed endpoints, five
exceptions. ``rtl`` again rests on random cycles for 2,316 of 60,201
compare points.

This run is the base of the release 1.1 before-and-after tables.
