=====================================================
r42: first release 4.0 layout, its views and checks
=====================================================

The three RTL levers of release 4.0 (pipeline stages, shared residual
products on the lanes, the working vector in the intermediate memory) were
built together with ``make area-layout THREADS=8`` at commit 2ae35e2's
content. Synthesis ran at high effort on the 780 ps target. The outline
script took the netlist's area at the floorplan and chose the die; the flow
then ran without the chain reference, so the chain banks and trunk taps were
placed on the new edges by the floorplan's rules.

Netlist and outline
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r30)
     - Release 4.0
   * - cells after synthesis
     - 104,696
     - 86,074
   * - registers
     - 19,744
     - 16,124
   * - synthesized area with memories (um2)
     - 20,970.6
     - 18,377.2
   * - standard cells at the floorplan (um2)
     - 16,219.35
     - 13,362.12
   * - die (um)
     - 418.08 x 104.52 (43,698 um2)
     - 388.8 x 97.2 (37,791 um2)
   * - strap pitch
     - 39 x 10.72 um
     - 36 x 10.8 um (135 tracks)
   * - starting utilization
     - 53.15%
     - 53.31%
   * - placed cells (``check_vt_share.py``)
     - 118,373
     - 98,244

The next smaller die, 385.92 x 96.48 um, would start at 54.96%, over the
band. The die is 13.5% below release 2.0's and 1,609 um2 under the
39,400 um2 goal. The floorplan check passes once it compares the chain
columns in database units: the east bank sits on its column's edge at
383.40 um, which the first run of the check read as 383.40000000000003 and
failed (fixed, with a new failing case in ``tests/check_floorplan``).

Flow
====

The whole flow took 3 minutes 9 seconds at 8 threads and 2.2 GB::

    [INFO FLW-0960] Routed design: setup 23.2 ps (TNS 0.0) at SS, hold 10.5 ps (TNS 0.0) at FF and 34.3 ps at SS, 0 slew, 0 capacitance, 0 fanout violations.
    [INFO FLW-0962] ECO: 1925 cells changed or added, 3663 nets routed again.
    [INFO FLW-0960] After the ECO: setup 23.2 ps (TNS 0.0) at SS, hold 17.2 ps (TNS 0.0) at FF and 39.2 ps at SS, 0 slew, 0 capacitance, 0 fanout violations.

At placement the flow's estimate was -56.4 ps (TNS -526 ps). Global
routing used 21.6% of the resources with one overflowing M2 edge, and
detailed routing ended with no violations. The final design area is
20,939 um2 (57%), against 23,966 um2 for release 2.0.

Pipeline stages on the new outline
==================================

``tools/pipe_timing.sh build/area/tree`` times every remaining stage on the
routed layout. The write, stream and intermediate pipes still need their
stage (merged hops -386.5 to +119.5 ps, under the 150 ps rule). The four
coefficient pipes and lane 3's request pipe could go (162.8 to 351.9 ps),
but they share a stage count with streams that need it, and splitting them
would save 132 flops, about 48 um2, against the 524 um2 that the next
smaller outline needs (19,178 um2 of cells and memories at 53.5%). The ingest copy would leave 581.5 ps; it stays
for the reasons of run r41.

Own checks (``make area-checks``)
=================================

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - clock insertion / skew (ps)
     - 306.8 / 40.3
     - 231.7 / 31.7
     - 190.5 / 27.5
   * - chain port registers from the mean (ps)
     - 8.5
     - 5.7
     - 4.5
   * - abutment of 4.0 beside 4.0, setup model (flat) ps
     - 575.6 (576.2)
     - 710.6 (711.1)
     - 782.0 (782.3)
   * - abutment hold, model (flat) ps
     - 217.1 (217.1)
     - 136.6 (136.6)
     - 92.2 (92.2)
   * - reset arc of the models, rising / falling (ps)
     - 151.0 / 144.9
     - 106.9 / 104.6
     - 83.0 / 82.0

One clock-gate level per sink at every corner. SLVT is 6.9% of 98,244
cells (LVT 18.5%, RVT 74.7%). Memory pins keep 506.3 ps of setup at SS and
25.0 ps of hold at FF. Scan shifts through eight chains of 2,015 and 2,016
flops. The four-state reset simulation shows no unknown control output on
the RTL or the netlist. The join check finds the 70 chain pins meeting and
the M9 straps continuing at the 10.8 um pitch (9 M8 straps per supply line
up); the models agree with flat timing within 0.7 ps. Context costs at most
0.05 ps of register hold in either mode, and the worst register hold in
context is +17.21 ps at FF. The hand-off SDC budgets match flat timing
within 0.03 ps in both modes at every corner.

Reset promise at 1.0 GHz. The mean clock arrival at the reference register
is 252.7, 190.8 and 156.9 ps at SS, TT and FF, so the arc's bound
``520 - A`` is 267.3, 329.2 and 363.1 ps, against arcs of at most 151.2,
107.0 and 83.1 ps in flat timing. The gate-level case (``make
area-gate-reset``, SDF at SS and FF) keeps the promise at 4 of 4 clocked
points at each corner, with 128.7 ps to spare at SS where the driver takes
the whole mean arrival, and 9 of 9 late asynchronous falls agree with the
predicted window (158.8 to 602.0 ps at SS). Without the gate it fails, and
the 900 ps setup guard stops on 77 timing-check violations. ``make
area-checks`` took 17 minutes at 4 threads.

Not run here: sign-off, which is run r43, and CI's placed-netlist proof.
