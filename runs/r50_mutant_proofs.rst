===========================================================
r50: whole-design proofs of release 4.0's surviving mutants
===========================================================

``tests/area_mutants/run.sh`` builds, for each surviving mutant of release
4.0, a miter of the mutant and the original ``kangaroo_csi`` with the ten
memories cut to shared read data, merges the register pairs whose
next-state logic is equal, and gives the rest to a property-directed
proof with a budget of 900 s. With the scripts of commit 08d32d1, on
release 4.0's RTL in ``build/area/tree``::

    AREA_MUTANTS_BUDGET_S=900 tests/area_mutants/run.sh wrong m110 m20 m93 m9 m30
    AREA_MUTANTS_JOBS=1 tests/area_mutants/run.sh same

.. list-table::
   :header-rows: 1

   * - Copy
     - Merged pairs
     - Verdict
   * - the original against itself
     - all 15,407
     - proved in 2 s
   * - wrong copy (reset of ``rpt_tvalid`` removed)
     - 418
     - refuted in frame 4
   * - 110, 20, 93, 9, 30
     - 418
     - undecided after 900 s each (87, 109, 107, 7 and 98 frames)
   * - 31
     - -
     - not attempted (an arithmetic bound)

No survivor is proved. The mutated register differs from its partner in
some states, so every register that reads it loses its partner too, and
through the feedback between the units only 418 of about 15,400 pairs
stay merged. The remaining 30,402 registers are beyond the proof's budget.
A proof would need each reason of the area bench notes as a lemma of its
own, which was not built. The proofs start in cycle 4 of the first reset,
since a miter that started at power-up gave mutant 20 a counterexample in
cycle 2, before the internal reset holds. The equivalence checker, run once
on mutant 30 at top level, ended without an answer after 667 s.

The script exits 1, as no survivor is proved. It is not part of CI or of
the own checks.
