==========================================
r03: designed clock trunk, first full route
==========================================

The clock tree is built as planned: a root buffer at the south-centre pin, a
vertical run on M7 to the trunk row (the mean height of the flops, 44.8 um),
three levels of branch buffers on M6 and sixteen taps about 25.5 um apart.
Each tap drives the heads of its column's groups of flops: a buffer for the
free flops, and a copy of the unit's clock gate for each gated unit, on the
same enable and test enable. The tree builder makes only the leaves below
the heads. The memories come off the clock before the tree and join the
nearest register leaf of their domain after it. The chain banks have groups
of their own at the two end taps.

The netlist is the 780 ps synthesis of r02, on its floorplan (a die of
410.4 x 103.68 um).

First tree
==========

Built with plain minimum-width trunk wires and unsplit groups, the tree
read as follows at placement (SS, late arrival):

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ps)
     - Edge (ps)
   * - root buffer output
     - 35.6
     - 34.9
   * - first branch buffer input
     - 72.6
     - 114.9
   * - first branch buffer output
     - 117.0
     - 30.2
   * - tap 0 output
     - 215.4
     - 21.6
   * - registers, midway between early and late
     - 261.2 to 334.3 (mean 313.0)
     -
   * - latest register, late
     - 359.2
     -

Diagnosis:

- The root net is 235 um of M6 and M7 at minimum width. It took 37 ps and
  left a 115 ps edge at the first branch buffers, which then took 44 ps.
- Gated units are spread over most of the length (lane 3 has flops from
  x = 46 to 394 um), so the columns held 74 groups of 12 to 1,643 flops. The
  tree builder gave most groups of over about 230 flops a third leaf level
  (98 to 109 ps against 60 to 80), and the heads differ (buffer or gate), so
  the groups' latencies spread over 73 ps.

Fixes:

- The root and the first two branch levels run 0.16 um wide on M6 and M7
  (the next width that the deck's width table allows). The branch input
  then arrives at 51.7 ps with a 51 ps edge. The routing rule names only M6
  and M7, since with rules on the lower layers the estimate kept pricing
  the trunk there.
- Groups of over 200 flops are split into bands by height, which leaves
  most groups at two leaf levels.
- After the tree, each group is brought within 8 ps of a target (the 80th
  percentile of the groups as built) by delay buffers ahead of early heads
  and stronger heads on late ones; the chain groups within 5 ps.

Routed result
=============

Routing took the root and branch levels 1 and 2 onto M6 as planned (the
root's vertical run is 44.9 um of M7), but five of the eight level-3 nets
went to M4. Global routing ended with two gcell edges one track over their
adjusted capacity on M6, with free tracks; detailed routing ended with no
violation. Extracted, at the routed layout (``scripts/check_clock.sh``)::

    CHECK clock PASS corner=ss insertion_ps=343.9 skew_ps=35.6 mean_ps=298.0 port_offset_ps=3.4
    CHECK clock PASS corner=tt insertion_ps=255.0 skew_ps=26.3 mean_ps=220.7 port_offset_ps=2.4
    CHECK clock PASS corner=ff insertion_ps=205.0 skew_ps=23.0 mean_ps=177.0 port_offset_ps=2.3

The latest pin at SS is a bank's clock pin (343.9 ps), 6 ps inside the
limit. A memory pin loads its leaf like some forty flops, and the leaf
driver was already the largest of the tree builder's list.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (placement)
     - r03 (routed, extracted)
   * - insertion at SS (ps)
     - 359.2
     - 343.9
   * - skew at SS (ps)
     - 73.1
     - 35.6
   * - chain registers from the mean at SS (ps)
     - 28
     - 3.4
   * - setup WNS at SS / hold at FF (ps)
     - not repaired
     - +33.1 / +13.5
   * - global-route overflow (edges)
     - not routed
     - 2
   * - router DRC markers
     - not routed
     - 0

Follow-up (r04): SLVT trunk buffers for insertion margin, a larger leaf
driver ladder for the memory leaves, and the branch levels held on M6 and
M7.

Not checked: the KLayout deck on the GDS, sign-off timing.
