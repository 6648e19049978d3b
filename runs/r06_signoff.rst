======================================================
r06: final layout and whole sign-off run
======================================================

The layout of commit 245203a, rebuilt from the committed files into
``build/flow`` (synthesis 102,743 cells, routed and filled, the ECO stage
finding nothing to repair), with the power grid of stock M6 straps and
0.544 um M7 straps under the M8 and M9 mesh, the reset pin's paths in the
flow's hold repair, and IR fed at the plan's assumed bumps. The whole
sign-off run used ``-j 4`` and ``--record``.

Two shorter layouts led here, both recorded as whole or partial sign-off
runs on copies of their layout folders:

- The M5-to-M8 stacks of r04 gave the deck 332 M6.W.2 (maximum width) and
  52 V7.M7.EN.1 (enclosure) markers in r05. Six rows of cuts cured the width
  but not the enclosure, because the stack's M7 pad has no enclosure at all.
  With every via joining two neighbouring straps, the deck found nothing
  (``--only drc`` on that layout).
- That layout's run (killed after 22 checks, all passed but one) showed one
  shift-mode hold miss at FF, -2.5 ps from rst_n through the test-mode bypass
  into the reset tree's root register. The flow held test_mode at 0, so it
  never timed that path. The flow's constraints now leave test_mode free.

Flow figures of the final layout::

    [INFO FLW-0960] Routed design: setup 24.7 ps (TNS 0.0) at SS, hold 12.5 ps
    (TNS 0.0) at FF and 34.6 ps at SS, 0 slew, 0 capacitance, 0 fanout violations.
    [INFO FLW-0961] ECO: nothing to repair.

Global routing ended with 3 tracks of overflow on 3 gcell edges, and
detailed routing with no violation.

Own checks on the same layout (``make own-checks``)::

    CHECK vt_share PASS cells=114401 SLVT=8.3% LVT=19.0% RVT=72.7% limit_SLVT=28%
    CHECK clock PASS corner=ss insertion_ps=312.4 skew_ps=35.3 mean_ps=270.5 port_offset_ps=6.0
    CHECK clock PASS corner=tt insertion_ps=236.1 skew_ps=26.7 mean_ps=204.3 port_offset_ps=5.2
    CHECK clock PASS corner=ff insertion_ps=194.2 skew_ps=22.1 mean_ps=168.0 port_offset_ps=4.3
    CHECK scan_shift PASS chains=8 failed=0 lengths=2468,2468,2468,2468,2468,2468,2468,2468 bits=64
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=rtl
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=netlist
    CHECK abutment PASS corner=ss setup_model=587.7 setup_flat=588.2 hold_model=217.5 hold_flat=217.5 diff_ps=0.6
    CHECK abutment PASS corner=tt setup_model=715.8 setup_flat=716.3 hold_model=137.3 hold_flat=137.3 diff_ps=0.5
    CHECK abutment PASS corner=ff setup_model=784.5 setup_flat=784.8 hold_model=93.4 hold_flat=93.4 diff_ps=0.4

Global routing still ends with three gcell edges one track over the router's
adjusted capacity (free tracks remain, and detailed routing is clean).

Sign-off run (``signoff run signoff/kangaroo_csi.toml -j 4 --record``,
42 minutes), last lines of its report::

    PASS  slack        36 of 36 items passed, 505 s
    PASS  power        3 of 3 items passed, 1441 s
    PASS  ir           2 of 2 items passed, 1739 s
    PASS  routing      6 of 6 items passed, 1793 s
    PASS  gatesim      20 of 20 items passed, 1855 s
    PASS  rtl          7 of 7 items passed, 1991 s
    PASS  drc          3 of 3 items passed, 2285 s
    PASS  mutants      2 of 2 items passed, 2496 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kangaroo_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (grid of r04)
     - r06
   * - worst setup slack, every mode and corner
     - +28.4 ps
     - +31.0 ps
   * - worst hold slack, every mode and corner
     - -26.9 ps (shift, SS)
     - +6.2 ps (FF)
   * - DRC markers beyond a stock block's
     - 384
     - 0
   * - static IR drop, worst rail
     - 0.75% (fed at every M9 strap)
     - 0.93% (fed at the assumed bumps)
   * - power at 1 GHz, workload run, TT
     - 57.5 mW
     - 57.8 mW (memories 28.0 mW)
   * - clock latency, skew at the registers (sign-off, SS)
     - 259 ps, 43 ps
     - 278 ps, 34 ps
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

The new survivor in r06 is the pin's term of the reset bypass with rst_n
stuck at 0, which only test mode can show; the bench had no run in test
mode. The latest bench adds one (``test_mode_reset``).
