=====================================================
r31: release bars of release 2.0
=====================================================

After run r30, the release 2.0 configuration ran with the release bars on
the same build (DEF MD5 4d492ab8…)::

    signoff run signoff/kangaroo_csi_lp.toml --release -j 4 --out build/signoff/r31_release_lp

It took 43 minutes and ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=51.479 period_ns=1 setup_slack_ns=0.016947 ...
    SIGNOFF PASS kangaroo_csi-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run r30's, and the record check matched the 19 rows of
``runs/signoff.csv`` for the configuration. The mutants check reported the
same survivors as run r30.

Release 2.0 still lacks the clean-checkout ``make signoff`` of all three
releases, so release 1.2 stays the hand-off.
