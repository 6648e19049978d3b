==========================================================
r23: whole sign-off of release 1.2 with ``--record``
==========================================================

Release 1.2 changed the ECO's functional constraints (the comment that
derives the 970 ps bound) and the written reason of the reset crossing in
``signoff/kangaroo_csi_eco.toml``, and rebuilt the ECO stage through the
hook (run r20). The configuration ran whole on the project's build at commit
f3e1994, whose ECO DEF is byte-equal to run r14's::

    signoff run signoff/kangaroo_csi_eco.toml --record -j 4 --out build/signoff/r23_record_eco

It took 42 minutes and ended::

    PASS  frozen       6 of 6 items passed, 249 s
    PASS  crossings    5 of 5 items passed, 618 s
    PASS  slack        36 of 36 items passed, 862 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  rtl          7 of 7 items passed, 1872 s
            note: not a full proof: 2304 of 60201 compare points rest on 20000 random cycles (...)
    PASS  mutants      2 of 2 items passed, 2529 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kangaroo_csi-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 16 figures it wrote to ``runs/signoff.csv`` are equal to run r14's, so
the file did not change. The crossings check found the one listed reset
crossing with its new reason.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst of both modes and three corners
     - +23.8 ps (functional, SS)
   * - hold, worst of both modes and three corners
     - +11.9 ps (FF)
   * - shift-mode setup at SS
     - +3.77 ns
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 3, 0, 0, 0; 6
   * - placed cells
     - 114,803
   * - power at the workload, memories included (estimate)
     - 57.54 mW, of which memories 28.03 mW
   * - static IR drop (estimate)
     - VDD 1.00% (7.01 mV), VSS 1.02% (7.12 mV)
   * - bench, coverage
     - 14 of 14 items; lines 99.0%, branches 97.9%
   * - mutants
     - 27 of 30 (90%) and 19 of 20 in control (95%)
   * - DRC, LVS
     - 0 judged markers (66,183 in 13 rules that stock blocks break too); LVS by tracing, no device extracted
