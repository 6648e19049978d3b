======================================
r07: the 4:1 outline, routed and timed
======================================

The floorplan moved from 410.4 x 105.84 um (3.88:1) to 418.08 x 104.52 um,
exactly 4:1, with the M8/M9 mesh at 39 pitches of 10.72 um, the memories
flush with a core top on row 380, and the IR feed points read from the
final DEF. The shift mode now times ``scan_en`` as an input at 100 MHz. The
RTL, the synthesis settings and the rest of the flow were unchanged. The
flow ran from synthesis to the ECO stage in about 3 minutes with 8 threads.
Sign-off then ran its layout and timing groups and the goals on a copy of
the layout folder (``--only layout,timing,goals``, 17 minutes).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (3.88:1)
     - r07 (4:1)
   * - die
     - 410.4 x 105.84 um
     - 418.08 x 104.52 um (43,698 um2)
   * - floorplan utilization (own check)
     - 53.13%
     - 52.76%
   * - worst slack after placement, flow estimate
     - -10.3 ps
     - -65.2 ps
   * - global-route overflow
     - 3 edges
     - 6 edges, one track each
   * - router markers after detailed routing
     - 0
     - 0
   * - setup at SS, sign-off
     - +31.0 ps
     - +23.8 ps
   * - hold, worst mode and corner, sign-off
     - +6.2 ps
     - +4.6 ps (FF)
   * - setup in shift mode at SS
     - (``scan_en`` held)
     - +6.53 ns; ``scan_en`` paths +6.58 ns
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 0.93%
     - 1.00% and 1.02% (7.0 and 7.1 mV)
   * - power
     - 57.8 mW
     - 57.5 mW (memories 28.0 mW)
   * - placed standard cells
     - 114,401
     - 114,800

The placement estimate read worse than before, yet the routed design met
setup with 23.8 ps to spare and the ECO stage found nothing to repair. As in
earlier runs, the estimate after placement is pessimistic, because the
clock tree is not built and the chain and memory paths are timed with ideal
clocks and estimated wires.

Worst paths by class
====================

* Setup, functional mode at SS: ``g_antenna[2].u_residual.s1_low[0][0]`` to
  ``s2_re[31]`` in the same residual slice, +23.8 ps. The ``rst_n`` wire to
  the synchronizer has +37.2 ps against its 500 ps bound.
* Hold, both modes at FF: ``scan_in[1]`` to
  ``g_antenna[1].u_residual.q_now[23]``, +4.6 ps, then two paths inside the
  MGS unit's R store at +11.9 and +12.4 ps.
* Memory pins: reported separately in run r08.
* Slew, capacitance, fanout, router markers: none.
* IR: 1.02% on VSS, against the macro's share of 1.5% and the limit of 3%.

The global router left one track of overflow on six gcell edges, the
tightest near (162, 46) um and (180, 60) um, at 90% of what detailed
routing can fill; overall usage is 21% (M4 32%, M6 32%). Detailed routing
ended with no marker. The sign-off command's deck and crossings checks were
not run here; they ran in r08.

What we would try next
======================

The hold margin at the scan inputs (+4.6 ps) is the smallest figure. The
flow repairs hold to 15 ps at FF with its own estimate, and extraction took
about 10 ps off the worst scan-input path. A larger hold margin on the scan
inputs alone, or a delay cell at each ``scan_in`` port buffer, would give
room without touching the functional paths. The overflow edges sit in the
logic below the memory row and could be relieved with a lower placement
density there.
