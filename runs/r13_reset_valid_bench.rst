==============================================
r13: reset valid bench on release 1.0 and 1.1
==============================================

The release 1.1 bench (``eco/tb.patch``) was run through the sign-off
command's bench check twice: on the patched copy, and on a copy with the
bench patch alone, so on the release 1.0 RTL::

    scripts/eco_source.sh build/eco_bench/src eco/rtl.patch eco/tb.patch
    signoff run signoff/kangaroo_csi_eco.toml -D src=build/eco_bench/src \
        --only design,bench -j 4 --out build/signoff/eco_bench
    scripts/eco_source.sh build/eco_bench/unpatched eco/tb.patch
    signoff run signoff/kangaroo_csi_eco.toml -D src=build/eco_bench/unpatched \
        --only design,bench --out build/signoff/eco_bench_on_1v0

On the release 1.0 RTL the bench check failed (11 of 14 items, SIGNOFF
FAIL, exit 1). Three runs failed, each first on the new assertion::

    fail run/test=reset_traffic: BENCH FAIL: 11 errors, after: ERROR cycle 3512: rpt_tvalid 1 just after rst_n fell
    fail run/test=reset_beats: BENCH FAIL: 20 errors, after: ERROR cycle 3448: rpt_tvalid 1 just after rst_n fell
    fail run/test=test_mode_reset: BENCH FAIL: 2 errors, after: ERROR cycle 7922: rpt_tvalid 1 while rst_n is low

In ``reset_beats`` the valid stays 1 from cycle 3448 to 3452, cycles 0 to 4
of that reset, which is the case of the review. The other eight runs
passed.

On the patched copy every run passed (bench 14 of 14 items).
``reset_beats`` printed ``9 resets, 4 with a beat waiting, 2 during
back-to-back beats`` and ``reset_traffic`` ``3 resets, 1 with a beat
waiting, 0 during back-to-back beats``. The same copy gave 99.04% of lines
and 97.86% of branches (``--only design,bench,coverage``) and caught 27 of
30 mutants and 19 of 20 in control logic (``--only mutants``, 460 s), the
figures and survivors of release 1.0. The four-state simulation of the
copy passed all eleven runs with seed 1.

Each count check of ``reset_beats`` was also seen to fail: with the store
time cut to 40 cycles it printed ``reset during back-to-back beats came 0
times, 2 due``, and without the wait of the first pass ``reset with a beat
waiting came 1 times, 4 due``.

Not covered: a reset shorter than the 8-cycle minimum. ``csi_report``
still sees ``rpt_tready`` in cycles 0 to 3 and may pop its FIFO while the
pin shows no valid; the internal reset clears the FIFO in cycle 4 of a
reset of legal length, but a shorter pulse is not tested. No mutant was
drawn on the new gate; only this run on release 1.0 shows that it matters.
