=====================================================================
r41: distance pipeline stages of release 4.0 from 2.0's routed timing
=====================================================================

Release 2.0 puts two registered stages on every stream that crosses the
block: the ingest write bus to the bank pairs, the q stream and the
coefficients between ``csi_mgs`` and the residual slices, the lanes'
requests to the intermediate memory and its read data back, and the lane
powers to selection. The 24 ``csi_pipe`` instances hold 2,832 flops and
950 um2 after synthesis, sized for a 418 um block. Release 4.0 may drop a
stage only where placed timing shows it unneeded, and the stage counts are
one ``localparam`` per stream, so the worst instance of each stream decides.

Measurement
===========

We timed 2.0's routed layout at SS with its SPEF, the functional SDC (5%
OCV, 30 ps setup uncertainty) and propagated clocks, with the scan inputs
taken out of timing::

    tools/pipe_timing.sh build/lp/tree build/area/pipe_timing_2v0

``scripts/area/pipe_timing.tcl`` groups the pipe registers by instance and
stage, and reports the worst setup path into and out of each group, the
chain banks and the ingest copy register, with where each group is placed.
``scripts/area/pipe_table.py`` reads the stage counts and widths from the
top RTL, and for each pipe estimates the slack of the hops that a removed
stage would merge. It keeps a stage unless every merged hop keeps the
margin set in that script. The run takes about 7 s. Lines of its table,
with the slack of each hop and the worst merged hop for each count kept
(ps)::

    g_antenna[3].write      hops  294.2  701.2  276.0 | keep 0 (none)  -339.9; keep 1 (s1)   219.6 -> 1 of 2
    g_antenna[1].stream     hops  423.7  775.5  446.3 | keep 0 (none)    50.9; keep 1 (s0)   406.4 -> 1 of 2
    g_antenna[3].coef       hops  679.1  610.5  254.4 | keep 0 (none)   -13.6; keep 1 (s1)   505.6 -> 1 of 2
    g_lane[1].inter_data    hops  487.6  764.7   60.6 | keep 0 (none)  -312.1; keep 1 (s1)   410.6 -> 1 of 2
    g_lane[3].inter_request hops  728.2  636.0  209.8 | keep 0 (none)    -8.8; keep 1 (s1)   615.7 -> 1 of 2
    g_lane[1].power         hops  738.6  755.7  753.8 | keep 0 (none)   591.5; keep 1 (s0)   682.6 -> 0 of 2
    ingest copy: hops 714.3 501.0, merged without the copy register 384.6

The first measurement, which chose the stage counts, took the launch of a
path from a gated register at the clock gate's clock pin. The script takes
the register's own clock pin, so the first hop of a pipe fed from a gated
register (``csi_mgs``, the residual slices, the lanes) is 74 to 116 ps
shorter in its table. Four instances would then need no stage (coefficients
of antenna 2, q stream of antennas 2 and 3, requests of lane 0). The worst
instance of each stream still needs its stage, so the counts below are the
same by both measurements.

Decision
========

.. list-table:: Stages by stream
   :header-rows: 1

   * - Stream
     - Parameter
     - 2.0
     - 4.0
     - Worst instance, merged hop with no stage
   * - ingest write bus
     - ``WRITE_PIPE``
     - 2
     - 1
     - antenna 3, -339.9 ps
   * - q stream and coefficients
     - ``STREAM_PIPE``
     - 2 each way
     - 1 each way
     - coefficients of antenna 3, -13.6 ps
   * - intermediate requests and read data
     - ``INTER_PIPE``
     - 2 each way
     - 1 each way
     - read data of lane 1, -312.1 ps
   * - lane powers
     - ``POWER_PIPE``
     - 2
     - 0
     - lane 1, +591.5 ps

The change is ``area/rtl_pipes.patch``. Every intermediate read returns
2 cycles sooner, the powers reach selection 2 cycles sooner, and each
update slot with a residual rewrite lasts ``107 + 37 j`` cycles, one less
than in 2.0. The residual's read and write of one word stay 7 cycles apart
at the memory pins.

.. list-table:: Before and after by stream (flops from the RTL widths and the netlist)
   :header-rows: 1

   * - Stream
     - Instances x width
     - 2.0 flops
     - 4.0 flops
   * - ingest write bus
     - 4 x 74
     - 592
     - 296
   * - q stream
     - 4 x 74
     - 592
     - 296
   * - coefficients
     - 4 x 33
     - 264
     - 132
   * - intermediate requests
     - 4 x 73
     - 584
     - 292
   * - intermediate read data
     - 4 x 64
     - 512
     - 256
   * - lane powers (34 of 42 bits kept in lanes 0 to 2)
     - 4 x 42
     - 288
     - 0
   * - ``csi_pipe`` in all
     -
     - 2,832
     - 1,272

.. list-table:: Area (synthesis at 780 ps with every module kept)
   :header-rows: 1

   * - Unit
     - 2.0
     - 4.0
     - Change
   * - ``csi_pipe``, 24 instances
     - 950 um2, 2,832 flops
     - 427 um2, 1,272 flops
     - -523 um2, -1,560 flops
   * - standard cells at the floorplan, scan flops included
     - about 16,260 um2
     - about 15,705 um2
     - about -555 um2

The other units are unchanged in the RTL.

Bench
=====

The locked bench passed 14 of 14 on the 4.0 RTL, and the choice bench and
the lane regressions at N = 2 and N = 8 passed.

.. list-table:: Cycles
   :header-rows: 1

   * - Case
     - 2.0
     - 4.0
   * - report interval, N = 4
     - 18,483
     - 18,442
   * - report latency, N = 4
     - 18,340
     - 18,299
   * - report interval, N = 2 (``workload_n2``)
     - 36,109
     - 36,068
   * - report interval, N = 8 (``workload``)
     - 9,744
     - 9,703
   * - report latency, N = 8 (``workload``)
     - 9,952
     - 9,911

The 41 cycles are 8 x 2 (intermediate reads), 8 x 2 (powers), 7 x 1
(update slots) and 2 (last coefficient slot), against the limits of 24,000
and 22,528 cycles.

Not checked
===========

- 4.0 has no placement yet. The counts rest on 2.0's 416 um core with no
  credit for 4.0's shorter one, and ``tools/pipe_timing.sh build/area/tree``
  must be run on 4.0's routed layout to confirm every remaining stage.
- No gate-level run was made on the changed RTL.
- The ingest copy register stays. The table allows its removal (384.6 ps
  merged), but the copy is the only load other than the east bank on the
  chain's west-to-east net, which crosses the block in one cycle, and
  without it the ingest input logic would hang on that net. It saves only
  70 flops (about 26 um2).
- Logic power of 4.0 by unit is not measured. ``scripts/power/breakdown.py``
  now takes 4.0's pipe names and gives the same 2.0 tables as before.
