======================================================
r45: residual products on the lanes' multipliers (4.0)
======================================================

The residual slices and the lanes never compute in the same cycle. Control
starts an update slot only after a choice, which follows the last power of
the pass, and starts the next pass only at ``upd_done``, after the slice's
last write. In release 2.0 each slice still has its own four 16x16 products
(987 um2 of logic and 784 first-stage flops in run r40), idle through the
whole correlation, while each lane's delay-stage multiplier (four 16x12
products) is idle through every update slot. Run r40 put this share at about
970 um2 at the floorplan, the largest of the 4.0 levers.

Change
======

``area/rtl_share.patch`` (``csi_lane``, ``csi_residual`` and the top)
widens the lane's delay-stage multiplier to 16x16 on both operands and lets
it take the slice's complex products in the update slots: ``r`` and
``conj(q)`` for the coefficient, ``c`` and ``q`` for the rewrite. The
twiddles are sign-extended to 16 bits, and each product is split on its
second operand into a signed high and an unsigned low byte. The slice's
operands enter the lane's first stage in the cycle in which they entered
the slice's own stage, and the sums come back two cycles later, in the cycle
in which the slice's second stage held them. No cycle moves at any port of
the lane, the slice, the bank pair or ``csi_select``, and the residual's read
and write of a word stay 7 cycles apart.

.. list-table:: Lane that carries the products of antenna a
   :header-rows: 1

   * - N
     - Lane
   * - 2
     - none, since lane i serves antennas 2i and 2i + 1, whose slices compute
       in the same cycles, so every slice keeps its own multiplier
   * - 4
     - lane a
   * - 8
     - lane 2a (lane 2a + 1 keeps its 16x12 multiplier)

The lane's product registers get a clock gate of their own, enabled by the
lane's own term (``start | active``), the slice's load term (``mul_busy``,
which is ``launch_valid | s1_valid``) and the reset. The assertion
``products_apart`` in the lane fails on any cycle in which a slice's
operands meet a valid delay-stage operand.

Measurement
===========

Both netlists come from ``make area-units`` (780 ps, medium effort, every
module kept, 4 threads), one in a copy of release 2.0 and one in a copy of
2.0 with ``area/rtl_share.patch`` alone. Their RTL was checked against
``eco/``, ``lp/`` and the current patch file applied afresh, and is the same.
On the shared copy the table step stops, because
``scripts/area/register_purpose.tsv`` has no rule for the lane's new
registers::

    unclassified register: csi_lane g_shared_multiply.s1_conjugate (4 bits)
    unclassified register: csi_lane g_shared_multiply.s1_high (384 bits)
    unclassified register: csi_lane g_shared_multiply.s1_low (400 bits)
    unclassified register: csi_lane g_shared_multiply.s2_im (132 bits)
    unclassified register: csi_lane g_shared_multiply.s2_re (132 bits)
    5 registers match no rule in scripts/area/register_purpose.tsv

The table below was made by ``scripts/area/unit_table.py`` on the same
netlist with a copy of the rule file that classes ``g_shared_multiply.s1_*``
and ``g_shared_multiply.s2_*`` as pipeline (the same copy classes ``csi_mgs``'s
``has_earlier`` as state for runs r46 and r47). Synthesis took 20.5 s of processor time for the
shared copy and 21.6 s for 2.0.

.. list-table:: Release 2.0 and 2.0 with the shared products, 780 ps, every module kept
   :header-rows: 1

   * - Unit
     - Cells, 2.0
     - Cells, shared
     - Register bits, 2.0
     - Register bits, shared
     - Area, 2.0 (um2)
     - Area, shared (um2)
     - Change (um2)
   * - ``csi_lane`` x 4
     - 35,133
     - 39,233
     - 5,474
     - 5,566
     - 4,842.3
     - 5,366.0
     - +523.7
   * - ``csi_residual`` x 4
     - 21,209
     - 9,413
     - 3,132
     - 2,084
     - 2,961.8
     - 1,294.8
     - -1,667.0
   * - ``csi_mgs``
     - 24,700
     - 25,362
     - 3,936
     - 3,936
     - 3,325.1
     - 3,364.6
     - +39.5
   * - ``csi_report``
     - 7,755
     - 7,718
     - 1,657
     - 1,657
     - 1,161.8
     - 1,150.9
     - -10.9
   * - clock gates
     - 32
     - 36
     - 0
     - 0
     - 8.4
     - 9.4
     - +1.0
   * - the other units (unchanged RTL)
     - 15,312
     - 15,255
     - 5,653
     - 5,653
     - 2,388.3
     - 2,386.3
     - -2.0
   * - standard cells
     - 104,141
     - 97,017
     - 19,852
     - 18,896
     - 14,687.9
     - 13,572.2
     - -1,115.7
   * - with the memories
     -
     -
     -
     -
     - 20,879.6
     - 19,764.0
     - -1,115.6

The multipliers go from 16 x 16x12 and 8 x 16x16 in the lanes and 16 x
16x16 in the slices to 24 x 16x16 in the lanes and none in the slices. The
slices lose 1,048 register bits: the 784 first-stage bits and the 264 bits
of their second-stage sums, which the lanes' own second stage now holds.
The lanes gain 92 bits: wider partial products and second-stage sums, and
a conjugate flag each.
With 956 fewer flops to swap for scan (0.0729 um2 each), the change is about
-1,185 um2 at the floorplan, against the 970 um2 estimated in run r40. The
estimate kept the slices' second stage and took the lanes' growth as
294 um2, while synthesis put it at 524 um2. ``csi_mgs`` is unchanged and
moved by 39.5 um2, which shows the noise of a unit figure.

Synthesis with the worst endpoints listed (the same script with a report
of every endpoint) gives the lanes' worst path at 780 ps, with ideal clocks
and wires by fan-out, before any repair:

.. list-table::
   :header-rows: 1

   * - Copy
     - Lanes' worst endpoint
     - Slack (ps)
   * - 2.0
     - ``re_cos_high[20]`` from ``operand_cos[11]``
     - +26.9
   * - shared
     - ``g_shared_multiply.s1_low[1][23]`` from the residual's ``launch_valid``
     - -12.9

The new worst path is the operand select in front of the first stage. In
the same pair of runs the unchanged ``csi_mgs`` went from -120.4 to
-262.5 ps, so these figures only say that the select costs tens of
picoseconds. The routed layout with all three levers closes (run r42,
+23.2 ps, and +36.5 ps at sign-off in run r43).

Bench
=====

``scripts/regress_lanes.sh 2 4 8`` in the shared copy passes every case, and
every cycle count equals release 2.0's in the same script:

.. list-table::
   :header-rows: 1

   * - N, case
     - Report interval
     - Latency
   * - 2, ``workload_n2``
     - 36,109
     - 35,771
   * - 4, ``workload``
     - 18,483
     - 18,340
   * - 4, ``workload_n2``
     - 18,366
     - 18,730
   * - 8, ``workload``
     - 9,744
     - 9,952
   * - 8, ``workload_n2``
     - 9,822
     - 10,186

The sign-off command's lock, design, bench and coverage checks on a copy
with all three levers pass (14 of 14 bench runs, 18,693 and 18,460 cycles,
99.0% of lines and 97.7% of branches by the locked bench alone), as in run
r43.

Proofs and checks
=================

The formal notes of the shared arithmetic, as read for this record, check
the lane and residual slice of one antenna against 2.0's pair built from
the same RTL, and give:

- Proved: the delay-stage products for each of the nine twiddle values
  (SAT on a combinational lemma, about 2 minutes in all). The group at
  N = 4 from reset, by k-induction at depth 4 (also 6 and 8) on a miter in
  which the wide products are cut and tied by assumptions (equal operands
  give equal products, the delay-stage pairs obey the lemma), with
  ``scan_en`` at 0 and 2.0's power-up state chosen to match 4.0's in the
  registers that load during the reset cycle. Invariants proved with it
  include the lane idle in update slots, the slice idle in correlation and
  the stage-1 and stage-2 relations of the shared products. The group at
  N = 2 is equivalent by the equivalence checker, with ``scan_en`` at 0 and
  the clock gates taken as load enables.
- Refuted as they must be: a wrong split (twiddle zero-extended to 16 bits)
  by the lemma, and a wrong gate (``u_product_gate`` without ``mul_busy``)
  at N = 4, both by a bounded check of the miter (``residual_stage_1``
  fails 7 cycles after reset) and by the equivalence checker
  (``res_wdata[13]`` differs 36 cycles after reset).
- The group at N = 8 was proved later by the same miter at eight lanes,
  depth 4, in 746 s (``tests/area_formal/group_n8.sh``).
- Not proved: the reverse direction with free inputs (every 2.0 behaviour
  being one of 4.0's, which does not hold for 2.0 power-up states whose two
  reset-cycle registers differ), and scan mode.

The equivalence checker alone does not decide N = 4 or N = 8. Its logs of
these jobs (``tools/lp_equivalence.sh`` with the jobs of
``area/formal/jobs_share.txt``) give, with wall times: N = 2 equivalent in
31 s, N = 4 undecided after 12 minutes 51 seconds with 634 registers
unpaired, N = 8 undecided after 4 minutes 47 seconds with 1,142 unpaired,
and the wrong gate refuted in 23 s.

A simulation of the lane-mode arithmetic (2.0's 16x6 split against the
shared 16x16 unit, compiled with Verilator) compares every 16-bit sample
against every 12-bit twiddle with the other operand pair at zero, 625
combinations of extreme values, and 50,000,000 random operand sets. It was
run again for this record::

    lemma: 586871537 cases, 0 differ

in 38 s. The same check with the twiddle zero-extended reports 159,214,526
cases different.

Not checked
===========

- The reverse direction and scan mode are not proved.
  ``tests/area_formal/run.sh`` (3 minutes 27 seconds, the N = 4 proof and
  its wrong copy with the lemmas) passes, and runs in CI.
- ``products_apart`` has not been seen to fail on a wrong copy, and the
  release 4.0 testbench has no wrong copy of the shared products.
- ``make area-units`` stopped on 4.0's RTL until ``register_purpose.tsv``
  had rules for the lanes' new registers and ``csi_mgs``'s ``has_earlier``,
  which were then added.
- The figures are from synthesis with every module kept at medium effort.
  The flow's flat synthesis of this lever alone was not run.
- Power of this lever alone was not measured. With all three levers the
  lanes spend 1.96 mW more at the workload (run r43), since their gate now
  opens in the update slots too.
