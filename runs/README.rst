====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 30 ps of setup uncertainty; before the clock tree it uses
ideal clocks and placement parasitics. Area is the placed standard-cell and
memory area from the flow's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - detailed placement
     - -76.4
     - -3,324.7
     - +21.6
     - not routed
     - not routed
     - 22,893
     - `r01_placed_baseline.rst`_
   * - r02
     - detailed placement
     - -12.7
     - -45.7
     - +13.8
     - not routed
     - not routed
     - 23,199
     - `r02_synthesis_margin.rst`_

.. _r01_placed_baseline.rst: r01_placed_baseline.rst
.. _r02_synthesis_margin.rst: r02_synthesis_margin.rst
