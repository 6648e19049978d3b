==========================================
r02: synthesis period with margin for scan
==========================================

Synthesis now builds for 780 ps while the constraints keep the 1,000 ps
clock. Its estimate at that period (819 ps with its wire model) missed by
3 ps. At 880 ps the placed worst slack was -39.7 ps (TNS -859.8 ps); 780 ps
was taken because it met the placement target with room for the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - cells after synthesis
     - 101,302
     - 105,161
   * - synthesized area (um2, memories included)
     - 20,638.7
     - 21,014.1
   * - placed worst setup slack at SS (ps)
     - -76.4
     - -12.7
   * - placed TNS (ps)
     - -3,324.7
     - -45.7
   * - failing endpoints
     - 177
     - 5
   * - worst hold slack (ps)
     - +21.6
     - +13.8
   * - placed area (um2)
     - 22,893
     - 23,199

The five failing endpoints are residual multiplier stages (worst -12.7 ps
into ``s1_low`` of antenna 1), within the 50 ps allowed at placement. The
flow has not run timing repair yet; the tree stage's repair is expected to
close them.

Not checked: clock tree, routing, fast corner, shift mode.
