================================================
r43: whole sign-off of release 4.0 with --record
================================================

On run r42's layout, with the constraints, bench and design description of
commit 2ae35e2::

    signoff run signoff/kangaroo_csi_area.toml --record -j 4 --out build/signoff/r42_record_area

It took 44 minutes, with at most 12.1 GB in one process, beside the own
checks of run r42, and ended::

    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_report_cycles=18693 bench_latency_cycles=18460 ... die_area_um2=37791 core_area_um2=36955 cell_area_um2=14577 ... power_mw=51.161 period_ns=1 setup_slack_ns=0.03649 hold_slack_ns=0.016894 ... logic_power_mw=23.15
    SIGNOFF PASS kangaroo_csi-area: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``. The output folder carries the
name of the layout run.

.. list-table:: Release 4.0 against release 2.0 (run r30), both at 1.0 GHz
   :header-rows: 1

   * - Figure
     - 2.0
     - 4.0
   * - die (goal at most 39,400 um2)
     - 43,698 um2
     - 37,791 um2
   * - cells after synthesis
     - 104,686
     - 86,064
   * - setup, worst of both modes and three corners
     - +16.9 ps (``rst_n`` into the synchronizer)
     - +36.5 ps (``u_mgs.r_hold`` to ``u_mgs.s1_low``, SS)
   * - hold, worst of both modes and three corners
     - +16.8 ps
     - +16.9 ps (``u_inter.rdata_hold`` scan hop, FF)
   * - arc from ``rst_n`` to ``rpt_tvalid``, slack at SS
     - -
     - +88.9 ps
   * - chain port skew at SS
     - -
     - 10.6 ps (at most 50)
   * - logic power at the workload, TT (goal at most 23.45 mW)
     - 23.45 mW
     - 23.15 mW
   * - power with the memories' assumed figures (estimate)
     - 51.48 mW
     - 51.16 mW
   * - static IR drop, VDD and VSS (estimate)
     - 0.98% and 0.89%
     - 0.85% and 0.95%
   * - report interval and latency, locked bench at N = 4
     - 18,483 and 18,340 cycles
     - 18,693 and 18,460 cycles
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``rtl`` compare points on random cycles
     - 2,311 of 60,201
     - 1,530 of 49,332

Every run of the locked bench passes on the RTL, and on the synthesized and
final netlists from three random starts and from all ones. Coverage is
99.28% of lines and 98.16% of branches with all three benches (99.0% and
97.7% by the locked bench alone). The ``rtl`` check proves all 104 outputs
and 14,684 of 16,214 registers' next states; the 1,530 compare points left
to 20,000 random cycles are mostly the shared multiplier's stage-1
registers in the lanes (``g_shared_multiply.s1_high``), which synthesis at
high effort built from a different split of the products.

Mutant survivors. The draw numbers differ from 2.0's, since the RTL
differs: 9 (``u_select.iteration[1]`` inverted), 20 (``u_mgs.cur_iter``
start term inverted), 30 (``u_control.older`` term stuck at 1) and 31
(bit 0 of the saturated value of ``u_mgs.r_store`` inverted), and in
control 93 (``u_mgs.level_load``, ``step == step_last`` stuck at 0) and 110
(``u_mgs.solve_last``, ``state == ST_IDLE`` stuck at 1). The same changes
survived on 2.0 as 9, 20, 29, 30 and 109; only 93 is new. 2.0's 91 (lane 2's
Doppler load) was set aside by rule this time. 31 changes only the value that
``R`` saturates to, which the specification's bound in "Atom generation and
MGS" puts out of reach (no partial sum of ``R`` exceeds 1.42 x 2^30, so
``R`` stays under 23,300). With the locked bench alone, which binds at a
release, 26 of 30 and 17 of 20 are caught.

.. list-table:: Logic power by unit at the workload, TT, mW (``scripts/power/breakdown.py``)
   :header-rows: 1

   * - Unit
     - 2.0 (run r30)
     - 4.0
   * - four lanes
     - 12.710
     - 14.665
   * - four residual slices
     - 0.556
     - 1.007
   * - ``csi_mgs``
     - 0.652
     - 0.900
   * - ``csi_pipe`` stages (write, stream, coefficient, intermediate, power)
     - 4.904
     - 2.328
   * - shared clock tree
     - 2.033
     - 1.510
   * - the rest
     - 2.624
     - 2.751
   * - total
     - 23.479
     - 23.161

The lanes spend 1.96 mW more: their widened multiplier carries the
residual products, and the lanes' multiplier gate opens in the update slots
too. The removed pipeline stages save 2.58 mW and the smaller tree 0.52 mW.
The script's totals differ from sign-off's by 0.03 mW and 0.01 mW, as in
run r30. Its strobe for the lanes' Doppler registers now follows the read
latency of the intermediate pipe.

Not run here: the release bars, which ran in the clean-checkout run r44.
