==============================================================
r46: csi_mgs's working vector in the intermediate memory (4.0)
==============================================================

``csi_mgs`` keeps its working vector ``work`` (16 words of two complex
entries, v and then q during an update slot, b during back-substitution and
co-phasing) in 1,024 flops with load enables and a 16:1 read multiplexer.
Run r40 put it at 568 um2 at the floorplan. The intermediate memory is read
and written only by the lanes, and only in the pass and recompute states.
Control starts no pass between ``upd_start`` and ``upd_done``, nor between
``rpt_start`` and ``rpt_done``, and a choice follows the lanes' last
intermediate read, so the memory's words are dead whenever ``csi_mgs`` holds
a vector. The lanes' next pass writes every word before it reads it.

Change
======

``area/rtl_storage.patch`` (``csi_mgs``, ``csi_inter``, ``csi_report`` and
the top) moves ``work`` into words 0 to 15 of the intermediate memory.
``csi_mgs`` drives ``work_req``, ``work_we``, ``work_addr`` (4 bits) and
``work_wdata`` (64 bits) into ``csi_inter``, and reads the memory's output
register ``rdata``, shared with the lanes. A request in cycle c reaches the
memory pins in cycle c + 1, and its data is on ``rdata`` in cycle c + 3.
Lane and working-vector requests are merged without arbitration.

The memory has one port, so the slot changes:

- A new state writes the atom into the 16 words before the first read of v.
- Each earlier atom takes 55 cycles instead of 37, since the v update's 16
  reads and 16 writes alternate on the port.
- The scale and both q streams start one cycle later, since memory data
  comes one cycle later than from flops.

A slot lasts ``123 + S + 55 j`` cycles, with S the distance stages each way
and j the earlier atoms of the same port, which is ``17 + 18 j`` more than in
2.0. The last slot has no rewrite. In back-substitution a level with later
iterations of its port waits 6 steps, so that its b reads come after the
previous level's two writes, and co-phasing reads b one cycle later.

Two assertions guard the sharing. ``work_apart_from_lanes`` in
``csi_inter`` fails on any cycle with a working-vector request and a lane
request, and ``one_work_access`` in ``csi_mgs`` fails if the sequencer asks
for more than one working-vector access in a cycle.

Measurement
===========

Both netlists come from synthesis at 780 ps, medium effort, every module
kept, 4 threads (the synthesis script of ``make area-units`` with an inner
stage report added), one of release 2.0 and one of 2.0 with
``area/rtl_storage.patch`` alone. The copy's RTL differs from the patch
applied afresh only in one comment of ``csi_report``. The 2.0 netlist gives
exactly run r40's figures. The table is from ``scripts/area/unit_table.py``
with the rule copy of run r45, which classes ``has_earlier`` as state.

.. list-table:: Release 2.0 and 2.0 with the working vector in memory, 780 ps, every module kept
   :header-rows: 1

   * - Unit
     - Cells, 2.0
     - Cells, moved
     - Register bits, 2.0
     - Register bits, moved
     - Area, 2.0 (um2)
     - Area, moved (um2)
     - Change (um2)
   * - ``csi_mgs``
     - 24,700
     - 21,546
     - 3,936
     - 2,840
     - 3,325.1
     - 2,779.3
     - -545.8
   * - ``csi_inter``
     - 564
     - 567
     - 138
     - 138
     - 81.5
     - 86.1
     - +4.6
   * - ``csi_report``
     - 7,755
     - 7,970
     - 1,657
     - 1,657
     - 1,161.8
     - 1,163.7
     - +1.9
   * - ``csi_lane`` x 4 (RTL unchanged)
     - 35,133
     - 35,692
     - 5,474
     - 5,474
     - 4,842.3
     - 4,890.8
     - +48.5
   * - ``csi_residual`` x 4 (RTL unchanged)
     - 21,209
     - 21,417
     - 3,132
     - 3,132
     - 2,961.8
     - 2,978.8
     - +17.0
   * - ``csi_bank_pair`` x 4 (RTL unchanged)
     - 3,209
     - 3,352
     - 856
     - 856
     - 471.1
     - 481.8
     - +10.7
   * - the other units (RTL unchanged)
     - 11,571
     - 11,533
     - 4,659
     - 4,659
     - 1,844.1
     - 1,844.6
     - +0.5
   * - standard cells
     - 104,141
     - 102,077
     - 19,852
     - 18,756
     - 14,687.9
     - 14,225.1
     - -462.8
   * - with the memories
     -
     -
     -
     -
     - 20,879.6
     - 20,416.8
     - -462.8

``csi_mgs`` loses 1,096 register bits: 1,024 of storage (the vector, 2,368
to 1,344), 69 of pipeline and 3 of state. At 0.0729 um2 per flop for the
scan swap the change is about -543 um2 at the floorplan, against the 554 um2
estimated in run r40. The lanes, slices and bank pairs have the same RTL in
both copies and moved by +76 um2 together, so the unit figures are good to
about that much. ``csi_mgs`` alone gives 546 um2.

Schedule
========

A monitor bound to the RTL in the locked bench (Verilator, eight of its
cases at N = 4, three at N = 2 and at N = 8) timed every slot and report:

.. list-table:: Cycles measured with the change, two distance stages each way
   :header-rows: 1

   * - Step
     - Cycles
   * - slot with a rewrite, j = 0 to 6
     - 125, 180, 235, 290, 345, 400, 455 (``125 + 55 j``)
   * - last slot of a report, no rewrite
     - 32 fewer (93 at j = 0)
   * - worst slot (j = 7, always the last)
     - 478, and 476 with one stage each way
   * - back-substitution and formatting, K = 8
     - at most 193 with ``rpt_tready`` high

The same monitor found no lane request inside a slot or a report in any run,
no working-vector read of a word not written earlier in the same slot or
back-substitution (for example 3,606 reads in the ``lengths`` case at
N = 4), and at least 25 cycles (29 at N = 8, 22 with one stage each way)
between the lanes' last intermediate access and the choice that starts the
next slot. A stress case with every atom of a report on one port (K = 8,
so slots with j = 0 to 7) passes the bench at N = 2, 4 and 8. The
four-state reset check of the RTL shows no unknown control output (8 reset
cycles, 40 checked).

Bench
=====

The sign-off command's lock, design, bench and coverage checks pass on both
copies that contain the change:

.. list-table::
   :header-rows: 1

   * - Copy
     - Bench runs
     - Report interval, N = 4
     - Latency, N = 4
     - Lines / branches (locked bench alone)
   * - 2.0 with the change
     - 14 of 14
     - 18,734
     - 18,501
     - 99.0% / 97.7%
   * - all three levers (as run r43)
     - 14 of 14
     - 18,693
     - 18,460
     - 99.0% / 97.7%

Release 2.0 gives 18,483 and 18,340 cycles in the lane regression. Against
the limits of 24,000 and 22,528 cycles the change costs 251 cycles of
interval and 161 of latency at N = 4. ``scripts/regress_lanes.sh`` on the
copy with all three levers passes every case at N = 2 and 8, with
36,433 / 35,915 cycles for ``workload_n2`` at N = 2 (latency limit 40,960)
and 9,840 / 10,162 for ``workload`` at N = 8 (latency limit 13,312).

Wrong copies
============

Each wrong copy has one edit. The first two are 2.0 with the change, run in
the locked bench at N = 4 with the design's assertions. The last two are
4.0's RTL in the release 4.0 testbench (``tests/area_bench/run.sh``), whose
bound checks speak with the design's assertions left out:

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - Stopped by
   * - v update on consecutive cycles
     - ``csi_mgs`` reads v at counts 19 to 34 instead of the odd counts
       from 19 to 49
     - ``one_work_access`` at 2,553 ns of ``small``
   * - lanes 30 cycles late
     - 30 more stages on the lanes' intermediate request pipe
     - ``work_apart_from_lanes`` at 1,658 ns of ``small``
   * - ``work_in_pass`` (release 4.0 testbench)
     - a working-vector read with every read of lane 0 in the pass
     - ``working-vector read of word 0 and lane requests 00000001 in one
       cycle`` at cycle 1,109
   * - ``lanes_late`` (release 4.0 testbench)
     - 64 more stages on the lanes' intermediate request pipe, into the
       slot after the choice
     - ``working-vector write of word 0 and lane requests 00001000 in one
       cycle`` at cycle 13,320

Not checked
===========

- No proof. ``csi_mgs`` and ``csi_inter`` were not compared with 2.0 by the
  equivalence checker, whose sequential check cannot pair a vector held in
  flops with one held in memory words. The evidence is the benches, the
  monitor and the assertions.
- The last lane regression of the three-lever copy has no N = 4 runs, and
  N = 4 rests on the sign-off bench above.
- The figures are from synthesis with every module kept, at medium effort.
  The flow's flat synthesis of this change alone was not run.
- Power was not measured for this change alone. The intermediate memory is
  now also read and written in the update slots and the report.
