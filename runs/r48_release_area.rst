=======================================================
r48: release bars of release 4.0 on the project's build
=======================================================

On the project's build of commit 8053be7, after ``make area-views
THREADS=4`` (release 4.0's final DEF MD5 ``95ac3ca3...``, as runs r42, r43
and r44), the release 4.0 configuration ran with the release bars::

    signoff run signoff/kangaroo_csi_area.toml --release -j 4 --out build/signoff/r48_release_area

It took 40 minutes, at most 8.2 GB in the sign-off process itself, beside a
CI run on a fresh clone for its first 20 minutes, and ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_report_cycles=18693 bench_latency_cycles=18460 ... die_area_um2=37791 ... setup_slack_ns=0.03649 hold_slack_ns=0.016894 ... logic_power_mw=23.15
    SIGNOFF PASS kangaroo_csi-area: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run r43's, and the record check matched the 19 rows of
``runs/signoff.csv`` for the configuration. This is release 4.0's run with
the release bars on the project's own build, beside run r44's on a clean
checkout, and the first whole sign-off of 4.0 with the final 4.0 bench,
which binds the working vector's requests (run r43 ran before that
binding; run r44 ran it too).

Mutants
=======

At a release only the locked bench counts. The check read 26 of 30 caught
(at least 85%) and 18 of 20 in control (at least 70%):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Change
   * - 9, 20, 30, 31 (all)
     - survived
     - as run r43
   * - 2 (all)
     - proved equivalent, redrawn
     - the reset constant of lane 3's ``power_last``
   * - 8, 29 (all), 91 (control)
     - set aside by rule, redrawn
     - a memory's idle pins, or scan mode
   * - 93 (control)
     - proved equivalent, redrawn
     - ``u_mgs.level_load``, ``step == step_last`` stuck at 0
   * - 101 (control)
     - survived
     - ``u_select.iteration[2]`` stuck at 0; the choice bench kills it, and
       it counts only outside a release
   * - 110 (control)
     - survived
     - as run r43

Mutant 93, which survived run r43, was proved equivalent this time. The
check's property-directed proof of it ended after 19.6 s of CPU within a
limit of 23 s, so the verdict lies close to the check's limit, and a more
loaded machine may leave 93 undecided again, as in run r43. The proofs of
the other survivors ran to the limit without an answer.
