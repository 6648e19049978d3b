=============================================
r09: make signoff from a clean checkout
=============================================

A fresh clone of commit a107678, with ``build/`` a new, empty link under
``/var/cache``, ran ``make signoff`` in one piece, without ``--record``. It
rebuilt the synthesis, every layout stage, the ECO stage and the hand-off
views, ran the whole sign-off (``-j 4``), then every own check. It ended
with exit status 0 after 52 minutes.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - memory views for sign-off, synthesis
     - 10:29:49
     - 8 s
   * - floorplan, scan swap, pins, memories, grid
     - 10:30:03
     - 14 s
   * - placement and scan stitching
     - 10:30:30
     - 27 s
   * - clock tree
     - 10:31:00
     - 30 s
   * - routing and fill
     - 10:31:26
     - 26 s
   * - final report, DEF, GDS merge
     - 10:31:57
     - 31 s
   * - ECO stage (nothing to repair)
     - 10:32:08
     - 11 s
   * - hand-off views, output cone check
     - 10:32:53
     - 45 s
   * - sign-off run
     - 11:14:35
     - 42 min (the mutants check last, at 2,502 s)
   * - own checks
     - 11:22:04
     - 7.5 min

The synthesized netlist and the final DEF were byte for byte equal to those
of r08.

Verdict lines
=============

The sign-off run::

    PASS  slack        36 of 36 items passed, 1033 s
    PASS  ir           2 of 2 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 2294 s
    PASS  mutants      2 of 2 items passed, 2502 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kangaroo_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv`` of r08: every
recorded figure was equal, and only the simulator's run time differed.

The own checks::

    CHECK abstract PASS pins=197 size=418.08x104.52
    CHECK output_memory PASS outputs=112 memories=10 cells_in_cones=354
    CHECK vt_share PASS cells=114800 SLVT=7.9% LVT=18.7% RVT=73.4% limit_SLVT=28%
    CHECK clock PASS corner=ss insertion_ps=310.8 skew_ps=36.7 ... port_offset_ps=11.6
    CHECK clock PASS corner=tt insertion_ps=232.7 skew_ps=28.2 ... port_offset_ps=9.7
    CHECK clock PASS corner=ff insertion_ps=190.2 skew_ps=24.4 ... port_offset_ps=8.3
    CHECK memory_slack PASS setup_ss_inputs_ps=485.8 setup_ss_outputs_ps=477.5 hold_ff_inputs_ps=14.4 hold_ff_outputs_ps=185.4 memories=10
    CHECK bump_sources PASS signoff/kangaroo_csi.toml feeds 144 points on M9 straps of build/flow/eco/kangaroo_csi.def
    CHECK scan_shift PASS chains=8 failed=0 lengths=2468,2468,2468,2468,2468,2468,2468,2468 bits=64
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=rtl
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=netlist
    CHECK abutment_join PASS width_um=418.08 chain_pins=70 M9_pitch_um=10.72 ...
    CHECK abutment PASS corner=ss setup_model=612.5 setup_flat=613.1 hold_model=190.3 hold_flat=190.3 diff_ps=0.7
    CHECK abutment PASS corner=tt setup_model=732.4 setup_flat=732.7 hold_model=116.8 hold_flat=116.8 diff_ps=0.5
    CHECK abutment PASS corner=ff setup_model=798.8 setup_flat=799.0 hold_model=77.7 hold_flat=77.7 diff_ps=0.3

Each own check's tests of bad input passed as well (37 cases, none wrong).
The continuous-integration script also passed on a fresh clone of the same
commit with an empty home folder, in 11 minutes.

Figures
=======

The same as r08: setup +23.8 ps at SS, hold +4.6 ps at FF, power 57.5 mW
(memories 28.0 mW; an estimate), IR 1.00% on VDD and 1.02% on VSS (an
estimate), 114,800 placed cells and 102,733 after synthesis, die
43,698 um2, bench latency 18,340 and report interval 18,483 cycles,
coverage 99.0% of lines and 97.9% of branches, mutants 27 of 30 and 19 of
20.
