======================================================
r40: area of release 2.0 by unit, and the 4.0 levers
======================================================

Release 4.0 must take about 1,970 um2 out of release 2.0's standard cells
(about 16,260 um2 at the floorplan, at most about 14,290). Before any RTL
change we measured where 2.0's area sits. ``make area-units
AREA_UNITS_TREE=build/lp/tree`` synthesizes 2.0's RTL (the built copy, in
the file order of its design description) with the flow's libraries,
barred cells, register policy and 780 ps target, but with every module
kept, and reports each module's cells. ``scripts/area/unit_table.py`` then
sums the modules into units, classifies every register bit of the netlist
by the rules of ``scripts/area/register_purpose.tsv``, and counts the
multipliers of a Yosys elaboration of the same RTL. It stops on any
register that no rule covers, which was seen once with the rule for
``work`` removed::

    unclassified register: csi_mgs work (1024 bits)
    1 registers match no rule in rules_missing.tsv

With the hierarchy kept, synthesis gives 104,151 cells, 19,852 of them
registers, and 20,879.6 um2 with memories (14,687.9 um2 of standard cells,
the 32 clock gates included) in about 10 s on 4 threads. The flow's flat
synthesis of the same RTL gives 20,970.6 um2 and 19,744 registers. The
kept boundaries stop some register merging (108 more registers), yet the
total comes out 91 um2 smaller, so unit figures are good to a few percent.

By unit
=======

Register bits are pipeline (an operand, product, sum or tag in flight,
memory pin and capture registers, distance and chain stages), storage (an
array or hold register read many cycles after it is written) or state
(sequencing, counters, masks, configuration). Multipliers are real products
by operand widths. The RTL splits each on its second operand into a signed
high part and an unsigned low byte, so a 16x16 product is a 16x8 and a 16x9
cell in the elaboration. The index products of atom generation and
addressing (22 cells of 4 bits or less) are left out.

.. list-table:: Release 2.0 at 780 ps, every module kept
   :header-rows: 1

   * - Unit
     - Cells
     - Plan (cells)
     - Bits
     - Pipeline
     - Storage
     - State
     - Multipliers
     - Area (um2)
   * - ``csi_lane`` x 4
     - 35,133
     -
     - 5,474
     - 3,080
     - 2,176
     - 218
     - 16 x 16x12, 8 x 16x16
     - 4,842.3
   * - ``csi_mgs``
     - 24,700
     - 24,000
     - 3,936
     - 1,467
     - 2,368
     - 101
     - 8 x 16x16
     - 3,325.1
   * - ``csi_residual`` x 4
     - 21,209
     - 20,000
     - 3,132
     - 2,980
     - 128
     - 24
     - 16 x 16x16
     - 2,961.8
   * - ``csi_report``
     - 7,755
     - 8,000
     - 1,657
     - 597
     - 952
     - 108
     - 2 x 17x17
     - 1,161.8
   * - ``csi_pipe`` x 24
     - 5,664
     -
     - 2,832
     - 2,832
     - 0
     - 0
     -
     - 949.8
   * - ``csi_select``
     - 4,340
     -
     - 1,239
     - 417
     - 744
     - 78
     -
     - 650.6
   * - ``csi_bank_pair`` x 4
     - 3,209
     -
     - 856
     - 856
     - 0
     - 0
     -
     - 471.1
   * - ``csi_ingest``
     - 625
     -
     - 239
     - 146
     - 0
     - 93
     -
     - 95.9
   * - ``csi_inter``
     - 564
     -
     - 138
     - 138
     - 0
     - 0
     -
     - 81.5
   * - ``csi_chain``
     - 420
     -
     - 210
     - 210
     - 0
     - 0
     -
     - 70.4
   * - ``csi_control``
     - 427
     -
     - 118
     - 0
     - 48
     - 70
     -
     - 60.6
   * - reset tree and synchronizer
     - 63
     -
     - 21
     - 0
     - 0
     - 21
     -
     - 8.4
   * - clock gates x 32
     - 32
     -
     - 0
     - 0
     - 0
     - 0
     -
     - 8.4
   * - standard cells
     - 104,141
     -
     - 19,852
     - 12,723
     - 6,416
     - 713
     - 50 products
     - 14,687.9
   * - memories x 10
     -
     -
     -
     -
     -
     -
     -
     - 6,191.7

The specification's size section is borne out: the update unit has 24,700
cells (about 24,000 planned), the residual slices 5,300 each (about 5,000)
and the report formatter 7,755 (about 8,000). Registers are 40% of the
standard-cell area (5,792 um2 before the scan swap). Storage is a third of
the bits, mostly in four arrays: the lanes' Doppler accumulators (1,152) and
sample words (1,024), ``csi_mgs``'s working vector (1,024) and R factor
(896). The other two thirds are pipeline bits, of which the distance stages
take 2,832 and the first multiplier stages 2,392.

The 50 real products are about 2,880 um2 of logic and 870 um2 of
first-stage flops at the floorplan. Each product's logic was measured on its
own at 780 ps with the same split: 61.7 um2 for 16x16, 47.4 um2 for 16x12
and 73.5 um2 for 17x17.

.. list-table:: Multipliers of release 2.0
   :header-rows: 1

   * - Unit
     - Use
     - Products
     - Logic (um2)
     - First-stage flops
     - Busy in
   * - lanes
     - delay stage, sample times twiddle
     - 16 x 16x12
     - 758
     - 720
     - correlation, 512 of every 768 cycles
   * - lanes
     - atom power, two squares
     - 8 x 16x16
     - 494
     - 392
     - correlation, 8 of every 32 Doppler cycles
   * - residual slices
     - coefficient and rewrite
     - 16 x 16x16
     - 987
     - 784
     - update slots, 64 of 83 stream cycles
   * - ``csi_mgs``
     - two complex multiply-accumulate lanes
     - 8 x 16x16
     - 494
     - 392
     - update slots, back-substitution, co-phasing
   * - ``csi_report``
     - powers, thresholds, phase differences
     - 2 x 17x17
     - 147
     - 104
     - back-substitution and formatting

Schedule
========

The engine runs one step at a time for a packet (``csi_control`` goes from
the pass to the update, back to the pass for the recompute, and to the
report, and takes no new packet until ``rpt_done``). The cycles below are
per report at N = 4, P = 16 and K = 8, from the specification's schedule
and update slot sections and the RTL, with j the earlier atoms of the same
port in an iteration.

.. list-table:: Steps of one report
   :header-rows: 1

   * - Step
     - Cycles
     - Active units
     - Multipliers busy
     - Multipliers idle
   * - correlation, full pass
     - 12,288 (16 x 768)
     - lanes, ``csi_inter``, bank pairs, ``csi_select``
     - lanes 16 x 16x12 and 8 x 16x16
     - residual 16, ``csi_mgs`` 8, report 2
   * - correlation, 7 recomputes
     - 5,376 (7 x 768)
     - as the full pass
     - as the full pass
     - as the full pass
   * - selection, 8 choices
     - about 8 x 17 (a 16-port scan each)
     - ``csi_select``, ``csi_control``
     - none
     - all 50
   * - atom generation and MGS, 8 slots
     - 8 x 25 + 37 x (sum of j), 200 to 1,236
     - ``csi_mgs``
     - ``csi_mgs`` 8 x 16x16 (32 launches an earlier atom, 16 for the norm)
     - lanes 24, residual 16, report 2
   * - coefficient and update, 8 slots
     - 7 x 83 + about 50 in the last slot, which has no rewrite
     - ``csi_mgs``, residual slices, bank pairs
     - residual 16 x 16x16, ``csi_mgs`` 8 x 16x16 (16 scale launches)
     - lanes 24, report 2
   * - back-substitution
     - about 45 at distinct ports, about 100 with one port
     - ``csi_mgs``, ``csi_report``
     - ``csi_mgs`` 8 x 16x16, report 2 x 17x17 (powers of b)
     - lanes 24, residual 16
   * - report formatting
     - about 40 (7 thresholds, then 3 cycles an atom)
     - ``csi_report``, ``csi_mgs`` (co-phasing sums)
     - report 2 x 17x17, ``csi_mgs`` 8 x 16x16
     - lanes 24, residual 16

At distinct ports the steps add to about 18,700 cycles against the bench's
measured latency of 18,340, so about 370 cycles overlap at step edges (a
lane starts the next port's reads while the last powers drain). The
correlation is 95% of the report. The residual, ``csi_mgs`` and report
multipliers are busy in under 5% of cycles, and the lanes' in none of the
update, back-substitution and formatting cycles.

Levers
======

Each lever is counted at the floorplan: 0.3645 um2 for every scan flop
removed (the scan swap's growth included), 0.117 um2 more where the flop
had a load enable (the hold multiplexer, measured on a 64-bit register),
and measured logic figures for multipliers and arrays.

.. list-table:: Levers by estimated gain
   :header-rows: 1

   * - Lever
     - Gain (um2)
     - Estimate
   * - shared arithmetic
     - about 1,420
     - see below: residual products on the lanes 970, one power squarer a
       lane 300, report products on ``csi_mgs`` 150
   * - dead storage
     - about 554
     - ``csi_mgs`` working vector (1,024 flops with enables, 16:1 read
       multiplexer: 568 um2) moved into 16 words of the intermediate memory,
       less 14 um2 for its port select
   * - distance pipelines
     - about 542 (258 to 542)
     - one stage fewer in each of the 24 ``csi_pipe`` instances (1,416
       flops, 516 um2) and no ingest copy (70 flops, 26 um2); the inner two
       antennas and lanes alone give 258 um2
   * - synthesis and repair for area
     - about 310 (295 to 563)
     - flat synthesis of 2.0's RTL: 20,970.6 um2 at 780 ps, 20,660.6 at
       900 ps, 20,454.0 at 1,000 ps, 20,407.8 at 1,000 ps favouring area;
       780 ps at high effort 20,675.8 (r35)
   * - hold feedback under the gates
     - about 165
     - 1,408 hold multiplexers (lane ``doppler``, 4 x 288, and bank-pair
       ``rdata_hold``, 4 x 64)
   * - sum
     - about 3,000
     - against about 1,970 needed

Shared arithmetic. The lanes are idle in every update, back-substitution
and formatting cycle, and the residual, ``csi_mgs`` and report multipliers
in every correlation cycle, so the pool is between those two groups.

- Residual products on the lanes (about 970 um2). At N = 4 lane a sits
  under pair a beside residual slice a. Its delay-stage complex multiplier
  (4 x 16x12) takes the slice's four 16x16 products in the update slots.
  Removed: 16 products (987 um2) and the slices' 784 first-stage flops
  (286 um2). Added: the 16 lane products widened to 16x16 (229 um2), 96
  wider flops in the lanes' operand and product registers (35 um2), a 64-bit
  operand select a lane (30 um2) and the lane gate's enable in the slots.
  The residual loop keeps its 7 cycles, but the select sits in its worst
  stage (+22.5 ps at 1,000 ps in r35). At N = 2 a lane serves two slices,
  so two of the slices keep their own multipliers there. At N = 8 lane 2a
  serves slice a.
- One power squarer a lane (about 300 um2). The two 16x16 squares of an
  atom's power are busy 8 cycles of every 32 (a burst of 8 sums a group).
  One squarer taking the real and imaginary parts in turn removes four
  products (247 um2) and 196 flops (71 um2) for a 16-bit select. A group's
  powers then drain over 16 cycles, about 8 more cycles a port.
- Report products on ``csi_mgs`` (about 150 um2). The report's two 17x17
  products run in back-substitution and formatting, when ``csi_mgs`` uses
  its lanes part of the time. Two of ``csi_mgs``'s eight products widened to
  17x17 (24 um2) take them, which removes 147 um2 of logic and 104 flops
  (38 um2). The launches must not meet those of the solve and co-phasing,
  so the two steps lengthen by about 40 cycles.
- Alternative to part of the first: ``csi_mgs``'s 8 products (637 um2 with
  their flops) on lanes 1 and 2, with operands and results on the lanes'
  intermediate-memory pipes, which are idle in the slots (64 bits each way
  fits one complex product). About 500 um2, but the lanes would then serve
  both ``csi_mgs`` and the slices in the stream phase.
- Operand widths already match the formats (12-bit twiddles, 16-bit
  samples and residuals, 17-bit co-phased sums), so cutting them gives
  nothing beyond the above.

Cycles: the report interval is 18,483 against 24,000 and the latency 18,340
against 22,528. The pool's extra cycles (about 180 for the squarer, 40 for
the report products) and those of dead storage fit with room.

Dead storage. ``work`` holds v and q during a slot and b during
back-substitution and co-phasing. The intermediate memory is read and
written only by the lanes, and only in the pass and recompute states, so its
port is free in every update and report cycle, and its contents are dead
then (the Doppler stage has consumed them). Atom generation rewrites all 16
words at each slot start, so the array is never read before it is written
after a reset. The memory has one port, so the v update's reads and writes
must alternate, and its read data comes one cycle later than the array's.
We estimate the slot at up to 24 cycles plus 16 an earlier atom longer (up
to 640 cycles a report, 471 cycles for the worst slot against 512). The R
factor (896 flops) is live through the recomputes, when the lanes use the
memory, and the atom memory is full, so neither can take it.

Distance pipelines. The 4.0 die is 396.64 um wide against 2.0's 418.08 um,
so the farthest pair and lane sit at most about 190 um from the centre,
where 2.0 put two stages on each stream. One stage fewer everywhere leaves
hops of about 95 um.
Each removed stage shortens the schedule (the slot end, the lanes'
intermediate slots) and must be restated there. The chain banks are not
candidates.

Hold feedback. Only two gated groups load in exactly the cycles in which
their gate opens: the lane's ``doppler`` accumulators (all 288 load on
``return_valid``, the gate's term) and the bank pair's ``rdata_hold`` (loads
on ``read_return[0]`` or ``[1]``, the gate's enable). Neither has a reset,
and each is written before it is read after a reset. Every other gated
register loads on a narrower term: ``sample`` one word of four a
``bank_line[3]``, ``packet`` one set of two, the select entries one port of
16, and everything under the 1.x unit gates on terms narrower than
``busy``. One gate a ``sample`` word would add 1,024 flops (about 120 um2)
for 12 more gates.

Not measured
============

- No lever was made. The gains are estimates from the unit figures, the
  register bits and probes of single operators and of the working vector,
  not from a netlist with the lever in it.
- The step cycles are from the specification and the RTL. No simulation
  split the bench's latency by step.
- Multiplier logic was measured on single products. How synthesis built
  the products inside the units (and whether a radix-4 Booth structure
  would save more) was not examined.
- Placed timing on the 4.0 outline does not exist yet, and the pipeline
  lever rests on it. The residual select's timing was not estimated.
- Power was not estimated. Pooling keeps the lane gates open in the update
  slots.
- The hierarchical figures differ from the flow's flat synthesis by about
  0.4%. Repair buffers and ties after the floorplan are not counted.
