===================================
r04: routed, filled layout and ECO
===================================

This run takes the current RTL from synthesis (780 ps) through placement on
the enlarged floorplan (a die of 410.4 x 105.84 um), the clock trunk of r03,
routing, fill, the final DEF and GDS, the ECO stage and the routed picture,
each as a make target. Three changes follow r03:

- The trunk's 31 buffers are SLVT. Every register's insertion fell by about
  30 ps (SS insertion 342.6 to 310.2 ps on the same placement), for 31 cells
  against the 28% cap.
- Where a memory's clock pin joins a leaf, the leaf driver may grow up to
  BUFx24 instead of BUFx12f. This did not help: such leaves still run 12 to
  13 ps later than before the memory joined, since the larger driver loads
  its own parent. The SLVT trunk gives the insertion margin instead.
- The root and branch nets are held on M6 and M7 during routing. In r03 five
  of the eight level-3 nets were routed on M4; now every branch run is on M6
  with short M7 jogs, and the root's vertical run is on M7.

Clock tree
==========

The tree has 144 group heads (99 of them copies of the ten clock gates) and
131 delay buffers from the balance::

    [INFO FLW-0944] Clock trunk: 31 buffers, 16 taps on the row at 47.25 um, 144 group heads.
    [INFO FLW-0952] Clock balance: mean 277.1 ps, groups 263.6 to 289.3 ps, 131 delay buffers.
    [INFO FLW-0953] Chain bank chain_west: 274.7 ps.
    [INFO FLW-0953] Chain bank chain_east: 282.0 ps.

Seven groups still got a third leaf level, and they set the late end of the
balance. Extracted, at the routed layout::

    CHECK clock PASS corner=ss insertion_ps=303.9 skew_ps=29.3 mean_ps=267.9 port_offset_ps=4.5
    CHECK clock PASS corner=tt insertion_ps=229.0 skew_ps=23.7 mean_ps=201.2 port_offset_ps=3.9
    CHECK clock PASS corner=ff insertion_ps=188.3 skew_ps=20.9 mean_ps=164.6 port_offset_ps=2.9

Routing
=======

Global routing ended with three gcell edges one track over the adjusted
capacity (the layer's tracks less the 25% reserve), none short of real
tracks. The congestion report puts them in multiplier logic at (330 to 353, 26 to
30) um. Across runs the count was 1 to 8, always in dense
logic or at the top edge of bank pair 1's set-1 memory, where the read data
of the intermediate memory crosses to logic placed in the pair's channel and
the grid's M5 to M8 via stacks take M6 tracks. A smaller reserve on M6
(15%) and on every layer (20%) were tried at global route and left 1 to 2
edges over, so the platform's 25% stays. Detailed routing converged to no
violation, and no antenna violation was found.

ECO
===

The ECO stage timed the final database with extracted parasitics at both
corners and found nothing to repair, so it changed nothing::

    [INFO FLW-0960] Routed design: setup 16.7 ps (TNS 0.0) at SS, hold 13.7 ps (TNS 0.0) at FF and 34.0 ps at SS, 0 slew, 0 capacitance, 0 fanout violations.
    [INFO FLW-0961] ECO: nothing to repair.

Its repair path was exercised on an earlier routed database of this flow by
raising its targets to 40 ps of setup and 20 ps of hold: 3,486 cells were
added or resized, 6,933 nets were routed again, detailed routing ended with
no violation, and the result read 40.0 ps of setup and 20.0 ps of hold.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup WNS at SS, extracted (ps)
     - +33.1
     - +16.7
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - hold at FF, extracted (ps)
     - +13.5
     - +13.7
   * - clock insertion at SS (ps)
     - 343.9
     - 303.9
   * - clock skew at SS (ps)
     - 35.6
     - 29.3
   * - global-route edges over adjusted capacity
     - 2
     - 3
   * - router DRC markers
     - 0
     - 0
   * - standard cells (no fill or taps)
     - 116,346
     - 114,696
   * - design area (um2, memories included) and utilization
     - 23,963, 58%
     - 23,821, 56%
   * - SLVT share of cells
     - 7.0%
     - 8.6%

The KLayout deck of the platform was run on the routed wiring alone (the
cells removed from a copy of the GDS, since the full deck had not finished
its front-end layers after six minutes). The trunk gives no M6.W.3, M7.W.3,
V5 or V6 marker. The grid's M5 to M8 via stacks give 1,444 M6.W.2 markers:
their M6 landing pads are 1.536 um tall against the 0.64 um maximum. The
signal wiring gives M5 line-end markers (M5.W.5, M5.S.2, M5.S.5) and M2 and
M3 area and spacing markers, which the removed cells may explain in part.

Not checked: the full deck with the cells, sign-off timing, IR drop, shift
mode, equivalence of the routed netlist.
