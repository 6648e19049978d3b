=====================================
r01: first placement of the full RTL
=====================================

The first synthesis of the whole design at N = 4 (101,302 cells, 19,744
registers, 20,638.7 um2 with the memories) went through the floorplan, the
scan swap, timing-driven global placement, chain stitching and detailed
placement. Placement legality, macros, supplies and constraints were clean.

Setup at SS failed on 177 endpoints::

    worst slack max -76.4
    tns max -3324.7
    worst slack min 21.6

Every failing endpoint is the first or second stage of a multiplier:

.. list-table::
   :header-rows: 1

   * - Registers
     - Failing endpoints
   * - residual slices, ``s1_low`` and ``s1_high``
     - 68
   * - residual slices, ``s2_re`` and ``s2_im``
     - 29
   * - ``csi_mgs``, ``s1_low`` and ``s1_high``
     - 40
   * - lanes, delay-stage products
     - 34
   * - ``csi_report``
     - 6

The worst path runs from ``s1_low`` of a residual slice through the
partial-product sum to ``s2_im``, 1,023 ps of data against 947 ps required.
It starts at a scan flop (``SDFHx1``, 100 ps from clock to output) and ends
at one (23 ps of setup).

Diagnosis. Synthesis sizes every path to the clock by its own estimate,
with the plain flops it maps to, and leaves a few picoseconds of slack.
The scan swap after the floorplan then replaces each ``DFFHQNx1`` with
``SDFHx1``, which is slower from clock to output and needs more setup, and
the placed wires add the rest. The multiplier stages are as deep as the
RTL intends; no stage holds logic that belongs elsewhere. The residual
slices cannot take another stage, because their read-to-write distance of
7 cycles is fixed by the 8-cycle limit and the odd parity of the writes.

Fix. Synthesis gets a period of its own that leaves room for the scan swap
and the wires (r02).

Not checked: hold in shift mode, anything after placement.
