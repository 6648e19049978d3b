=============
Release notes
=============

Every release below is the same CSI engine at N = 4. Releases 1.0 to 3.0
are on a 418.08 x 104.52 um outline and release 4.0 on a 388.8 x 97.2 um
one. Release 2.0 is the 1.0 GHz hand-off, release 3.0 its 1.2 GHz speed
grade and release 4.0 its area-recovered derivative for new arrays. The
README gives their targets and results (section "Status"), and each section
here gives what changed, the views, the further checks and the known
limitations. The build notes say how each release is built and signed
off.

Release 4.0
===========

Release 4.0 is the area-recovered derivative of release 2.0 for new arrays.
It keeps 2.0's function, bit-exact at every port, at 1.0 GHz in the
functional mode and 100 MHz in shift, with N = 4 and 2.0's ten memories,
ports, pin sides and layers, modes, clock structure and reset behaviour, on
a 388.8 x 97.2 um die (37,791 um2, 13.5% below 2.0's). Its height, pin
offsets and strap pitch are its own, so an array of 4.0 is all 4.0, and a
4.0 takes the place of no 1.x, 2.0 or 3.0 instance (integration notes,
section "Release 4.0, the area-recovered derivative"). Its patches are in
``area/`` and apply after those of ``eco/`` and ``lp/``.

* Three RTL changes recover the area (specification, section "Area
  recovery"). The distance stages are cut to what 2.0's routed timing needs
  (run r41). Each residual slice's complex products run on its antenna's
  lane multiplier, widened to 16 x 16, which is idle in every update slot.
  The working vector of ``csi_mgs`` moves into words 0 to 15 of the
  intermediate memory, whose port the lanes leave free in the update and
  report states. Synthesis runs at high effort at the same 780 ps target.
  Standard cells at the floorplan fell from 16,219.35 to 13,362.12 um2
  (17.6%) and registers from 19,744 to 16,124 (run r42).
* The outline is derived from the synthesized netlist by the rule of the
  specification's section "Outline of release 4.0": the smallest 4:1 die
  of whole strap pitches whose core starts at 53.0 +- 0.5%. That is 36
  pitches of 10.8 um at 53.31%, 1,609 um2 under the goal of 39,400 um2
  (run r42).
* The limits are the release limits with the die-area goal alone at most
  39,400 um2 (``signoff/kangaroo_csi_area.limits.toml``, checked by
  ``tests/limits_area``). ``kangaroo_csi-area`` signed off whole with
  ``--record`` (SIGNOFF PASS, 28 checks, run r43), with +36.5 ps of setup,
  +16.9 ps of hold and 23.15 mW of logic power at the workload, under
  2.0's 23.45 mW.
* ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
  f4e2f78 built releases 1.0, 1.1, 2.0, 3.0 and 4.0, each final DEF
  byte-equal to its record (4.0's ``95ac3ca3...``, as runs r42 and r43),
  and signed all five off with the release bars and every own check in
  205 minutes (SIGNOFF PASS five times, run r44). Release 4.0 passed the
  release bars on the project's build as well, with the final bench and
  every figure as run r43 (SIGNOFF PASS, 29 checks, 40 minutes, run r48).
  Later commits add the proofs and the bench's survivor script, and change
  CI, checks' tests and documents, but no flow input.
* The pipes take 41 cycles off a report at N = 4, the working vector adds
  ``17 + 18 j`` cycles to each update slot and up to 43 to
  back-substitution and co-phasing, and the shared products move no cycle
  at any port. The locked bench reads a report interval of 18,693 cycles
  and a latency of 18,460 (run r43). The residual loop keeps its 7 cycles,
  the running maximum its one cycle and the chain its two.
* Release 4.0 is built without release 1.1's chain reference. Its chain
  banks and trunk taps are placed on its own edges, and their clock is held
  to the 30 ps rule of every layout, not to 2.0's arrival (run r42). The
  reset promise at the report port is derived again on the 4.0 layout
  (specification, section "Reset promise of release 4.0").
* A testbench of its own (``area/bench``) runs beside the locked and choice
  benches. It binds checks to the memories and to every unit that shares a
  memory port, counts for coverage and mutants, and does not count at a
  release.

.. image:: images/layout_area.png
   :width: 100%

The picture of the 4.0 layout is drawn by ``make picture-layout`` as those
of 2.0 and 3.0 are. The memories keep their order along the north edge, and
the straps, pins and clock trunk are 4.0's own.

Views of release 4.0
--------------------

``make area-views`` writes them into ``build/area/tree/build/views/handoff/``,
with the file names of release 1.2's views. Every 4.0 instance is timed with
these views, and no figure of 2.0's applies to it. The hand-off SDCs move
the port budgets by 4.0's mean register arrival (252.7, 190.8 and 156.9 ps
at SS, TT and FF) and write the bound to ``rpt_tvalid`` as 717.3, 779.2 and
813.1 ps (run r42). The integration notes give the pin offsets and straps
of the 4.0 abstract.

Checks of release 4.0
---------------------

These checks come beside the targets in the README. Each figure names the
run that printed it, or the test or note that holds it.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
     - Source
   * - Limits against the release limits
     - equal but the die-area goal (at most 39,400 um2)
     - equal; ten altered copies fail
     - ``tests/limits_area`` in CI
   * - Lane and residual group of one antenna against release 2.0
     - equal from reset
     - proved at N = 2, 4 and 8 (at 4 and 8 in one direction, with
       ``scan_en`` at 0); a wrong gate enable refuted at N = 4
     - ``tests/area_formal`` (N = 8 in ``group_n8.sh``); "Formal checks of
       the shared arithmetic", section "What is proved"
   * - Delay-stage products of 4.0's split against 2.0's, each of the nine
       twiddle values
     - equal for every 16-bit operand
     - proved; a wrong split refuted
     - as above
   * - Lane-mode arithmetic of the shared multiplier, exhaustive
     - no difference
     - none in 586,871,537 cases
     - run r45
   * - Working-vector and lane requests at the intermediate memory;
       shared operands against delay-stage operands
     - never in one cycle
     - never, in every bench run on the RTL; nine wrong copies fail the
       4.0 testbench
     - assertions in sign-off ``bench``, the 4.0 testbench in sign-off
       ``coverage`` (run r43); ``tests/area_bench`` in CI
   * - Residual read-to-write distance; chain
     - 7 cycles; 2 cycles
     - 7 cycles in every bench run on the RTL; 2 cycles on the RTL and
       both netlists
     - sign-off ``bench``, ``coverage`` and ``gatesim`` (run r43)
   * - Pipe stages on the 4.0 layout
     - a stage goes only where every merged hop keeps 150 ps
     - write, stream and intermediate stages needed (merged hops -386.5 to
       +119.5 ps); see the limitations for the coefficient pipes
     - ``tools/pipe_timing.sh`` on 4.0 (run r42)
   * - Outline against its rule
     - smallest 4:1 die in the band
     - 388.8 x 97.2 um at 53.31%; the next smaller die, 385.92 x 96.48 um,
       at 54.96%
     - ``make area-outline``, ``tests/area_outline`` (run r42)
   * - Clock gates between ``clk`` and any sink
     - 1
     - 1 at SS, TT and FF
     - ``scripts/check_clock.sh`` (run r42)
   * - Pins and straps across an abutment of 4.0 beside 4.0
     - meet
     - 70 chain pins meet; the M9 straps continue at 10.8 um
     - ``make abutment`` in the 4.0 copy (run r42)
   * - Hand-off SDC against the budgets, every port and bound, each corner
       and mode
     - 0.5 ps
     - 0.03 ps at most
     - ``make abutment`` in the 4.0 copy (run r42)
   * - Hold lost in context, two abutted instances, both modes
     - none
     - 0.05 ps at most; worst register hold in context +17.21 ps (FF)
     - ``make context-hold`` in the 4.0 copy (run r42)
   * - ``rpt_tvalid`` at the edge of cycle 0, ``rst_n`` from a ``clk``
       register within the mean arrival
     - low at the packer's required time
     - low at 4 of 4 clocked points at SS and FF, 128.7 ps to spare at SS;
       9 of 9 late falls in the predicted window; fails without the gate
     - ``make area-gate-reset`` (run r42)
   * - Arc from ``rst_n`` to ``rpt_tvalid``
     - ``520 - A``: 267.3, 329.2, 363.1 ps at SS, TT, FF
     - 151.0, 106.9, 83.0 ps rising in the models, at most 151.2, 107.0,
       83.1 ps flat; sign-off slack +88.9 ps at SS
     - ``make reset-arc`` (run r42); sign-off ``slack`` (run r43)
   * - Slack at memory pins, setup at SS and hold at FF (estimate)
     - >= 0 ps
     - setup +506.3 ps, hold +25.0 ps
     - ``scripts/memory_slack.sh`` (run r42)
   * - Scan shift through every chain
     - 8 chains
     - 8 chains of 2,015 and 2,016 flops shift
     - ``tools/scan_shift.sh`` (run r42)
   * - No unknown control output after reset (RTL, netlist)
     - none
     - none
     - ``tools/reset_xprop.sh`` (run r42)
   * - Locked bench on the synthesized and final netlists
     - passes
     - passes from three random starts and from all ones
     - sign-off ``gatesim`` (run r43)
   * - Bench, coverage, mutants
     - sign-off bars
     - 14 of 14 items; lines 99.28%, branches 98.16% with the three
       benches (99.0% and 97.7% by the locked bench); mutants 26 of 30 and
       18 of 20 (26 of 30 and 17 of 20 by the locked bench)
     - sign-off ``bench``, ``coverage``, ``mutants`` (run r43)

Figures of release 4.0
----------------------

.. list-table:: Release 2.0 (run r30) against release 4.0 (runs r42 and r43), both at 1.0 GHz
   :header-rows: 1

   * - Figure
     - 2.0
     - 4.0
   * - die
     - 418.08 x 104.52 um (43,698 um2)
     - 388.8 x 97.2 um (37,791 um2)
   * - standard cells at the floorplan
     - 16,219.35 um2
     - 13,362.12 um2
   * - registers
     - 19,744
     - 16,124
   * - cells after synthesis / placed
     - 104,686 / 118,373
     - 86,064 / 98,244
   * - setup, worst of both modes and three corners
     - +16.9 ps
     - +36.5 ps
   * - hold, worst
     - +16.8 ps (FF)
     - +16.9 ps (FF)
   * - clock insertion / skew at SS
     - 311.5 / 42.0 ps
     - 306.8 / 40.3 ps
   * - SLVT share of cells
     - 6.4%
     - 6.9%
   * - logic power at the workload, TT
     - 23.45 mW
     - 23.15 mW
   * - power with the memories' assumed figures (estimate)
     - 51.48 mW
     - 51.16 mW
   * - static IR drop, VDD and VSS (estimate)
     - 0.98% and 0.89%
     - 0.85% and 0.95%
   * - ``rtl`` compare points on random cycles
     - 2,311 of 60,201
     - 1,530 of 49,332
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks

The units below are release 2.0's, synthesized at 780 ps with every module
kept (run r40), with the change that each 4.0 patch makes to them
(specification, section "Area recovery", and run r41 for the pipes).
Units that share a change are counted together.

.. list-table:: Area and registers by unit, synthesis at 780 ps with every module kept
   :header-rows: 1

   * - Unit
     - 2.0 area (um2)
     - 2.0 registers (bits)
     - Change in 4.0 (um2)
     - Change in 4.0 (bits)
   * - ``csi_lane`` x 4 and ``csi_residual`` x 4 (shared products)
     - 4,842.3 and 2,961.8
     - 5,474 and 3,132
     - +523.7 and -1,667.0
     - -956
   * - ``csi_mgs`` and ``csi_inter`` (working vector in memory)
     - 3,325.1 and 81.5
     - 3,936 and 138
     - -545.9 and +4.6
     - -1,096
   * - ``csi_pipe`` x 24 (distance stages)
     - 949.8
     - 2,832
     - -523
     - -1,560
   * - ``csi_report``
     - 1,161.8
     - 1,657
     - none
     - none
   * - ``csi_select``
     - 650.6
     - 1,239
     - none
     - none
   * - ``csi_bank_pair`` x 4
     - 471.1
     - 856
     - none
     - none
   * - ``csi_ingest``, ``csi_chain``, ``csi_control``, reset tree and
       clock gates
     - 243.7
     - 588
     - none
     - none
   * - standard cells
     - 14,687.9
     - 19,852
     -
     -

The flow's flat synthesis at high effort takes the rest: 18,377.2 um2 with
the memories against 20,970.6 um2 for release 2.0 (run r42).

.. list-table:: Logic power by unit at the workload, TT, mW (``scripts/power/breakdown.py``, runs r30 and r43)
   :header-rows: 1

   * - Unit
     - 2.0
     - 4.0
   * - four lanes
     - 12.710
     - 14.665
   * - four residual slices
     - 0.556
     - 1.007
   * - ``csi_mgs``
     - 0.652
     - 0.900
   * - ``csi_pipe`` stages
     - 4.904
     - 2.328
   * - shared clock tree
     - 2.033
     - 1.510
   * - the rest
     - 2.624
     - 2.751
   * - total
     - 23.479
     - 23.161

The script's totals differ from sign-off's by 0.03 and 0.01 mW.

.. list-table:: Cycles
   :header-rows: 1

   * - Case
     - 2.0
     - 4.0
     - Limit
     - Source
   * - report interval, N = 4
     - 18,483
     - 18,693
     - 24,000
     - locked bench, ``workload`` (runs r30 and r43)
   * - report latency, N = 4
     - 18,340
     - 18,460
     - 22,528
     - as above
   * - report latency, N = 2 and N = 8
     - 35,771 and 10,186
     - 35,915 and 10,510
     - 40,960 and 13,312
     - lane regressions (run r16 for 2.0; specification, section
       "Schedule of release 4.0")
   * - intermediate read, request to data at the lane
     - 7
     - 5
     -
     - specification, section "Schedule of release 4.0", from the RTL
   * - update slot with a residual rewrite, j earlier atoms of the port
     - ``108 + 37 j``
     - ``124 + 55 j``
     - 512
     - as above
   * - last slot, coefficients only, worst case (j = 7)
     - 335
     - 476
     - 512
     - as above
   * - back-substitution and formatting, K = 8
     - at most 150
     - at most 193
     -
     - as above

Known limitations of release 4.0
--------------------------------

Those of release 2.0 hold, with these changes and additions.

* The shared products are proved against release 2.0 from reset in one
  direction: for every power-up state of the 4.0 lane and residual group,
  with ``scan_en`` at 0, its outputs are those of 2.0's group from a
  matching power-up state, at N = 4 and 8 (k-induction on a miter whose
  cut products rest on a proved lemma) and at N = 2 (the equivalence
  checker); wrong copies are refuted. The reverse direction does not hold
  for 2.0 power-up states whose two reset-cycle registers differ, and scan
  mode is not covered ("Formal checks of the shared arithmetic", run r45).
  The pipeline and storage levers move cycles, so they are covered by the
  benches, not by proofs.
* The ``rtl`` check proves all 104 outputs and 14,684 of 16,214 registers'
  next states, and leaves 1,530 of 49,332 compare points to random cycles,
  which showed no difference (run r43). Most are the lanes' shared
  stage-1 registers (``g_shared_multiply.s1_high``), which synthesis at
  high effort built from a different split of the products. The
  equivalence checker proves the synthesized netlist equal to the RTL in
  26 s (``make -C build/area/tree equivalence-synth``, run r49), and
  sign-off's ``equiv`` proves the final netlist equal to the synthesized
  one, so the final netlist is proved in two steps.
* Mutants 9, 20, 30 and 31, and 93 and 110 of the control draw, survive
  the three benches (run r43). Five are release 2.0's survivors under the
  draw's new numbers: 9 (``u_select.iteration[1]`` inverted), 20 (the
  ``cur_iter`` load inverted), 30 (``u_control.older``, 2.0's 29), 31 (bit
  0 of R's saturation value, 2.0's 30) and 110 (the idle term of
  ``solve_last``, 2.0's 109). Mutant 93 (``u_mgs.level_load`` with
  ``step == step_last`` stuck at 0) is new, in the back-substitution's
  sequencing. The notes of the release 4.0 testbench (section "Mutants of
  release 4.0") give for each of the six why no input with ``scan_en`` and
  ``test_mode`` at 0 changes a port, read against 4.0's RTL, and each was
  built by hand and survives every run of the 4.0 bench
  (``tests/area_bench/survivors.sh``). None is proved by the project: a
  whole-design proof of 9, 20, 30, 93 and 110 against the original ended
  without an answer for each, while it refuted a wrong copy
  (``tests/area_mutants``, run r50). At a
  release only the locked bench counts. In run r48 the mutation check
  proved 93 equivalent, after 19.6 s of its 23 s limit, and caught 26 of 30
  and 18 of 20, with 101 surviving in place of 93 (the choice bench kills
  101). In run r43 it left 93 undecided, which gives 17 of 20 with the
  locked bench alone.
* The four lanes spend 1.96 mW more than in 2.0, since their widened
  multiplier carries the residual products and their multiplier gate
  opens in the update slots too. The removed pipeline stages and the
  smaller clock tree more than pay for it, so logic power stays under
  2.0's (run r43).
* Two levers were left out. Hold feedback under the gates (164 um2
  measured) needed a proof from reset per module, and that proof ended
  without an answer (design review, case A2). The single power squarer a
  lane was estimated at about 300 um2 (run r40) and was not made: a
  group's eight sums must leave the Doppler registers within 8 cycles,
  before the next group's first word overwrites them, so spreading the
  squares over 16 cycles needs 64 to 128 more hold flops and moves the
  power-port cycles, which leaves about 50 um2 a lane at best. Together
  the two come to less than the 524 um2 that the next smaller die would
  need taken off (run r42). The report's products on ``csi_mgs`` (about
  150 um2, run r40) and the ingest copy (about 26 um2, run r41) were not
  made either. With the coefficient-pipe split below, all five come to
  about 590 um2 by their estimates, near what the next smaller die needs;
  that was not tried.
* The four coefficient pipes and lane 3's request pipe could lose their
  stage on the 4.0 layout (merged hops of 162.8 to 351.9 ps), but each
  shares its stage count with streams that need the stage. Splitting the
  counts would save 132 flops, about 48 um2 (run r42).
* The outline rule leaves some netlist sizes without a legal outline: cells
  and memories of 19,178 to 19,401 um2 are over the band on the 385.92 um
  die and under it on the 388.8 um die, and the outline script then fails
  (specification, section "Outline of release 4.0"). The 4.0 netlist, at
  19,702.34 um2, is not one of them.
* A 4.0 abuts only another 4.0, and the abutment check covers only that
  pair. Its chain banks' clock is not compared with release 1.1's or 2.0's,
  so 2.0's limitation on the chain banks' arrival does not apply; the chain
  port registers sit within 8.5, 5.7 and 4.5 ps of the mean at SS, TT and
  FF (run r42).
* The 4.0 layout places 98,244 cells against the estimate of about 50,000
  (``signoff/pending``, row ``placed_cells``).
* The figures at the memory pins, power and IR drop are estimates, on the
  memories' typical-only timing views, their assumed power (28.0 mW of the
  51.16 mW) and the assumed bump array, fed at 138 points on the 4.0 M9
  straps.

Release 3.0
===========

Release 3.0 is the 1.2 GHz speed grade of release 2.0: the same RTL,
function, outline, pins, pin layers, straps, memories and memory places,
clock gates and clock structure, signed off at a functional period of
833 ps. Its patches are in ``g1200/``. Release 2.0 stays the 1.0 GHz
hand-off, and a 3.0 may stand in a 1.0 GHz array beside 2.0 and 1.x
instances.

* Release 2.0's routed layout missed 833 ps by 140 to 147 ps in every
  arithmetic class (run r35). The flow's placement, thresholds and repair
  at 833 ps closed every class on 2.0's RTL and synthesis target, so no
  stage was added and the residual loop keeps its 7 cycles (runs r36 and
  r38).
* The limits are the release limits with the functional period alone at
  0.833 ns (``signoff/kangaroo_csi_1200.limits.toml``, checked by
  ``tests/limits_1200``). ``kangaroo_csi-1200`` signed off whole with
  ``--record`` (SIGNOFF PASS, 28 checks, run r37), and every own check of
  2.0 passes on it, with the drop-in checks against 2.0 (run r38).
* ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
  c835a12 built releases 1.0, 1.1, 2.0 and 3.0, each final DEF byte-equal
  to its record, and signed all four off with the release bars and every
  own check (SIGNOFF PASS four times, run r39). This is also release 3.0's
  run with the release bars. Later commits change CI, the stamps' temporary
  files, the pictures and the documents, and leave every flow input as it
  was.
* The reset promise at the report port holds at 1.2 GHz for a driving
  register within 200 ps of its clock, with the arc bounded to 153 ps; at
  1.0 GHz a 3.0 keeps the 1.0 GHz promise (specification, section "Reset
  promise at 1.2 GHz").
* The LEF equals release 2.0's, the chain banks keep 2.0's clock arrival,
  and the abutment check passes for 3.0 beside 3.0 at 833 ps and for 3.0
  west and east of 2.0 at 1,000 ps, at SS, TT and FF (run r38).
* The flow times ``scan_en`` and ``test_mode`` to the shift budget, since
  no signed-off mode times them at the functional period.

.. image:: images/layout_1200.png
   :width: 100%

The picture of the 3.0 layout is drawn by ``make picture-layout`` as the
README's picture of 2.0 is. The memories, straps, pins and trunk are 2.0's.

Views of release 3.0
--------------------

``make g1200-views`` writes them into ``build/g1200/tree/build/views/``:
``handoff/`` for an array at 1.2 GHz and ``handoff_1000/`` for a 3.0 in a
1.0 GHz array, with the file names of release 1.2's views. The hand-off
SDCs at 833 ps move the port budgets by 3.0's mean register arrival (262.4,
198.1 and 162.9 ps at SS, TT and FF) and write the bound to ``rpt_tvalid``
as 540.5, 604.9 and 640.1 ps.

Checks of release 3.0
---------------------

These checks come beside the targets in the README. Each figure names the
run that printed it.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
     - Source
   * - Limits against the release limits
     - equal but the functional period (0.833 ns)
     - equal; seven altered copies fail
     - ``tests/limits_1200`` in CI
   * - RTL against release 2.0
     - changes only for named classes
     - none: equal file for file
     - ``make g1200-ci``; runs r35 and r36
   * - Residual read-to-write distance; running maximum
     - 7 cycles; one cycle
     - 7 cycles; one cycle (+44.1 ps in run r36)
     - the RTL of 2.0; sign-off ``bench`` with its bank assertion (run r37)
   * - Clock gates between ``clk`` and any sink
     - 1
     - 1 at SS, TT and FF
     - ``scripts/check_clock.sh`` (run r38)
   * - Chain-bank clock arrival against release 2.0
     - 10 ps
     - 1.9, 1.1, 0.9 ps at SS, TT, FF
     - ``make chain-clock`` (run r38)
   * - LEF against release 2.0: size, pins, pin layers
     - equal
     - equal: 418.08 x 104.52 um, 199 pins, 332 shapes
     - ``make lef-compare`` (run r38)
   * - Hold lost in context, two abutted instances, both modes
     - none
     - 0.06 ps at most
     - ``make context-hold`` in the 3.0 copy (run r38)
   * - ``rpt_tvalid`` at the edge of cycle 0, ``rst_n`` from a ``clk``
       register within 200 ps of its clock
     - low at the packer's required time
     - low at every point, 78.9 ps to spare at SS; fails without the gate
     - ``make g1200-gate-reset`` (run r38)
   * - Arc from ``rst_n`` to ``rpt_tvalid`` after the 200 ps input delay
     - 153 ps at SS, TT, FF
     - 88.2, 65.1, 52.2 ps; sign-off slack +64.4 ps at SS
     - sign-off ``slack`` (run r37); ``make reset-arc`` (run r38)
   * - Slack at memory pins, setup at SS and hold at FF (estimate)
     - >= 0 ps
     - setup +332.6 ps, hold +22.7 ps at the inputs
     - ``scripts/memory_slack.sh`` (run r38)
   * - Bench, coverage, mutants
     - sign-off bars
     - 14 of 14 items; mutants 26 of 30 and 18 of 20
     - sign-off ``bench``, ``coverage``, ``mutants`` (run r37)

Figures of release 3.0
----------------------

.. list-table:: Release 2.0 at 1.0 GHz (run r30) against release 3.0 at 1.2 GHz (runs r37 and r38)
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
   * - setup, worst of both modes and three corners
     - +16.9 ps
     - +18.8 ps
   * - hold, worst
     - +16.8 ps (FF)
     - +16.7 ps (FF)
   * - starting utilization
     - 53.15%
     - 53.11%
   * - cells after synthesis / placed
     - 104,686 / 118,373
     - 104,467 / 121,033
   * - SLVT share of cells
     - 6.4%
     - 17.6%
   * - clock insertion / skew at SS
     - 311.5 / 42.0 ps
     - 318.9 / 43.5 ps
   * - logic power at the workload, TT
     - 23.45 mW
     - 29.06 mW
   * - power with the memories' assumed figures (estimate)
     - 51.48 mW
     - 62.70 mW
   * - static IR drop, VDD and VSS (estimate)
     - 0.98% and 0.89%
     - 1.23% and 1.28%
   * - ``rtl`` compare points on random cycles
     - 2,311 of 60,201
     - 2,312 of 60,201
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks

Known limitations of release 3.0
--------------------------------

Those of release 2.0 hold, with these changes and additions.

* The mutation survivors are release 2.0's (9, 20, 29, 30, 91, 109), since
  the RTL is the same.
* Setup has 18.8 ps of margin at 833 ps. The worst paths of the lanes'
  multiply-accumulate, the MGS and residual multipliers and the report's
  power stage all have 11.8 to 14.4 ps in the flow's own timing of the
  final layout (run r38), so a faster grade would need stages or faster
  multipliers in each.
* Logic power at the workload is 24% above release 2.0's, for 20% more
  clock.
* The 3.0 layout places 121,033 cells against the estimate of about 50,000
  (``signoff/pending``, row ``placed_cells``).

Release 2.0
===========

Release 2.0 is the 1.0 GHz hand-off. It is a clock-gated drop-in replacement for
release 1.2, with the same function, outline, pins, pin layers, straps,
memories and memory places, and the same reset promise at the report port.
``kangaroo_csi-lp`` signed off whole with ``--record`` (SIGNOFF PASS, 28
checks, run r30) and passed the release bars in the project's build (run
r31). ``make signoff`` from a clean checkout of commit 4c946a7 built
releases 1.0, 1.1 and 2.0, each final DEF byte-equal to its record, and
signed all three off with every own check (run r34).

* 22 clock gates stop the clock of ten register groups that are idle most
  of the workload (specification, section "Release 2.0"): the entries,
  choices, running maximum and best candidate of ``csi_select``, the bank
  pairs' address, write data and read hold, two field groups of
  ``csi_control``, and the lanes' sample and Doppler registers on gates split
  from the lane gate. They are made by ``lp/rtl.patch`` on the release 1.1
  RTL. Every group had a load enable already, so no enable was added. Each
  gate's test enable is ``scan_en``, and no sink has more than one gate
  between it and ``clk``. Each patched module and the top are proved equal
  to release 1.1 from reset (run r27).
* Logic power at the workload is 23.45 mW against 29.51 mW, below the goal
  of 25.0 mW; the gated groups' registers fell from 4.43 to 0.19 mW and the
  clock buffers by 2.2 mW (run r30).
* The layout is rebuilt by the same flow scripts. The outline, pins, pin
  layers, straps, memories and their places are release 1.1's, and the LEF
  compares equal. The chain banks keep release 1.1's flops, leaf buffers
  and trunk taps, and arrive within 10 ps of release 1.1's at every corner
  (run r29).
* The abutment check passes for 2.0 beside 2.0 and for 2.0 west and east of
  1.1 at SS, TT and FF, and every own check of release 1.1 passes on 2.0
  (run r29). The gate-level reset case passes on the 2.0 netlist at SS and
  FF (run r32). The integration notes say how to mix the releases.
* A second bench (``tests/choice_bench``) catches mutant 101 of the 2.0
  draw, which the locked bench misses (run r33).

Views of release 2.0
--------------------

``make lp-views`` writes them into ``build/lp/tree/build/views/handoff/``,
with the same file names as release 1.2's views below. The hand-off SDCs
move the port budgets by 2.0's own mean register arrival (259.8, 196.4 and
161.7 ps at SS, TT and FF).

Checks of release 2.0
---------------------

These checks come beside the targets in the README. Each figure names the
run that printed it.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
     - Source
   * - Function against release 1.1, every patched module and the top
     - equal from reset
     - proved; a wrong enable is refuted
     - ``tests/lp_formal`` (run r27)
   * - Clock gates between ``clk`` and any sink
     - 1
     - 1 at SS, TT and FF
     - ``scripts/check_clock.sh`` (run r29)
   * - Chain-bank clock arrival against release 1.1
     - 10 ps
     - 5.5, 4.8, 4.4 ps at SS, TT, FF
     - ``make chain-clock`` (run r29)
   * - LEF against release 1.1: size, pins, pin layers
     - equal
     - equal: 418.08 x 104.52 um, 199 pins, 332 shapes
     - ``make lef-compare`` (run r29)
   * - ``rpt_tvalid`` while ``rst_n`` is low
     - 0 in every cycle
     - 0
     - sign-off ``bench`` (run r30)
   * - ``rpt_tvalid`` at the edge of cycle 0, ``rst_n`` from a ``clk``
       register
     - low at the packer's required time
     - low at every point, 118.7 ps to spare at SS with the register's delay
       at the mean arrival; fails without the gate
     - ``make lp-gate-reset`` (run r32)
   * - Arc from ``rst_n`` to ``rpt_tvalid``
     - ``520 - A``: 260.3, 323.6, 358.3 ps at SS, TT, FF
     - 148.2, 104.0, 78.9 ps in the models, within 0.1 ps of flat timing
     - ``make reset-arc`` in the 2.0 copy (run r29)
   * - Slack at memory pins, setup at SS and hold at FF (estimate)
     - >= 0 ps
     - setup +454.6 ps, hold +23.3 ps at the inputs
     - ``scripts/memory_slack.sh`` (run r29)
   * - Hand-off SDC against the budgets, every port and bound, each corner
       and mode
     - 0.5 ps
     - 0.01 to 0.05 ps
     - ``make abutment`` in the 2.0 copy (run r29)
   * - Hold lost in context, two abutted instances, every endpoint, both
       modes
     - none
     - 0.01 ps at most
     - ``make context-hold`` in the 2.0 copy (run r29)
   * - Bench, coverage, mutants
     - sign-off bars
     - 14 of 14 items; lines 99.0%, branches 97.7%; mutants 26 of 30 and
       17 of 20, 18 of 20 with the choice bench
     - sign-off ``bench``, ``coverage``, ``mutants`` (runs r30, r33)
   * - Scan shift through every chain
     - 8 chains
     - 8 chains of 2,468 flops shift
     - ``tools/scan_shift.sh`` (run r29)
   * - No unknown control output after reset (RTL, netlist)
     - none
     - none
     - ``tools/reset_xprop.sh`` (run r29)
   * - Equivalence of the final netlist with the synthesized 2.0 RTL
     - proved
     - proved
     - sign-off ``equiv`` (run r30)

Before and after
----------------

.. list-table:: Release 1.2 (run r23) against release 2.0 (run r30)
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0
   * - logic power at the workload, TT
     - 29.51 mW
     - 23.45 mW
   * - power with the memories' assumed figures (estimate)
     - 57.54 mW
     - 51.48 mW
   * - setup, worst of both modes and three corners
     - +23.8 ps
     - +16.9 ps
   * - hold, worst
     - +11.9 ps (FF)
     - +16.8 ps (FF)
   * - cells after synthesis / placed
     - 102,640 / 114,803
     - 104,686 / 118,373
   * - clock insertion / skew at SS
     - 310.8 / 36.7 ps
     - 311.5 / 42.0 ps
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks (no ``frozen``: 2.0 is a new layout)

.. list-table:: Register power of the gated groups at the workload (mW; runs r26 and r30)
   :header-rows: 1

   * - Group
     - 1.1 and 1.2
     - 2.0
   * - ``csi_select`` entries and stored choices
     - 0.786
     - 0.001
   * - bank pair address and write data
     - 0.656
     - 0.041
   * - bank pair read hold
     - 0.299
     - 0.020
   * - ``csi_select`` choice
     - 0.128
     - 0.000
   * - ``csi_select`` running maximum
     - 0.062
     - 0.001
   * - ``csi_control`` packet
     - 0.059
     - 0.000
   * - ``csi_control`` pass and update fields
     - 0.056
     - 0.000
   * - ``csi_select`` best candidate
     - 0.047
     - 0.004
   * - lane sample registers
     - 1.082
     - 0.029
   * - lane Doppler registers
     - 1.254
     - 0.097

Known limitations of release 2.0
--------------------------------

Those of release 1.2 still hold, with these changes and additions.

* Mutants 9 (a bit of ``u_select.iteration`` inverted) and 91 (the Doppler
  registers of lane 2 loading outside ``return_valid``) survive both
  benches, with 20, 29, 30 and 109 as on release 1.x. No input in
  functional mode shows them. The choice testbench's notes give each reason
  (section "Survivors"), read against the RTL and not proved. 9 and 91 show
  with ``scan_en`` at 1 outside reset. At a release only the locked bench
  counts, and 2.0 holds 26 of 30 and 17 of 20.
* From an all-ones start with assertions compiled in, the assertion
  ``one_lane_a_slot`` of ``csi_inter`` fires before the first internal
  reset, in both benches and on every release (run r33).
* The lane enable in the lane groups' gates can't be seen by the proofs or
  the bench, since ``bank_line[3]`` and ``return_valid`` are only set while
  the lane runs. The proofs hold ``scan_en`` at 0, so shift mode rests on
  the scan shift check and sign-off's ``gatesim``.
* The chain banks arrive 4 to 5 ps after release 1.1's, from the trunk's
  routing and the slew at the end taps; the chain port registers sit 15.4 ps
  from 2.0's own mean at SS, within 30 ps.
* The stream, request, power and coefficient pipes and the select datapath
  reload every cycle and are not gated; they would need added enables.
* Setup slack fell from +23.8 to +16.9 ps.
* The ``rtl`` equivalence check rests on 20,000 random cycles for 2,311 of
  60,201 compare points (run r30).
* The 2.0 layout places 118,373 cells against the estimate of about 50,000
  (``signoff/pending``, row ``placed_cells``).

Release 1.2
===========

Release 1.2 was the hand-off before release 2.0, and it stays available. A
1.0 GHz array may mix it with 2.0 and 3.0 instances (integration notes,
sections "Release 2.0 beside release 1.x" and "Release 3.0, the 1.2 GHz
grade").
Its layout, netlist and timing models are those of release 1.1, and the
final DEF is byte-equal to release 1.1's (MD5 940cca49…). It corrects
what release 1.1 handed over, after a reading of release 1.1 as a hand-off
(design review, cases H1 to H5).

* The reset promise at the report port has its condition. ``rpt_tvalid`` is
  low at the edge of cycle 0 when ``rst_n`` comes from a ``clk`` register
  whose delay to the pin is within the mean clock arrival; a packer fed
  from anywhere else must take ARESETn asynchronously. The specification
  derives the 970 ps bound from that condition, and both sign-off
  configurations' reset crossings name the path through the gate. A
  gate-level case with back-annotated delays shows both sides of the
  condition, and fails on the netlist without the gate (run r21).
* The hand-off SDC moves ``rst_n`` by the mean arrival like every other
  input, and writes the bound to ``rpt_tvalid`` less that corner's arrival,
  so that each file keeps the block's own bound. The abutment check's
  budget comparison now covers every port and bound and fails on release
  1.1's files. ``make reset-arc`` reads the arc from each corner's model,
  within 0.1 ps of flat timing (run r22).
* The two ECO stages keep their results in folders of their own, so a
  repair in the release 1.0 stage reaches the release 1.1 stage (run r20).
* The ECO's hold repair, which uses options of the team's router, is a hook
  in ``tools/``; the ECO rebuilt release 1.1's DEF byte for byte (run r20).
* Hold in context is timed in the shift mode too, and every figure of the
  README names the run that printed it.

The ECO configuration ran whole with ``--record`` and read SIGNOFF PASS with
release 1.1's figures (run r23), and the release bars passed on it (run
r24). ``make signoff`` from a clean checkout rebuilt releases 1.0 and 1.1
byte for byte and signed both off (run r25).

Figures of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - Setup, 5% OCV, 30 ps uncertainty, both modes, SS, TT, FF
     - 1.0 GHz; not below release 1.0's +23.8 ps
     - +23.8 ps (functional, SS); TNS 0
     - sign-off ``slack``, goal ``setup_slack_ns`` (run r23)
   * - Hold, 8 ps uncertainty, both modes, SS, TT, FF
     - >= 10 ps
     - +11.9 ps (FF); release 1.0 had +4.6 ps
     - sign-off ``slack``, goal ``hold_slack_ns`` (run r23)
   * - ``rpt_tvalid`` while ``rst_n`` is low
     - 0 in every cycle
     - 0; the bench's check fails on release 1.0
     - sign-off ``bench`` (run r23); run r13
   * - ``rpt_tvalid`` at the edge of cycle 0, ``rst_n`` from a ``clk``
       register
     - low at the packer's required time
     - low at every point, 68.6 ps to spare at SS with the register's delay
       at the mean arrival; fails without the gate
     - ``make gate-reset`` (run r21)
   * - Arc from ``rst_n`` to ``rpt_tvalid``
     - ``520 - A``: 232.5, 305.4, 344.9 ps at SS, TT, FF
     - 203.7, 138.9, 102.4 ps
     - block timing (run r19)
   * - The arc in the Liberty models against flat timing
     - 10 ps
     - 0.1 ps at SS, TT and FF (202.5, 138.1, 102.0 ps, falling)
     - ``make reset-arc`` (run r22)
   * - ECO: cells added, cells of release 1.0 moved
     - 8 at most, none
     - 3 added (gate, its ``rst_n`` buffer, one hold buffer); none moved, removed or resized
     - sign-off ``frozen``, goal ``cells_added`` (run r23)
   * - Slack at memory pins, setup at SS and hold at FF (estimate)
     - >= 0 ps
     - setup +485.8 ps, hold +14.4 ps at the inputs
     - ``scripts/memory_slack.sh`` (run r25)
   * - Outline
     - 4:1; 43,000 to 44,000 um2
     - 418.08 x 104.52 um, 43,698 um2
     - sign-off ``placement`` (run r23); ``make check-floorplan`` (run r16)
   * - Starting utilization
     - 53%
     - 52.76%
     - ``make check-floorplan`` (run r16)
   * - Report interval at N = 4, a full packet waiting
     - 24,000 cycles
     - 18,483 cycles
     - sign-off ``bench``, run ``workload`` (run r23)
   * - Report latency at N = 4
     - 22,528 cycles
     - 18,340 cycles
     - sign-off ``bench``, run ``workload`` (run r23)
   * - Report latency at N = 2 and 8
     - 40,960 and 13,312 cycles
     - 35,771 and 10,186 cycles
     - ``scripts/regress_lanes.sh`` (run r16)
   * - SLVT share of cells
     - 28%
     - 7.9%
     - ``scripts/check_vt_share.py`` (run r25)
   * - Clock insertion at SS, TT, FF, every sink
     - 350 ps
     - 310.8, 232.7, 190.2 ps
     - ``scripts/check_clock.sh`` (run r25)
   * - Clock skew at SS, TT, FF, memory clock pins included
     - 80 ps
     - 36.7, 28.2, 24.4 ps
     - ``scripts/check_clock.sh`` (run r25)
   * - Chain port registers from the mean arrival at SS, TT, FF
     - 30 ps
     - 11.6, 9.7, 8.3 ps
     - ``scripts/check_clock.sh`` (run r25)
   * - Static IR drop per rail (estimate)
     - 3%; the macro's share 1.5%
     - VDD 1.00% (7.01 mV), VSS 1.02% (7.12 mV) at 57.5 mW
     - sign-off ``ir`` (run r23)
   * - Power (estimate)
     - none
     - 57.5 mW, of which memories 28.0 mW
     - sign-off ``power`` (run r23)
   * - Liberty models against flat timing, two abutted instances
     - 10 ps
     - 0.7, 0.5, 0.3 ps at SS, TT, FF; setup and hold met
     - ``make abutment`` (run r22)
   * - Hand-off SDC against the budgets, every port and bound, each corner
       and mode
     - 0.5 ps
     - 0.02 to 0.03 ps, ``rst_n`` included
     - ``make abutment`` (run r22)
   * - Hold lost in context, two abutted instances, every endpoint, both
       modes
     - none
     - 0.05 ps at most (functional), 0.003 ps (shift)
     - ``make context-hold`` (run r22)
   * - Pins and straps across an abutment
     - meet
     - 70 chain pins meet; M8 and M9 keep the 10.72 um pitch
     - ``make abutment`` (run r22)
   * - Placed cells
     - about 50,000 (estimate)
     - 114,803 standard cells placed; 102,640 after synthesis of the ECO RTL
     - sign-off ``placement`` and ``size`` (run r23)
   * - Bench, coverage, mutants
     - sign-off bars
     - 14 of 14 items; lines 99.0%, branches 97.9%; mutants 27 of 30 and 19 of 20
     - sign-off ``bench``, ``coverage``, ``mutants`` (run r23)
   * - Scan shift through every chain
     - 8 chains
     - 8 chains of 2,468 flops shift
     - ``tools/scan_shift.sh`` (run r25)
   * - No unknown control output after reset (RTL, netlist)
     - none
     - none
     - ``tools/reset_xprop.sh`` (run r25)
   * - Equivalence of the final netlist with the synthesized ECO RTL
     - proved
     - proved
     - sign-off ``equiv`` (run r23)
   * - Equivalence of the final netlist with the ECO RTL
     - proved
     - not a full proof: 2,304 of 60,201 compare points, all registers behind the split multipliers and their sums, rest on 20,000 random cycles, with no difference
     - sign-off ``rtl`` (run r23)
   * - DRC and LVS of the GDS
     - no class beyond a stock block's
     - 0 judged markers; LVS by tracing the metal to the cells' pins
     - sign-off ``drc`` and ``lvs`` (run r23)

Changed views of release 1.2
----------------------------

Only the functional SDCs changed. In each, ``rst_n``'s input delay and the
bound from ``rst_n`` to ``rpt_tvalid`` are now:

.. list-table:: Release 1.1 against release 1.2 (run r22)
   :header-rows: 1

   * - File
     - ``rst_n`` input delay, 1.1 / 1.2 (ps)
     - Bound to ``rpt_tvalid``, 1.1 / 1.2 (ps)
   * - ``kangaroo_csi_func_ss.sdc``
     - 0 / 258.1
     - 970 / 711.9
   * - ``kangaroo_csi_func_tt.sdc``
     - 0 / 194.6
     - 970 / 775.4
   * - ``kangaroo_csi_func_ff.sdc``
     - 0 / 159.7
     - 970 / 810.3

Known limitations of release 1.2
--------------------------------

Those of release 1.1 below still hold, with these additions.

* The 500 ps bound from ``rst_n`` into the synchronizer is written as the
  block's own. Flat timing of the netlist and SPEF reproduces it, but timing
  against the models reads it the clock insertion too loose (307.9 ps of
  slack at SS against 59.4 ps flat, run r22), because the model's setup arc
  at ``rst_n`` already counts the insertion. The wire is inside the macro,
  and no path outside it depends on the bound.
* The gate-level case runs at SS and FF, with the SDF's late delays and no
  OCV derates. Its arc at SS (187.7 ps) is the timer's without the input
  driver and the 5% derate, which sign-off's 202 ps includes.
* The early arc from ``rst_n`` to ``rpt_tvalid`` is not compared with the
  models, because the hold check from ``rst_n`` is false.

Release 1.1
===========

Release 1.1 was the hand-off until release 1.2. It is release 1.0 with one functional ECO and
corrections to the views and records, from the review of release 1.0
(design review, cases G1 to G6).

* ``rpt_tvalid`` is 0 in every cycle in which ``rst_n`` is low. Release 1.0
  kept it at 1 for up to five cycles, while the packer, which takes
  ``rst_n`` as ARESETn, requires TVALID low. The change is an AND gate with
  ``rst_n`` at the top, made as a patch in ``eco/`` and placed on the
  release 1.0 layout by ``eco/layout.tcl``, with a buffer for its ``rst_n``.
  The new arc from ``rst_n`` to ``rpt_tvalid`` is in the Liberty models and
  bounded in the constraints.
* Hold is repaired at FF to a floor of 10 ps on every endpoint (12 ps in
  the ECO's own timing), after run r12 showed that the macro's paths lose
  at most 0.05 ps when timed flat with a neighbour.
* The hand-off SDC comes in one file per mode and corner, each from its own
  corner's mean clock arrival, and the hand-off gives that arrival one
  definition.
* The README quotes every figure from a recorded run and words the
  equivalence check as it reads, and its picture is a small one.

``make signoff`` from a clean checkout of commit 0ac4576 rebuilt release 1.0
byte for byte and the ECO on it, and both configurations read SIGNOFF PASS,
with every own check passing (run r17). The release bars passed on the
ECO's build (run r18). The figures below come from the recorded run r14,
which r17 matched. No cell of release 1.0 moved. The ECO added three cells
and rerouted six nets. Release 1.0 still builds from the same commit: ``make eco`` rebuilds
its final layout in ``build/flow/eco`` and ``signoff run
signoff/kangaroo_csi.toml`` signs it off.

Views of release 1.1
--------------------

``make views`` writes them into ``build/views/handoff/`` from the ECO's
layout and constraints.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - LEF abstract
     - ``kangaroo_csi.lef``
   * - Liberty models at SS, TT and FF
     - ``kangaroo_csi_ss.lib``, ``kangaroo_csi_tt.lib``, ``kangaroo_csi_ff.lib``
   * - netlist without physical-only cells
     - ``kangaroo_csi.v``
   * - parasitics for each corner
     - ``kangaroo_csi_ss.spef``, ``kangaroo_csi_tt.spef``, ``kangaroo_csi_ff.spef``
   * - layout
     - ``kangaroo_csi.gds``
   * - constraints of each mode and corner
     - ``kangaroo_csi_func_ss.sdc`` to ``kangaroo_csi_func_ff.sdc``,
       ``kangaroo_csi_shift_ss.sdc`` to ``kangaroo_csi_shift_ff.sdc``

Before and after
----------------

.. list-table:: Release 1.0 (run r11) against release 1.1 (run r14)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - ``rpt_tvalid`` with ``rst_n`` low
     - 1 for up to cycles 0 to 4
     - 0 from cycle 0 (arc 202 ps at SS)
   * - setup, worst of both modes and three corners
     - +23.8 ps
     - +23.8 ps
   * - hold, worst of both modes and three corners
     - +4.6 ps (FF, ``scan_in[1]``)
     - +11.9 ps (FF, a scan hop in ``u_mgs``)
   * - cells placed
     - 114,800
     - 114,803
   * - hand-off SDC files
     - 2, one per mode
     - 6, one per mode and corner
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``frozen`` and the ECO's goals included)

Known limitations of release 1.1
--------------------------------

Those of release 1.0 below still hold, with these changes and additions.

* ``csi_report`` still sees ``rpt_tready`` in cycles 0 to 3 of a reset and
  may pop a beat that the pin no longer offers. The internal reset clears
  the report FIFO in cycle 4 of any reset of legal length, so no beat is
  lost that the reset would not clear; a shorter ``rst_n`` pulse is not
  tested.
* The arc from ``rst_n`` to ``rpt_tvalid`` is combinational. The top must
  time it into the packer, as the integration notes say.
* No mutant of the sign-off command was drawn on the new gate. The bench's
  run on the release 1.0 RTL (run r13) is what shows that it matters.
* The ``rtl`` equivalence check rests on 20,000 random cycles for 2,304 of
  60,201 compare points, all registers behind the split multipliers and
  their sums; the rest is proved, and ``equiv`` proves the netlist equal to
  the synthesized ECO RTL. The equivalence tool found no verdict on the
  final netlist within its budget (run r14).
* Setup in shift mode fell from +6.53 ns to +3.77 ns, on the new arc
  under the shift budgets of 3 ns at each side. It is not a path of the
  functional clock.

Release 1.0
===========

Release 1.0 is the first hand-off of kangaroo_csi at N = 4: the RTL frozen
at commit 18a1fc0 on a 418.08 x 104.52 um outline. Its figures come from
run r09, ``make signoff`` from a clean checkout of commit a107678, whose
sign-off run read SIGNOFF PASS and whose own checks all passed. The
release bars passed on the same build (run r10).

Views
-----

``make views`` writes them into ``build/views/handoff/``; the integration
notes describe each file and how to use it.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - LEF abstract
     - ``kangaroo_csi.lef``
   * - Liberty models at SS, TT and FF
     - ``kangaroo_csi_ss.lib``, ``kangaroo_csi_tt.lib``, ``kangaroo_csi_ff.lib``
   * - netlist without physical-only cells
     - ``kangaroo_csi.v``
   * - parasitics for each corner
     - ``kangaroo_csi_ss.spef``, ``kangaroo_csi_tt.spef``, ``kangaroo_csi_ff.spef``
   * - layout
     - ``kangaroo_csi.gds``
   * - constraints of each mode
     - ``kangaroo_csi_func.sdc``, ``kangaroo_csi_shift.sdc``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks passed
     - r09
   * - setup, worst of both modes at SS, TT and FF
     - +23.8 ps (functional, SS)
     - r09
   * - hold, worst of both modes at SS, TT and FF
     - +4.6 ps (FF)
     - r09
   * - slack at memory pins (estimate)
     - setup +485.8 ps at SS, hold +14.4 ps at FF
     - r09
   * - outline and starting utilization
     - 418.08 x 104.52 um (43,698 um2), 52.76%
     - r09, r07
   * - cells
     - 114,800 placed, 102,733 after synthesis
     - r09
   * - clock insertion, skew, chain port offset at SS
     - 310.8, 36.7 and 11.6 ps (every sink)
     - r09
   * - clock insertion, skew, chain port offset at TT
     - 232.7, 28.2 and 9.7 ps
     - r09
   * - clock insertion, skew, chain port offset at FF
     - 190.2, 24.4 and 8.3 ps
     - r09
   * - SLVT share
     - 7.9%
     - r09
   * - power (estimate)
     - 57.5 mW, memories 28.0 mW
     - r09
   * - IR drop per rail (estimate)
     - VDD 1.00%, VSS 1.02%
     - r09
   * - models against flat timing at SS, TT, FF
     - 0.7, 0.5, 0.3 ps
     - r09
   * - report latency and interval at N = 4
     - 18,340 and 18,483 cycles
     - r09
   * - report latency at N = 2 and 8
     - 35,771 and 10,186 cycles
     - lane regression, r09's commit
   * - coverage, mutants
     - lines 99.0%, branches 97.9%; 27 of 30 and 19 of 20
     - r09

Known limitations
-----------------

* The macro places 114,800 standard cells, against the requirements'
  estimate of about 50,000. The planned size is the measured one; N = 2, the
  smallest legal size, would break the report interval at N = 4.
* Every figure that involves a memory pin rests on the memories' typical-only
  timing views, derated by 10%, and is an estimate. So are power and IR
  drop, which count each memory at an assumed 3 or 2 mW and feed the grid at
  an assumed bump array.
* The coefficient saturates at the accumulator bound: measurements must stay
  below about 0.354 of full scale per path.
* An instance cannot detect a configuration word sent in the middle of a
  packet of its group; the integration notes give the rule.
* The four-state bench runs leave the RTL assertions out, because the
  simulator evaluates them on the unknown start state. The two-state runs
  in the sign-off command keep them.
* The equivalence of the final netlist with the RTL rests on 20,000 random
  cycles for 2,316 of 60,201 compare points; the rest is proved.
* Global routing ends with one track of overflow on six gcell edges;
  detailed routing is clean.
* Hold at the memory inputs has 14.4 ps at FF, an estimate on the typical
  view.

Pending rows
------------

``signoff/pending`` holds one row, under a key of the project's own:

.. list-table::
   :header-rows: 1

   * - Key
     - Reason
   * - ``placed_cells``
     - The requirements estimate about 50,000 placed cells; the design at
       N = 4 places 114,800 standard cells, and N = 2, the smallest legal
       size, breaks the locked report interval.
