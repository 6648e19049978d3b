=============
Design review
=============

The plan was reviewed before design work against the requirements, by
readings that worked concrete cases through it. A second reading of the plan
added the cases S1 and S2. Every case below held for the plan as it then
stood, and each was fixed in the specification before the RTL was written,
except where the table says otherwise. The first full pass to GDS was then
read against the requirements as a hand-off, which gave the cases F1 to F8
in the second table; their fixes changed the floorplan, the constraints and
the views, not the RTL. Release 1.0 was in turn read as a hand-off, which
gave the cases G1 to G6 in the third table. G1 changed the behaviour at a
port and was fixed by the release 1.1 ECO. Release 1.1 was read as a
hand-off in the same way, which gave the cases H1 to H5 in the fourth
table; release 1.2 fixes them without changing the layout. The plan of the
low-power release 2.0 was read before its RTL, which gave the cases P1 to
P5 in the fifth table. Release 2.0 was read as a hand-off, which gave the
cases K1 and K2, and the plan of the 1.2 GHz grade, release 3.0, was read
before its first run, which gave S1 to S4; both are in the sixth table.
Release 3.0 was read as a hand-off, which gave L1, and the plan of the
area-recovered release 4.0 was read before its RTL, which gave A1 to A5;
both are in the seventh table. A test or run is named only if it exists in
this repository and passes; the others are listed as open.

Model tests are in ``model/test_model.py`` and run with pytest. Bench runs
are the ``+test=`` runs of ``tb/kangaroo_csi_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A path half-way between delay bins 3 and 4 (K = 2, L = 1) reported
       codes 0 and 2, because the coefficients of the orthonormal basis were
       reported under raw atom labels.
     - high
     - csi_mgs keeps the R factor (same-port projections and 1/R_kk) and the
       report solves R b = c by back-substitution before co-phasing.
     - model ``test_case_a_r1_half_bin`` and
       ``test_coefficients_match_least_squares``; bench run ``directed``
       (case r1, codes 0 and 0)
   * - R2
     - Atom B with antenna coefficients (0.35, 0.35, -0.35, -0.35) against a
       strongest atom of (0.5, 0.5, 0.5, 0.5) was reported with per-antenna
       phases and a high amplitude, although it sums to zero co-phased.
     - high
     - One co-phased coefficient per atom: amplitude in 3-dB steps and a
       16-PSK phase; the beat layout is in the specification.
     - model ``test_case_b_r2_from_measurements``; bench run ``directed``
       (case r2, B at code 7)
   * - R3
     - A register behind a closed clock gate never saw the synchronous
       reset, so ``rpt_tvalid`` could stay high after reset from a random
       start state.
     - high
     - Every clock gate's enable is ORed with the unit's reset; the minimum
       reset length counts the gate latch.
     - bench run ``reset_random``; own check ``tools/reset_xprop.sh`` on the
       RTL and on the final netlist (run r09); sign-off gatesim from random
       starts (run r09)
   * - R4
     - With ``rpt_tready`` low, a later report overwrote the coefficients of
       a report that was waiting in the formatter.
     - medium
     - A report is written into the FIFO (18 beats) before its set and atom
       memory are released; with no room the engine holds its set and new
       packets are dropped and counted.
     - bench run ``stall`` (100,000 cycles of backpressure, every report
       exact, the drop count in the next header, stored beats leave back to
       back)
   * - R5
     - A reset of the instance alone in mid-report left the stream packet
       open, so the packer took the next header as an atom.
     - medium
     - Bit 31 marks the header, and the integration notes state that the
       stream shares ``rst_n`` with the packer's input.
     - bench run ``reset_beats`` (a reset at every beat position with
       ``rpt_tready`` high and low)
   * - R6
     - The plan's latency at N = 4 was 23,328 cycles against the formula's
       22,528, and the bench measured the report interval instead.
     - medium
     - The eighth recompute and the last residual rewrite are dropped, the
       turnarounds overlap the passes, and the bench prints both figures.
     - bench run ``workload`` (latency 18,340 cycles, asserted against
       22,528; interval 18,483 against the goal of 24,000); regression at
       N = 8 (latency 9,952 against 13,312); run ``workload_n2``, spaced
       for N = 2, in the lane regression (latency 35,771 against 40,960 at
       N = 2, 10,186 against 13,312 at N = 8)
   * - R7
     - Double width on M6 and M7 is not a legal width, M7 is vertical, and
       the hand estimate of insertion reached 355 ps against 350.
     - medium
     - Trunk on M6 at 0.16 um or minimum width with double spacing, M7 for
       vertical runs only, a buffer at every branch node, about 300 ps of
       budget at SS.
     - the designed trunk of runs r03 and r04; ``scripts/check_clock.sh`` at
       SS, TT and FF (310.8 ps, 36.7 ps and 11.6 ps at SS, every sink); the
       sign-off deck on the final GDS (run r09)
   * - R8
     - The memories' Liberty energy and the configured 3 mW and 2 mW per
       macro counted SRAM power twice.
     - medium
     - Power and IR read copies of the memory Liberty without internal or
       leakage power (``scripts/strip_macro_power.py``), and the sign-off
       configuration adds the figure per instance.
     - sign-off power on the final layout (memories 28.0 mW of 57.5 mW, both
       estimates) and IR per rail at the assumed bumps (an estimate, run
       r09)
   * - R9
     - With ``scan_en`` held at 1 the timer passes no clock edge through the
       clock gates, so shift-mode hold into gated registers was never
       repaired.
     - medium
     - The flow's constraints leave ``scan_en`` free; sign-off's modes hold
       it by case analysis. Shift mode now leaves ``scan_en`` free as well
       and times it as an input (F4).
     - constraints ``kangaroo_csi_flow.sdc``; sign-off hold in shift mode at
       SS, TT and FF on the final layout (run r09), after the reset pin's
       paths were added to the flow's repair (runs r05 and r06)
   * - R10
     - A 6-cycle read-modify-write put writes on the cycles of reads of the
       single-port bank.
     - low
     - 7 cycles from read to write at the pins, reads on even and writes on
       odd cycles.
     - RTL assertions ``no_read_with_write`` and ``write_within_eight`` in
       csi_residual and the bank-pair assertions, active in every bench run
   * - R11
     - The port table called the reset's assertion asynchronous, but it
       reaches the logic 2 + D cycles after ``rst_n`` falls.
     - low
     - Entry and exit at 4 cycles on a running clock; the minimum reset
       length is 8 cycles.
     - bench run ``reset_traffic`` (quiet from cycle 5, accepted from the
       first cycle after the internal reset)
   * - R12
     - A 34-bit running maximum could not apply the tie rule when lanes
       deliver atoms out of order (atom 8 before atom 1 at N = 8).
     - low
     - The loop compares 40 bits, the power above the inverted atom index.
     - model ``test_case_d_r12_ties``; bench run ``directed`` (case r12) at
       N = 4 and in the regression at N = 2 and 8
   * - S1
     - With b over four antennas of s = (1000, 10, 10, 10) and
       m = (480, 480, 480, 480), s is the strongest, but rotating by the unit
       phases of s gives sums of 1030 and 1920, so m lies 5.4 dB above the
       reference and its code wraps. A zero antenna of s has no phase.
     - high
     - Each antenna is weighted by conj(b_s) itself; by Cauchy-Schwarz no
       atom exceeds the strongest, a zero antenna contributes nothing, and a
       rounding excess reads code 0.
     - model ``test_case_c_conj_weighting``,
       ``test_case_c_zero_antenna_contributes_nothing`` and
       ``test_cophase_case``; bench run ``directed`` (case cophase, where
       the unit-phase rule would give 1.321 times the strongest)
   * - S2
     - A configuration word that moves an idle instance to a group in
       mid-packet lets it take the tail of that packet as a whole one (512
       words of a 16-port packet pass the length check of P = 8).
     - medium
     - A configuration word that enables an instance or changes its group
       must be sent between packets of both groups; it then applies at once
       and the group's next word starts a packet (specification and
       integration rule). The instance cannot detect a violation.
     - model ``test_ingest_config_mid_packet_and_between``; bench runs
       ``enable_between`` and ``cfg_change``

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The die of 410.4 x 105.84 um was 3.88:1. A 4:1 slot of that width is
       102.6 um tall, so the macro overlapped the packer's row by 3.2 um.
     - high
     - A die of 418.08 x 104.52 um, exactly 4:1, 39 pitches of a 10.72 um
       M8/M9 mesh, at 52.76% starting utilization (specification, floorplan
       section). The floorplan check tests the aspect.
     - ``tests/check_floorplan`` (fails on the 3.88:1 outline); run r08
   * - F2
     - The README quoted figures from two runs, and the last bench run never
       went through a whole sign-off.
     - medium
     - One recorded whole run on the release layout, and the README quotes
       that run's figures.
     - runs r08 (recorded) and r09 (clean checkout, record check)
   * - F3
     - The hand-off SDC covered one mode, named an internal register pin as
       the reference of every port delay, kept a driver on ``clk`` and the
       derates that the models already carry.
     - medium
     - ``make views`` writes a functional and a shift SDC with budgets at the
       ``clk`` pin, no driver on ``clk`` and the derate rule stated once. A
       check shows that no path to an output passes a memory.
     - ``make abutment`` (reads the hand-off SDC); ``tests/abutment``
       (internal pin refused, memory-to-output netlist fails)
   * - F4
     - ``scan_en`` was held by case analysis in both modes, so its tree to
       about 19,700 scan enables was never timed on the extracted layout.
     - medium
     - Shift mode holds only ``test_mode`` and times ``scan_en`` as an input
       at 100 MHz. The floorplan check sees that ``scan_en`` is buffered.
     - run r08, shift mode (``scan_en`` paths among the timed endpoints,
       worst setup 6.58 ns at SS)
   * - F5
     - Physical abutment was claimed but never checked, the strap offset was
       stated two ways, and the IR feed points were typed in.
     - medium
     - ``make abutment`` compares pin shapes and strap positions across the
       join. The feed points are read from the final DEF's M9 straps. The
       notes give the offsets of the grid script.
     - ``tests/abutment`` (shifted pin and dropped strap fail);
       ``tests/own_checks/bump_sources``
   * - F6
     - Figures that rest on typical-only memory views, assumed memory power
       and assumed bumps were not marked as estimates, and the skew left out
       the memory clock pins.
     - medium
     - The README, specification, integration notes and release notes mark
       them. The clock check counts every sink, and the memory pins' slack
       is reported on its own.
     - ``tests/own_checks/clock`` and ``memory_pins``; runs r07 and r08
   * - F7
     - The outline grew from the plan's 312 x 78 um with no review entry,
       and the grid's strap sizes were stock values.
     - low
     - This entry, and strap sizes derived in the specification from the
       macro's 1.5% share of the drop budget and the tracks they take.
     - run r07 (IR 1.00% on VDD, 1.02% on VSS; 6 gcell edges of overflow)
   * - F8
     - The latency at N = 2 was not measured; some files opened with
       summaries; a run record quoted the router's messages; the README's
       synthesized cell count differed from the sign-off record's.
     - low
     - Bench run ``workload_n2``, spaced for N = 2; the openings and the
       record edited; the README quotes the sign-off record.
     - ``scripts/regress_lanes.sh`` (latency 35,771 against 40,960 at N = 2)

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``rst_n`` falls while a beat waits (``rpt_tvalid`` 1, ``rpt_tready``
       0). The internal reset rises in cycle 4, so ``rpt_tvalid`` stays 1 in
       cycles 0 to 4 and a beat can move there, although the packer takes
       ``rst_n`` as ARESETn and AXI4-Stream wants TVALID low during reset.
     - high
     - Release 1.1 ECO: ``rpt_tvalid`` gated by ``rst_n`` (``eco/rtl.patch``),
       a gate and a buffer added to the 1.0 layout by ``eco/layout.tcl``,
       the new arc bounded at 970 ps, and an ECO configuration with a
       ``[frozen]`` table.
     - bench patch ``eco/tb.patch`` (assertion at every edge and just after
       ``rst_n`` falls, resets while a beat waits and during back-to-back
       beats), failing on the 1.0 RTL and passing on 1.1 (run r13); run r14
   * - G2
     - Hold was repaired only below 0 ps on the extracted layout, leaving
       +4.6 ps at FF on ``scan_in[1]`` and +14.4 ps at memory inputs, with
       no run of what a path loses in context.
     - medium
     - The loss in context measured endpoint by endpoint (at most 0.05 ps on
       registers), and hold repaired at FF to 12 ps in the ECO's timing for
       a 10 ps floor, with setup held at release 1.0's figure.
     - ``scripts/abutment/context_hold.sh`` (run r12); ECO goals
       ``hold_slack_ns`` and ``setup_slack_ns`` (run r14)
   * - G3
     - One hand-off SDC per mode took input ``-max`` from the FF arrival
       and ``-min`` from the SS one, so a top timed at either corner was
       asked for about 100 ps more than the macro needs, and the macro's own
       paths were timed too kindly.
     - medium
     - One hand-off SDC per mode and corner, each from its own corner's
       mean arrival, with the comment corrected.
     - ``make abutment`` (reads each corner's files in both modes);
       ``tests/abutment`` (the SS files used at FF fail); run r15
   * - G4
     - The integration notes gave mean clock arrivals of 258.1, 194.6 and
       159.7 ps and the clock check 267.0, 200.3 and 163.8 ps for one
       layout, and no record quoted the first set.
     - medium
     - One definition in the hand-off (from an ideal edge at the ``clk``
       pin); the notes say that the clock check counts from the input of
       the constraints' driver on ``clk``.
     - run r15 (both log lines)
   * - G5
     - The README called the equivalence proved, while ``rtl`` rests on
       random runs for 2,316 of 60,201 points, and quoted figures from CI
       that no run record holds.
     - low
     - The README row worded as the run reads, the kinds of the unproved
       points listed, and every figure quoted from a recorded run.
     - README against runs r14 to r17
   * - G6
     - The README picture was 1.4 MB with every layer drawn.
     - low
     - A 30 kB picture of the memories, cell density, pins, clock trunk and
       straps.
     - ``tests/picture`` (empty drawings refused); the README

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The interface promised ``rpt_tvalid`` low at the edge that takes
       ``rst_n`` low as cycle 0. An asynchronous fall between about 212 and
       680 ps before an edge at SS makes the macro take that edge while the
       packer can still capture TVALID high, and the 970 ps bound assumed a
       launch at the mean clock arrival. The crossing's written reason named
       only the synchronizer.
     - medium
     - The specification and the interface state the condition (``rst_n``
       from a ``clk`` register whose delay to the pin is within the mean
       arrival) and what a packer does otherwise; the specification derives
       the 970 ps bound from it once. Both configurations' reset reasons
       name the path through the gate.
     - ``make gate-reset`` (``tests/gate_reset``, SDF at SS and FF; fails on
       a netlist without the gate), run r21; the arc against the derived
       bound, run r19
   * - H2
     - The hand-off SDC left ``rst_n`` at 0 from the ``clk`` pin while it
       moved every other port, so the arc to ``rpt_tvalid`` was left 778 ps
       at SS where the block was closed to about 232 ps, and the budget
       comparison exempted ``rst_n``.
     - medium
     - ``rst_n`` is moved like the other inputs, a bound that ignores
       latency and ends at a moved output is written less that corner's
       arrival, the comparison covers every port and bound, and the
       integration table gives the per-corner figures.
     - ``make abutment`` and ``tests/abutment`` (the release 1.1 lines
       fail); ``make reset-arc`` (the arc of each model within 0.1 ps of
       flat timing) and its test; run r22
   * - H3
     - ``ECO_RESULTS`` named both ECO stages' result folders, so a repair in
       the release 1.0 stage landed in the 1.1 folder and its GDS merge
       failed, and the 1.1 stage could start from the unrepaired database.
     - medium
     - ``FLOW_ECO_RESULTS`` and ``ECO_LAYOUT_RESULTS``; the 1.1 stage takes
       its start from the first.
     - run r20 (a repair in the 1.0 stage in a scratch checkout, both
       configurations finding their files; the old includes failing)
   * - H4
     - ``eco/layout.tcl`` called the hold repair with options that only the
       team's router takes, and timed corners with ``-corner``.
     - low
     - The repair call is a hook in ``tools/``, and the script's reports use
       ``-scenes``.
     - run r20 (the ECO's DEF and netlist byte-equal to run r14's)
   * - H5
     - README rows cited runs that did not print their figures: the arc from
       ``rst_n`` in the models, the models against flat timing at TT and FF,
       hold in context in shift mode, and the IR drop in mV.
     - low
     - The arc is read from each model by ``make reset-arc``, context hold
       runs in both modes, and every README and release-note figure names
       the run that printed it.
     - runs r22, r23 and r25; the README

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power target took 6.0 mW of a pool that the plan's table put at
       8.75 mW before any gate's own power, with no measured duty.
     - high
     - The baseline splits the idle registers by clock, and the target of
       25.0 mW of logic power is set from the free-running pool after each
       gate's cost; the lane pool is reached by split gates.
     - ``scripts/power/breakdown.py`` and ``tests/power`` (run r26); goal
       ``logic_power_mw`` of ``kangaroo_csi-lp`` (23.45 mW, run r30)
   * - P2
     - An enable added to a register that reloads every cycle changes the
       function after a reset, a discard or a drop, and the workload can't
       show it.
     - high
     - No enable is added: every gated group already has a load enable in
       the RTL. Each patched module is proved equal to release 1.1 from
       reset.
     - ``tests/lp_formal`` (every module and the top proved; a wrong enable
       refuted), run r27; the bench on the 2.0 RTL (run r27)
   * - P3
     - At 8 flops a gate breaks even near a duty of 0.7, so inferred gates
       on every enable register would cost power.
     - medium
     - Gates only on the listed groups, each with its measured duty and net
       saving.
     - the specification's table of gated groups (run r26)
   * - P4
     - A gate behind an RTL gate adds about 45 ps at SS and takes the
       insertion past 350 ps.
     - medium
     - One gate level per sink; the lanes' idle registers hang on gates
       split from the lane gate, with the lane's enable in theirs.
     - the clock check's gate count (``tests/own_checks/clock``, a nested
       gate fails); release 2.0 reads one level (run r29)
   * - P5
     - A 2.0 bank beside a 1.1 bank could be 60 ps apart across the join.
     - medium
     - The 2.0 chain banks keep release 1.1's flops, leaf buffers and trunk
       taps, and arrive within 10 ps of 1.1's.
     - ``make chain-clock`` (5.5 ps at SS, run r29; 11.3 ps before the fix,
       run r28), its test; ``make abutment-mixed`` in both orders (run r29)

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - No record gives release 2.0's worst internal paths; the README's
       setup figure is the ``rst_n`` wire, so the margin of a faster grade
       can't be read.
     - low
     - A record of the worst paths by class on 2.0's routed layout, at
       1,000 and 833 ps, with hold at FF and the starting utilization.
     - run r35 (``scripts/speed_grade/path_classes.tcl``)
   * - K2
     - ``make signoff`` runs the sign-offs one after another, so a fourth
       release takes it past four hours.
     - low
     - Two lanes of sign-off side by side (1.0 then 1.1, 3.0 then 2.0, three
       checks each) beside a lane of own checks. Two sign-offs and the views
       side by side peaked at 35 GB of 47 (run r37).
     - the clean-checkout run of release 3.0: four sign-offs and every own
       check in 138 minutes, against 183 for three in run r34; at most
       37.0 GB in use (run r39)
   * - S1
     - One more residual multiplier stage puts a word's write on the cycle
       that reads a later word of the single-port banks.
     - high
     - No stage is added: the residual multipliers close within their two
       stages by the flow's thresholds and sizing at 833 ps, and the loop
       stays at 7 cycles.
     - residual class before and after (runs r35 and r36); the locked bench
       with its bank assertion on 3.0's RTL and netlists (sign-off
       ``bench`` and ``gatesim``, run r37)
   * - S2
     - The reset arc's bound was miscounted, and at 833 ps the 1.0 GHz
       condition leaves about 65 ps for an arc of 148 ps.
     - medium
     - At 1.2 GHz the promise holds for a driver within 200 ps and an arc
       within 153 ps; the 1.0 GHz promise stays for a 3.0 in a 1.0 GHz
       array.
     - gate-level reset case at 833 ps at SS and FF, failing without the
       gate, and ``make reset-arc`` on 3.0's models (run r38)
   * - S3
     - The fixed outline has no room for a netlist synthesized faster.
     - medium
     - No new synthesis target: 2.0's RTL and target, with thresholds, sizing
       and repair after the floorplan.
     - the floorplan check on 3.0 (53.11%, run r38) and the area table of
       run r36
   * - S4
     - The flow times ``scan_en`` at the functional period, so it repairs
       paths that no signed-off mode has.
     - low
     - Release 3.0's flow times ``scan_en`` and ``test_mode`` to the shift
       budget; the sign-off modes are unchanged.
     - no ``scan_en`` class in the flow's timing of 3.0 (run r36); shift
       mode at 10 ns in sign-off (run r37)

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The README had grown to 446 lines of two releases' narratives, build
       notes and a make-target table, so an integrator read past them to
       find the hand-off's figures.
     - low
     - The README keeps the design, one picture, the status, one table per
       handed-over release, the test command and pointers; narratives go to
       the release notes and build details to the build notes.
     - the README of release 4.0 (124 lines before its 4.0 table)
   * - A1
     - With whole 10.72 um pitches the core moves by about 5% a step, so
       a 13% recovery has no outline inside the 1.9% utilization band.
     - high
     - The pitch may be any whole number of 0.08 um tracks from 132 to 136,
       so the width moves in steps of about 3 um, and the outline is the
       smallest 4:1 die whose core holds the netlist in the band. Some
       netlist sizes still have none, since the core gains 2.16 um every
       third step (specification, section "Outline of release 4.0").
     - ``tests/area_outline``; the floorplan check of 4.0 at 53.31% on a
       388.8 x 97.2 um die of 36 pitches of 10.8 um, and the join check of
       two 4.0 instances with the straps continuing (run r42)
   * - A2
     - The hold-feedback and unused-word levers remove almost nothing as
       first written.
     - medium
     - Levers measured before any change and taken in order of gain: shared
       residual products, the working vector in dead intermediate-memory
       words, pipeline stages, synthesis at high effort. Hold feedback
       (164 um2 measured) was left out, since its proof from reset ended
       without an answer.
     - the unit baseline and lever estimates (run r40), each lever's
       measured gain (runs r41, r45, r46 and r47); the group proofs of the
       shared products from reset at N = 2, 4 and 8 with wrong copies
       refuted (``tests/area_formal``, run r45)
   * - A3
     - The target took a core 2.16 um lower than the row rule gives.
     - medium
     - The core top is the highest row of index 4 modulo 8 that leaves two
       rows for the report pins, in the outline script and the floorplan
       check.
     - the floorplan check of 4.0: core top on row 356 (run r42)
   * - A4
     - "Placed timing shows it unneeded" would let the east chain bank go,
       so the chain would forward in one cycle.
     - medium
     - The chain banks are no candidates; only the ``csi_pipe`` stages and
       the ingest copy are.
     - the locked bench's chain checks on 4.0's RTL and netlists (sign-off
       ``bench`` and ``gatesim``, run r43); stage timing of the new outline
       (run r42)
   * - A5
     - Built through 2.0's flow patch, 4.0 would keep the chain reference,
       whose east flops and trunk tap lie outside the new die; and the shift
       mode was given the 1 ns period.
     - low
     - Release 4.0 is built without the chain reference, with the chain
       banks and taps on its own edges; the targets read 1.0 GHz functional
       and 100 MHz shift.
     - the clock check of 4.0 (chain port registers within 8.5, 5.7 and
       4.5 ps of the mean at SS, TT and FF, run r42) and shift-mode
       sign-off (run r43)
