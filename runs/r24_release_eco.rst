=====================================================
r24: release bars of release 1.2
=====================================================

After run r23, the ECO configuration ran with the release bars, in which
nothing may be open, on the same build (commit f3e1994's ECO layout,
byte-equal to run r14's)::

    signoff run signoff/kangaroo_csi_eco.toml --release -j 4 --out build/signoff/r24_release_eco

It took 42 minutes and ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=57.537 period_ns=1 setup_slack_ns=0.023808 hold_slack_ns=0.011912 ...
    SIGNOFF PASS kangaroo_csi-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run r23's, and the record check matched all 18 rows of
``runs/signoff.csv`` for the configuration. Nothing was fixed between r23
and r24.
