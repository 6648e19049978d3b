==========================
kangaroo-csi specification
==========================

kangaroo-csi is one instance of the modem's reciprocity-assisted Type II
port-selection CSI engine. It copies the CSI-RS port estimates of its carrier
group off a 64-bit chain that passes through it, projects every port onto 64
delay-Doppler atoms, chooses atoms greedily with modified Gram-Schmidt (MGS) on
a per-port residual, and sends a rank-1 report north on AXI4-Stream. Four
instances are abutted end to end. The clock is 1.0 GHz at SS, 0.63 V, 100 C,
and 1.2 GHz for the speed grade of release 3.0.

The reference model in ``model/`` is written from this document and is the
golden reference: every report of the RTL must equal the model's bit for bit.

RTL freeze
==========

The RTL is frozen at commit 18a1fc0, the last change that a sign-off report
called for (the reset synchronizer's bypass, run r05). Later RTL changes need
a reason from a report, a review or a failing test, and CI measures the
bench's coverage from here on.

Release 1.1 ECO
===============

Release 1.1 changes one behaviour at a port. The packer takes ``rst_n`` as
the report stream's ARESETn, but release 1.0 kept ``rpt_tvalid`` at 1 until
its internal reset arrived four cycles after ``rst_n`` fell. The change is
made as an ECO on the release 1.0 layout, so 1.0 stays buildable as it was.

- The RTL, bench and constraint changes are patches in ``eco/`` that
  ``make eco-src`` applies to a copy of ``rtl/``, ``tb/`` and
  ``constraints/`` in ``build/eco/src``.
- In the RTL, ``rpt_tvalid`` is the report unit's valid ANDed with ``rst_n``
  at the top. No register is added, so the pin follows ``rst_n`` within the
  gate's arc, also before the clock's next edge.
- ``eco/layout.tcl`` edits the routed release 1.0 database in
  ``build/eco``. It places an AND2x2 in front of the output buffer of
  ``rpt_tvalid`` and a BUFx4 beside the input buffer of ``rst_n``, which
  drives the 100 um wire to the gate. The input buffer then sees one extra
  pin, not the wire, and the path into the reset synchronizer keeps its
  timing.
- The same stage repairs hold, below. No cell of the start database moves.

The arc from ``rst_n`` to ``rpt_tvalid`` is bounded by ``set_max_delay 970``,
which `Reset promise at the report port`_ derives.

Hold margin
-----------

Release 1.0 repaired hold only below 0 ps on the extracted layout, and left
+4.6 ps at FF on ``scan_in[1]`` into ``u_residual``. To size the margin we
timed the macro alone and flat in the two-instance pair of the abutment
check, at every corner, endpoint by endpoint (``scripts/abutment/context_hold.sh``,
run r12).

- Register endpoints lose at most 0.05 ps in context, and memory pins
  nothing, because the whole clock tree is inside the macro and both ends of
  every path share it.
- Port paths lose up to 11.2 ps at FF, but only where the pair reads a net
  that runs from a top-level port into an instance in two halves, which drops
  the wire's resistance. Read whole, the same paths gain 0.3 to 2.4 ps.

Context therefore costs the macro's paths nothing measurable, and the target
is the 10 ps floor of the design review (case G2) on every endpoint, ports
included. The ECO repairs to 12 ps at FF in its own timing, so that the gap
between its timing and sign-off's cannot take a path below 10 ps. That gap
was 0.3 ps on release 1.0's worst path. On release 1.1 sign-off reads
11.9 ps on a scan hop that the ECO's timing puts at 13.8 ps or more (run
r14). A hold cell may not take a path's setup slack below the
worst setup slack of release 1.0, so no setup margin is given away.

.. list-table:: Targets of the ECO, in its sign-off configuration
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - ``hold_slack_ns``
     - 0.010 at least
     - the hold floor above
   * - ``setup_slack_ns``
     - 0.0238 at least
     - release 1.0's worst setup slack, so none is given away
   * - ``cells_added``
     - 8 at most
     - two cells for the gate and one delay cell for each end under 12 ps at
       FF in release 1.0 (one), with room for a second cell on each path
   * - ``[frozen]``
     - ports, pins, pin order, outline, clock tree and placement
     - no cell of release 1.0 may move or go, and the clock tree stays

Release 1.2
===========

Release 1.2 corrects what release 1.1 hands over. The layout, the netlist
and the timing models are those of release 1.1, and its final DEF is
byte-equal to release 1.1's. What changed is the reset promise at the report
port, the hand-off constraints of ``rst_n``, the build's result folders, the
ECO's hold-repair call and the record of the claims.

Reset promise at the report port
--------------------------------

The synchronizer takes as cycle 0 the first edge at which its first stage
samples ``rst_n`` low. The packer captures ``rpt_tvalid`` at the same edge,
with its clock at the macro's mean clock arrival ``A``, and needs the pin
settled 450 ps before that, plus 30 ps of setup uncertainty. The arc through
the gate has no register, so the promise that ``rpt_tvalid`` is 0 at cycle 0
holds only when ``rst_n`` falls early enough in the cycle before.

We promise it for ``rst_n`` driven from a register clocked by ``clk`` on the
modem's tree, which is balanced to ``A``, with that register's
clock-to-output and wire to the pin within ``A`` of its clock. Launched at
edge ``E-1``, the fall reaches the pin at ``E-1 + A + d`` with ``d <= A`` and
``rpt_tvalid`` at ``E-1 + A + d + arc``. The packer's required time for
``E0`` is ``E-1 + 1000 + A - 450 - 30``, so

``d + arc <= 520 ps``.

With ``d`` given ``A``, the arc's bound is ``520 - A``. The constraint
``set_max_delay 970 -ignore_clock_latency`` from ``rst_n`` to ``rpt_tvalid``
checks exactly that: the input delay of ``rst_n`` is 0 at the reference
register of the mean arrival, so the launch counts ``A``, and the capture
side counts the 450 ps output delay without its insertion. The same fall
reaches the first stage of the synchronizer, its setup included, at most
``2A + 181`` ps after ``E-1`` (756 ps at SS),
so ``E0`` is cycle 0 at every corner.

.. list-table:: The arc against its bound in the block's timing of the release 1.1 layout (run r19)
   :header-rows: 1

   * - Corner
     - ``A`` at the reference register (ps)
     - Bound ``520 - A`` (ps)
     - Arc (ps)
     - Slack (ps)
   * - SS
     - 287.5
     - 232.5
     - 203.7
     - 28.8
   * - TT
     - 214.6
     - 305.4
     - 138.9
     - 166.5
   * - FF
     - 175.1
     - 344.9
     - 102.4
     - 242.5

Any other source of ``rst_n`` (a reset controller, a pad or another clock)
can fall between about 212 ps, the bound of the path into the synchronizer,
and about 680 ps before an edge at SS. The macro then takes that edge as
cycle 0 while the packer can still capture ``rpt_tvalid`` at 1 there, and
with ``rpt_tready`` at 1 the waiting beat would move. Such a packer must take
its ARESETn assertion asynchronously, as AXI4-Stream allows, and take no beat
at an edge at which ``rst_n`` is already low. The gate-level case of run r21
shows both, on the release 1.1 netlist with back-annotated delays.

Release 2.0
===========

Release 2.0 is a drop-in replacement for release 1.x with lower workload
power. The function, outline, pins, pin layers, strap pattern, memories and
macro placement are those of release 1.1; the logic's clock is stopped
where registers hold their value.

Power target
------------

Release 1.1 takes 29.54 mW of logic power on the bench workload at TT (run
r26): 14.74 mW in the scan flops, 8.34 mW in clock buffers, 6.29 mW in
other cells and 0.15 mW of leakage. Leakage leaves no lever, so the target
is the clock. The 4,131 free-running registers whose outputs toggle in
under 5% of cycles take 4.79 mW, and the 3,606 such registers behind the
lanes' gates, which are open 94.7% of the workload, take 3.96 mW.

A flop clocked every cycle takes 1.14 uW and its leaf buffers and net
0.565 uW more. A gate over ``g`` flops whose enable is high a fraction
``e`` of cycles saves ``1.705 g (1 - e)`` uW and costs ``0.404 + 2.29 e``
uW a copy, the figures of the 105 gate copies of release 1.1. Over 8 flops
a gate breaks even near ``e = 0.83``, so a gate pays only where its group's
measured duty is low. The logic power target is 25.0 mW (15% below release
1.1), which the free-running pool can give after every gate's cost.

Gated groups
------------

Only these groups get a gate. Each has a load enable in the release 1.1
RTL, so no enable is added and each register keeps its own select; the gate
only opens in every cycle in which the register loads. Duties and savings
are from run r26.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Gate enable (ORed with the reset)
     - Duty
     - Net saving (mW)
   * - ``csi_select`` entries and stored choices
     - 684
     - ``store``
     - 0.0014
     - 1.16
   * - bank pair address and write data
     - 576
     - a write or an engine request
     - 0.052
     - 0.93
   * - bank pair read hold
     - 256
     - ``read_return``
     - 0.033
     - 0.42
   * - ``csi_select`` choice
     - 111
     - ``choice_valid``, or a full pass starting
     - 0.001
     - 0.19
   * - ``csi_select`` running maximum
     - 54
     - a scan or offer, or a pass starting
     - 0.008
     - 0.09
   * - ``csi_control`` packet
     - 48
     - a good packet done
     - 0.0002
     - 0.08
   * - ``csi_control`` pass and update fields
     - 47
     - a take, a choice or an update done
     - 0.001
     - 0.08
   * - ``csi_select`` best candidate
     - 40
     - a candidate or a clear
     - 0.080
     - 0.06
   * - lane sample registers
     - 1,024
     - the lane's own enable and ``bank_line[3]``
     - 0.020
     - 1.62
   * - lane Doppler registers
     - 1,152
     - the lane's own enable and ``return_valid``
     - 0.040
     - 1.78

Their estimate is 23.1 mW of logic power. The lane groups are reached by
splitting the lane's gate: their gates hang on the free clock, and their
enables include the lane's, so no sink has two gates between it and
``clk``, which the clock check enforces. Every gate's test enable is
``scan_en``. The stream, request, power and coefficient pipes and the
select datapath would save 3.2 mW more, but each needs an added enable;
they are left for a later revision. Chain registers, the ingest and write
pipes, the reset tree and registers that load in most cycles stay as they
are.

Clock of the chain banks
------------------------

A 2.0 instance may abut a 1.1 instance, and the chain hop across the join
is register to register over a few microns with 30 to 40 ps of hold room at
FF. Each release holds its chain banks within 30 ps of its own mean, so two
releases could differ by 60 ps there. The 2.0 layout therefore takes the
chain banks from release 1.1's: the 210 chain flops are fixed at their 1.1
places, and their clock subtrees (delay buffers, heads, root and leaf
buffers) and the trunk taps above them are rebuilt as in 1.1 and left out
of the group balance (``lp/chain_reference.tsv``, generated by
``scripts/chain_reference.py`` from the 1.1 layout). Every chain register
must arrive within 10 ps of its 1.1 arrival at each corner.

Release 3.0
===========

Release 3.0 is the 1.2 GHz speed grade of release 2.0: the functional
period is 833 ps at SS, and the function, N = 4, outline, pins and pin
layers, strap pattern, memories, macro placement, clock gates and clock
structure are those of 2.0. An array runs every instance on one clock, so at
1.2 GHz every instance is a 3.0, while at 1.0 GHz a 3.0 may stand beside 1.x
and 2.0 instances. The RTL is 2.0's, file for file, so the schedule, the
update slot, the residual loop's read-to-write distance of 7 cycles and the
single-cycle running maximum are unchanged.

Budgets at 833 ps
-----------------

The limits are those of release 1.x with the functional period alone
changed. Uncertainty (30 ps), derates (5%) and the port budgets in ps stay,
so a register-to-register path loses 167 ps against 1.0 GHz and a port path
keeps 167 ps less than before: 383 ps after the 450 ps report budget and
483 ps after the 350 ps chain budget, before uncertainty. The shift mode
stays at 100 MHz.

Timing at 833 ps
----------------

Release 2.0's routed layout, timed at 833 ps, misses by 140 to 147 ps in
every arithmetic class: the MGS and residual multipliers, the lanes'
multiply-accumulate and the report's power stage (run r35). Their paths are
20 to 27 cells deep with little wire, and swapping every cell to SLVT in
place still leaves 57 ps. Synthesis at tighter targets gains little period
before it relaxes the clock, and the starting utilization must stay within
53.0 +- 0.5% of the same core (2.0 reads 53.15%), which leaves about
148 um2.

Release 3.0 therefore keeps 2.0's RTL and synthesis target (780 ps) and
closes the grade after the floorplan: the flow places, builds the tree and
repairs at 833 ps, choosing thresholds and sizes path by path, with SLVT
held within 28% of cells. No stage is added, so the residual multipliers
close within their two stages.

Test inputs in the flow
-----------------------

``scan_en`` and ``test_mode`` change only in test. The functional mode holds
both at 0 and the shift mode times them at its 10 ns clock with a 3 ns input
budget, so no signed-off path starts at them in the functional mode. At
833 ps their 500 ps functional budget would make the scan_en path into the
lanes' clock gates fail by about 87 ps in the flow alone. Release 3.0's flow
constraints therefore time both inputs to the shift budget, 3 ns outside
and 10 ns from the edge, and keep their hold checks so that the scan hops
still get hold repair. The sign-off modes are those of 2.0.

Reset promise at 1.2 GHz
------------------------

Release 3.0 makes the promise of section `Reset promise at the report
port`_ with the shorter period. Launched at edge ``E-1``, the fall of
``rst_n`` reaches ``rpt_tvalid`` at ``E-1 + A + d + arc``, and the packer
needs it by ``E-1 + 833 + A - 450 - 30``, so

``d + arc <= 353 ps``.

The 1.0 GHz condition ``d <= A`` can't be kept: with ``A`` counted as the
block constraint counts it (287.5 ps at SS in run r19) it would leave about
65 ps for the arc, while the ``rst_n`` pin (south) and ``rpt_tvalid`` (north
centre) lie about 100 um apart. At 1.2 GHz we therefore promise the reset
for a driving register on ``clk``, balanced to the macro's clock, whose
clock-to-output and wire to the pin take at most 200 ps at every corner,
and the block bounds the arc to 353 - 200 = 153 ps at every corner. The
200 ps are the 205 ps that release 2.0's 148 ps arc would leave, rounded
down.

.. list-table:: The condition at each clock of the array
   :header-rows: 1

   * - Clock
     - Driving register, clock-to-output and wire
     - Arc from ``rst_n`` to ``rpt_tvalid``
   * - 1.2 GHz, every instance a 3.0
     - at most 200 ps
     - at most 153 ps
   * - 1.0 GHz, a 3.0 beside 2.0 or 1.x instances
     - at most ``A``, as at 1.0 GHz
     - at most 153 ps, within ``520 - A``

The functional SDC gives ``rst_n`` an input delay of 200 ps from the ``clk``
pin and bounds the arc with ``set_max_delay 803 -ignore_clock_latency``.
The packer's clock arrives with the driving register's, so a bound that
leaves out the clock latency on both sides counts exactly the time between
the two, and the check is ``200 + arc <= 803 - 450``. The flow launches
``rst_n`` 200 ps after the mean arrival instead and leaves the arc to the
ordinary setup check against the 450 ps output delay, which gives it the
same 153 ps. It needs that form because the earliest arrival of ``rst_n``
must stay at the mean arrival for the hold repair of the shift-mode paths,
and an input delay has one reference register for both values.

The bound into the synchronizer stays at 500 ps. From the 200 ps launch it
gives the wire and the first stage's setup 300 ps at every corner, where
the 1.0 GHz form gave ``500 - A``, and the flow keeps the 1.0 GHz figure
with ``set_max_delay 700`` from its later launch. The fall reaches the
first stage, setup included, at most ``A + 500`` ps after ``E-1``, so
``E0`` is cycle 0 at every corner.

.. list-table:: The arc and the synchronizer path in the block's timing of release 3.0 (run r38)
   :header-rows: 1

   * - Corner
     - Arc after the 200 ps input delay (ps)
     - Slack to 153 ps (ps)
     - Slack into the synchronizer (ps)
   * - SS
     - 88.2
     - 64.8
     - 128.5
   * - TT
     - 65.1
     - 87.9
     - 183.5
   * - FF
     - 52.2
     - 100.8
     - 214.0

A 3.0 in a 1.0 GHz array keeps the 1.0 GHz promise unchanged. Its arc is
at most 153 ps and ``A`` at most 350 ps (the insertion limit), so
``A + arc`` stays within 520 ps at every corner and ``d <= A`` suffices, as
for the instances beside it. Its views for that clock are written from the
constraints of release 2.0, with the 970 ps bound.

The gate-level case reads the period and the driving register's limit from
the SDC it is given, so the same test runs at 1.0 GHz on releases 1.1 and
2.0 and at 833 ps on 3.0. On release 3.0 it passes at SS and FF with 78.9
and 107.8 ps to spare at a driver delay of 200 ps, and the copy without the
gate fails (run r38). As at 1.0 GHz, a packer whose ``rst_n`` comes from
anywhere else must take ARESETn low asynchronously.

Release 4.0
===========

Release 4.0 is the area-recovered derivative of release 2.0 for new arrays.
Every port carries the same function, bit-exact, at 1.0 GHz in the
functional mode and 100 MHz in shift, with N = 4 and release 2.0's ten
memories, ports, pin sides, modes, clock structure and reset behaviour. It
fits a smaller 4:1 outline, so its height, pin offsets and strap pitch
differ from those of every earlier release. An array of 4.0 is therefore
all 4.0, and a 4.0 is not a drop-in for release 1.x, 2.0 or 3.0. Its chain
banks and trunk taps are placed on its own edges, and their clock is held
only to the rule of every layout, within 30 ps of the mean arrival at every
corner. The limits are the release limits with the die-area goal at most
39,400 um2.

Area recovery
-------------

The changes are patches in ``area/``, which ``make area-tree`` applies after
those of ``eco/`` and ``lp/`` to a copy in ``build/area/tree``:

- ``area/rtl_pipes.patch`` cuts the distance stages to what release 2.0's
  routed timing needs (run r41): one stage on the ingest write bus, one each
  way on the q stream and coefficients and on the intermediate memory's
  requests and read data, and none on the lane powers. The chain banks and
  the ingest copy register are not changed.
- ``area/rtl_share.patch`` runs each residual slice's complex products on the
  delay-stage multiplier of its antenna's lane, widened to 16 x 16, which is
  idle in every update slot. The slice's operands enter the lane's first
  stage in the cycle in which they entered the slice's own, and the sums
  return two cycles later, so no cycle moves at any port of the lane, the
  slice, the bank pair or ``csi_select``. The lane's product registers get a
  gate of their own, whose enable is the lane's own ORed with the slice's
  load term and the reset. At N = 2 the slices keep their own multipliers, since a lane
  serves two antennas whose slices compute in the same cycles, and at N = 8
  lane 2a takes the products of antenna a.
- ``area/rtl_storage.patch`` moves the working vector of ``csi_mgs`` (16
  words, 1,024 flops) into words 0 to 15 of the intermediate memory, whose
  port the lanes leave free in every update and report cycle.
- ``area/flow.patch`` synthesizes at high effort at the same 780 ps target,
  which took 295 um2 off release 2.0's RTL (run r35), sets the outline of
  `Outline of release 4.0`_ and drops release 1.1's chain reference.

.. list-table:: Gains by unit, synthesis at 780 ps with every module kept
   :header-rows: 1

   * - Change
     - Units
     - Area (um2)
     - Flops
   * - distance stages (run r41)
     - ``csi_pipe``, 24 instances
     - -523
     - -1,560
   * - shared products
     - 4 lanes +523.7, 4 residual slices -1,667.0
     - -1,143.3
     - -956
   * - working vector in memory
     - ``csi_mgs`` -545.9, ``csi_inter`` +4.6
     - -541.3
     - -1,096

The flow synthesizes the whole netlist flat, which gives 18,377.2 um2 with
the memories. At the floorplan, with every flop grown to its scan twin and
one tie cell for each tie load, the standard cells take 2,857.23 um2
(17.6%) less than those of release 2.0.

.. list-table:: Whole netlist
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 4.0
   * - registers
     - 19,744
     - 16,124
   * - standard cells at the floorplan
     - 16,219.35 um2
     - 13,362.12 um2
   * - cells and memories at the floorplan
     - 22,559.57 um2
     - 19,702.34 um2
   * - die
     - 418.08 x 104.52 um (43,698 um2)
     - 388.8 x 97.2 um (37,791 um2)
   * - starting utilization
     - 53.15%
     - 53.31%

Schedule of release 4.0
-----------------------

The pipes and the working vector move cycles against `Schedule and
throughput`_ and `Update slot and report`_, and the shared products move
none. Below, S is the number of distance stages each way on the q stream
and the coefficients (2 in release 2.0, 1 in 4.0) and j the number of
earlier atoms of the same port. The figures in this table are read from the
RTL.

.. list-table:: Cycles that move
   :header-rows: 1

   * - Step
     - Release 2.0
     - Release 4.0
     - Change
   * - intermediate read, request to data at the lane
     - 7
     - 5
     - the Doppler stage ends 2 cycles sooner in each of the 8 passes
   * - lane powers to selection
     - 2 stages
     - none
     - each choice comes 2 cycles sooner after its pass
   * - ingest writes to the bank pairs
     - 2 stages
     - 1 stage
     - none in the schedule, since control still waits 8 cycles after
       ``done``
   * - update slot with a residual rewrite
     - ``106 + S + 37 j`` = ``108 + 37 j``
     - ``123 + S + 55 j`` = ``124 + 55 j``
     - ``+16 + 18 j``
   * - last slot, coefficients only, worst case (j = 7)
     - 335
     - 476
     - +141
   * - back-substitution and formatting, K = 8
     - at most 150
     - at most 193
     - up to +43

In an update slot the working vector adds ``17 + 18 j`` cycles, and one
stage fewer each way takes one off:

- The atom is written into the memory in 16 cycles before the first read
  of v.
- Each earlier atom takes 55 cycles instead of 37, because the v update
  reads and writes the single port on alternate cycles.
- The scale and the two q streams start one cycle later, since memory data
  comes three cycles after its request, one more than from flops. In the
  stream state the coefficients are requested at counts 2, 4, .. 32, the
  scale launches at 3, 5, .. 33 and the rewrite is requested at 38, 40,
  .. 68, with the q data four cycles behind each request. The last rewrite
  request reaches its residual S + 1 cycles later and its write 11 cycles
  after that, and the slot ends at count ``81 + S`` (``80 + S`` in 2.0).

A slot with a rewrite has j of at most 6 and lasts at most 454 cycles, and
the last slot at most 476, so every slot stays within the 512 cycles that
the schedule gives it.

In back-substitution a level that has later iterations of its port waits 6
steps before its first term, so its n terms launch at steps 6 to
``2n + 5``. Its b reads, three steps ahead of each launch, then come after
the two writes of the previous level's b. Levels without such iterations do
not wait. Co-phasing reads b one cycle later, so z of atom m reaches the
report's multipliers at count ``11 + 3m`` (``10 + 3m`` in 2.0), still after
the last threshold launch.

At N = 4 the pipes take 41 cycles off a report (8 x 2 for the intermediate
reads, 8 x 2 for the powers, 7 for the slots with a rewrite and 2 for the
last slot). The working vector adds 17 cycles a slot, 18 for each earlier
atom of the same port and up to 43 in back-substitution and co-phasing, so
its cost depends on how the chosen atoms fall on ports. The bench measured
the figures below with all three patches. The N = 4 rows are the locked
bench's workload, and the N = 2 and N = 8 rows are the regressions at those
N.

.. list-table:: Bench figures (cycles)
   :header-rows: 1

   * - Case
     - Release 2.0
     - Release 4.0
     - Limit
   * - report interval, N = 4
     - 18,483
     - 18,693
     - 24,000
   * - report latency, N = 4
     - 18,340
     - 18,460
     - 22,528
   * - report latency, N = 2 (``workload_n2``)
     - 35,771
     - 35,915
     - 40,960
   * - report latency, N = 8 (``workload_n2``)
     - 10,186
     - 10,510
     - 13,312

The hazards of release 2.0 keep their cycles:

- Residual loop. A residual word's write still comes 7 cycles after its
  read at the memory pins, with reads on even and writes on odd cycles of a
  stream. The remaining stream stage sits ahead of the slice, and both the
  request and its q data pass it. The shared products return in the cycle
  in which the slice's own second stage held them, and the rewrite still
  subtracts from the word in the bank pair's output register. The
  assertions ``no_read_with_write`` and ``write_within_eight`` are
  unchanged.
- Running maximum. Only the stages ahead of ``csi_select`` go. The 40-bit
  compare and select stays one cycle, with its operands registered inside
  ``csi_select``.
- Chain. The chain banks are not changed, so a word leaves the east edge
  exactly two cycles after it enters the west edge.

Working vector in the intermediate memory
-----------------------------------------

The working vector holds v and then q during an update slot, and b during
back-substitution and co-phasing, in the layout of the atom memory.
``csi_mgs`` drives ``work_req``, ``work_we``, ``work_addr`` (4 bits, words 0
to 15) and ``work_wdata`` (64 bits) into ``csi_inter``, which merges them
with the lane requests without arbitration. A request presented in cycle c
reaches the memory pins in cycle c + 1, and its read data is in the
memory's output register, which the lanes share, in cycle c + 3 until the
next read returns.

The lanes use the intermediate memory only in the pass and recompute
states. Control starts no pass between ``upd_start`` and ``upd_done``, nor
between ``rpt_start`` and ``rpt_done``, and a choice follows the last power
of its pass, which follows the lanes' last intermediate read. So the lanes
never access the memory in the update and report states. Their next pass
writes every word before it reads it, so they never read what ``csi_mgs``
left there.

.. list-table:: Working-vector accesses (counts from 0 in each state of ``csi_mgs``)
   :header-rows: 1

   * - State
     - Reads
     - Writes
   * - atom generation, 16 cycles
     -
     - atom words 0 to 15 at 0 to 15
   * - projection, 55 cycles for each earlier atom
     - v for R at 0 to 15, v for the update at 21, 23, .. 51
     - updated v at 24, 26, .. 54
   * - norm
     - v at 0 to 15
     -
   * - stream
     - v for the scale at 0, 2, .. 30, q for the rewrite at 39, 41, .. 69
       (not in the last slot)
     - q at 7, 9, .. 37 (not in the last slot)
   * - back-substitution, level with n terms
     - b at steps 3 to ``2n + 2``
     - b of the level at steps 0 and 1 of the next level, or in the two
       cycles after the last level
   * - co-phasing
     - b of the strongest atom in the cycle of ``cophase_start`` and the
       next, b of atom m in the cycle of ``cophase_step`` and the next
     -

At most one working-vector access falls in a cycle, and the assertion
``one_work_access`` in ``csi_mgs`` checks it. The assertion
``work_apart_from_lanes`` in ``csi_inter`` fails on any cycle with both a
working-vector request and a lane request, and ``products_apart`` in
``csi_lane`` on any cycle in which a slice's operands meet a valid
delay-stage operand on the shared multiplier.

Every read is of a word written earlier in the same slot, or in the same
back-substitution for co-phasing, so no read after a reset finds a word
that was not written. With ``rpt_tready`` low the report waits for room in
the FIFO before it starts the back-substitution, so no waiting step holds
the memory.

Outline of release 4.0
----------------------

``scripts/area/outline.py`` derives the outline from the synthesized
netlist, and ``make area-outline`` checks the flow's setting against it.
The rules are these:

- The die is exactly four times as wide as it is tall.
- Its width is a whole number of M8/M9 strap pitches, so that the straps
  continue across an abutment of two 4.0 instances. The pitch is a whole
  number of 0.08 um M8/M9 tracks from 132 to 136 (10.56 to 10.88 um). Two
  tracks either way is the least spread at which the widths of n and n + 1
  pitches overlap for every n from 35 to 39, so the width moves in steps of
  about 3 um and never jumps a whole pitch.
- The core starts 1.08 um in from the west edge and 0.54 um up from the
  bottom, as in release 2.0, and ends at least 1.08 um from the east edge,
  a whole number of sites wide.
- The core top is the highest row of index 4 modulo 8 that leaves at least
  two rows below the die top for the report pins, so that a memory flush
  with it has its M4 pins on the M4 tracks.
- The standard cells at the floorplan and the 6,340.22 um2 of memories take
  53.0 +- 0.5% of the core at the start. The outline is the smallest die
  within that band, and of equal widths the one whose pitch is nearest
  10.72 um.

.. list-table:: Outline of release 4.0 and the next smaller die
   :header-rows: 1

   * - Item
     - Chosen
     - Next smaller
   * - die
     - 388.8 x 97.2 um (37,791 um2)
     - 385.92 x 96.48 um (37,234 um2)
   * - strap pitch
     - 36 pitches of 10.8 um (135 tracks)
     - 36 pitches of 10.72 um (134 tracks)
   * - core
     - 1.08 0.54 387.72 96.12 um (386.64 x 95.58 um, 36,955 um2), top on
       row 356
     - 1.08 0.54 384.804 93.96 um (35,847 um2), top on row 348
   * - starting utilization
     - 53.31%
     - 54.96%, over the band

The core top moves by a whole period of eight rows (2.16 um) only at about
every third width step, and such a step grows the core by about 3%, more than
the band's width of about 1.9%. Some netlist sizes therefore have no legal
outline: cells and memories of 19,178 to 19,401 um2 are over the band on
the 385.92 um die and under it on the 388.8 um die, and the script then
fails and names the outlines on either side. The 4.0 netlist is not one of
them, at 19,702.34 um2.

Reset promise of release 4.0
----------------------------

Release 4.0 makes the 1.0 GHz promise of "Reset promise at the report
port" with the same condition and the same ``set_max_delay 970`` bound,
against its own mean clock arrival ``A``. On the routed layout of run r42
the arc keeps more than 120 ps at every corner:

.. list-table:: The falling arc against ``520 - A`` in the block's timing of release 4.0 (run r42)
   :header-rows: 1

   * - Corner
     - ``A`` at the reference register (ps)
     - Bound ``520 - A`` (ps)
     - Arc (ps)
     - Slack (ps)
   * - SS
     - 252.7
     - 267.3
     - 145.0
     - 122.3
   * - TT
     - 190.8
     - 329.2
     - 104.6
     - 224.6
   * - FF
     - 156.9
     - 363.1
     - 82.0
     - 281.1

The models' arcs agree with flat timing within 0.2 ps, and sign-off reads
+88.9 ps of slack on the bound at SS, with its uncertainty and 5% OCV
(run r43). The gate-level case of run r42 keeps the promise at every
clocked point at SS and FF, with 128.7 ps to spare at SS where the driver
takes the whole of ``A``, and fails on a copy without the gate.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Legal values
     - Built
     - Meaning
   * - ``LANES`` (N)
     - 2, 4, 8
     - 4
     - correlator lanes

N must divide the work evenly over four antennas and sixteen delay bins, so
only 2, 4 and 8 are legal. The choice of N for the hardened macro is recorded
in `Size and choice of N`_.

Size and choice of N
====================

The design was synthesized at every legal N from the same RTL (SS corner,
LVT first, registers kept, before scan and layout):

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Registers
     - Cell area (um2, memories included)
     - Report interval with a packet waiting
   * - 2
     - 84,394
     - 16,776
     - 18,255
     - 36,109 cycles (bench run ``workload_n2``, regression at N = 2)
   * - 4
     - 101,302
     - 19,744
     - 20,639
     - 18,483 cycles (bench workload run)
   * - 8
     - 139,106
     - 27,017
     - 26,016
     - 9,744 cycles (bench workload run, regression at N = 8)

N = 2 comes nearest the estimate of 50,000 cells, but its report interval
breaks the 24,000-cycle target, which is stated at N = 4 and is a locked goal.
We therefore build N = 4, the planned value. The cell count at N = 4 is about
twice the estimate, because the update unit (MGS with its R factor, working
vector and two complex multiply-accumulate units, about 24,000 cells), the
four residual slices (about 5,000 each) and the report formatter (about 8,000)
were larger than planned. Nothing was padded or removed to move the count.
The planned size is therefore corrected to the measured one: 100,000 cells
after synthesis at N = 4, which is the size that the sign-off limits hold
the synthesized netlist to. The requirements' estimate of about 50,000
placed cells is not met, and the README gives both figures.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south, centre
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous to ``clk``; both edges are synchronized
   * - ``instance_id``
     - in
     - 2
     - south
     - static position strap
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in scan shift mode; bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs (tied low in the RTL; chains are stitched in layout)
   * - ``chain_in_data``
     - in
     - 64
     - west
     - chain word
   * - ``chain_in_valid``
     - in
     - 1
     - west
     - chain word valid
   * - ``chain_in_last``
     - in
     - 1
     - west
     - last word of a packet
   * - ``chain_in_tag``
     - in
     - 4
     - west
     - word type, see `Chain tags`_
   * - ``chain_out_data``, ``chain_out_valid``, ``chain_out_last``, ``chain_out_tag``
     - out
     - 64, 1, 1, 4
     - east
     - the chain input, two cycles later
   * - ``rpt_tdata``
     - out
     - 32
     - north, centre
     - report stream data
   * - ``rpt_tvalid``
     - out
     - 1
     - north, centre
     - report stream valid
   * - ``rpt_tlast``
     - out
     - 1
     - north, centre
     - last beat of a report
   * - ``rpt_tready``
     - in
     - 1
     - north, centre
     - backpressure from the uplink control packer

Chain
=====

Every chain input (data, valid, last and tag) appears unchanged on the matching
chain output exactly two clock cycles later, whatever the instance is doing, reset
included. In scan shift mode the chain registers are part of the scan chains
and the chain is not forwarded. The chain registers have no reset. There is no
backpressure: a word that the instance cannot take is lost to this instance
and counted as described below, but it is always forwarded.

Chain tags
----------

.. list-table::
   :header-rows: 1

   * - ``chain_in_tag``
     - Meaning
   * - ``0ggg``
     - measurement word of carrier group ``ggg``
   * - ``10ii``
     - configuration word for the instance whose ``instance_id`` is ``ii``
   * - ``11xx``
     - reserved, forwarded and ignored

A word is seen by the instance only when ``chain_in_valid`` is 1.

Configuration word
------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``chain_in_data``
     - Field
     - Range
   * - 0
     - enable
     - 0 or 1
   * - 3:1
     - carrier group
     - 0 to 7
   * - 7:4
     - active ports P minus 1
     - P = 1 to 16
   * - 10:8
     - atom count K minus 1
     - K = 1 to 8
   * - 15:12
     - port limit L minus 1
     - L = 1 to 16
   * - 63:16, 11
     - reserved, ignored
     -

A configuration word is a one-word packet and should carry ``last``; the
instance accepts it whatever ``last`` holds. The word is stored as the
pending configuration. A packet uses the last configuration word sent before
its first word, so a configuration word that arrives inside an open packet
takes effect at the start of the next packet, also one that directly follows,
and one that arrives between packets applies at once. After reset the
configuration is all zero, which leaves the instance disabled until a
configuration word enables it.

L above P acts as P. The effective limit is ``Le = min(L, P)``.

The chain carries no start-of-packet marker, so the instance can only find
the start of a packet as the first word after a ``last``. A configuration word
that enables an instance or changes its carrier group must therefore be sent
between packets of both the old and the new group. Sent inside a packet of the
new group, it makes the instance take the rest of that packet as a whole one;
if that rest happens to have the length of a P-port packet it is reported with
wrong port numbers, and the instance cannot detect it. This is an
integration rule (see the integration notes).

Measurement packet
------------------

A measurement packet is the run of measurement words of the instance's own
carrier group, while the instance is enabled, from the first such word after a
``last`` (or after the configuration that enabled the instance or changed its
group) up to and including the next word with ``last`` set. Words of other
groups, configuration words and reserved words may be interleaved at any
point and do not belong to the packet.

A packet holds P x 64 words, in the order port, antenna, CSI-RS instance,
frequency pair. Word ``w`` of a packet (counted from 0) therefore carries

* port ``p = w[9:6]``, antenna ``a = w[5:4]``, instance ``t = w[3:2]``,
  frequency pair ``fp = w[1:0]``.

.. list-table:: Measurement word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - I of frequency unit 2 fp, Q1.15
   * - 31:16
     - Q of frequency unit 2 fp
   * - 47:32
     - I of frequency unit 2 fp + 1
   * - 63:48
     - Q of frequency unit 2 fp + 1

The word is written unchanged to bank ``a`` of the packet's measurement set at
address ``p x 16 + t x 4 + fp``.

Packet outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - first word finds a free set, and ``last`` comes on word P x 64 - 1
     - good: the packet is handed to the engine and reported
   * - first word finds a free set, but ``last`` comes on any other word
     - discarded: the set is freed at ``last``; the discard count rises by 1
   * - first word finds no free set
     - dropped: its words are ignored up to ``last``; the drop count rises by 1
       at the first word

Only the instance's own measurement words open and close a packet: ``last``
on a word of another group, on a configuration or reserved word, or on a word
with ``chain_in_valid`` low is ignored. A dropped packet counts as open until
its ``last``, exactly like a claimed one. A configuration word that disables
the instance inside an open packet does not cut the packet, which completes
and is reported; own-group words are then ignored, without a count, while the
instance is disabled.

Words beyond P x 64 in a too-long packet are not written. The discard and drop
counts saturate at 31. A discard counts at the packet's ``last`` and a drop at
its first word. Both are attached to the next good packet at its ``last`` and
cleared in the same cycle, so each appears in the header of the report of the next
good packet that completes after it. A packet of one word that is both first
and last and finds a free set is discarded for every P.

Measurement sets
----------------

There are two sets of four 256 x 64 banks. A set is free when it holds neither
a packet being filled nor a packet being reported. A packet's first word takes
the free set of lower index. Once a good packet is complete its set belongs to
the engine until that packet's report has been written into the report FIFO;
it is then free again. Packets are reported in the order in which they
complete.

Interactions
------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ingest write and a lane read or residual access on one bank
     - cannot meet: ingest writes only the set being filled, the engine
       touches only the set being reported, and the two are never the same set
   * - lane read and residual access on one bank
     - cannot meet: they belong to different phases of the schedule
   * - residual read and residual write on one bank
     - reads on even cycles of an update stream, writes on odd ones; never in
       one cycle (checked by an assertion)
   * - configuration word and the first word of a packet in one cycle
     - impossible: one chain word per cycle
   * - configuration word inside an open packet
     - applies at the start of the next packet
   * - packet start with no free set
     - dropped and counted
   * - ``rpt_tready`` low while a report is ready
     - the report waits in the report FIFO, which holds 18 beats (two reports
       of K = 8, or more reports of fewer atoms). A report enters only when
       all its K + 1 beats fit, and until then the engine keeps its set.
       Later packets that find no free set are dropped and counted
   * - reset during any transfer
     - see `Reset`_

Reset
=====

``rst_n`` passes a two-flop synchronizer and a registered distribution tree of
depth D = 2, so the instance's internal reset rises 4 cycles after ``rst_n``
falls and falls 4 cycles after ``rst_n`` rises, on a running clock. All
control registers are reset synchronously. Every clock gate's enable is ORed
with the internal reset, so that registers behind a closed gate also see it.

The minimum reset length is 8 cycles of ``clk`` with ``rst_n`` low and
``clk`` running. The internal reset then lasts at least 8 cycles, which covers
the clock-gate latch (one cycle) and clears every valid bit of every pipeline.

.. list-table:: Behaviour around reset (cycle 0 is the first with ``rst_n`` low)
   :header-rows: 1

   * - Item
     - Behaviour
   * - chain outputs
     - keep forwarding, two cycles late
   * - ingest
     - takes no word from cycle 4 of reset until 4 cycles after ``rst_n``
       rises; a packet open at reset is lost without a count
   * - configuration
     - cleared: the instance is disabled after reset
   * - ``rpt_tvalid``
     - 0 in every cycle in which ``rst_n`` is low, and then until a new
       report is ready (release 1.1, see `Release 1.1 ECO`_)
   * - report in progress, reports in the FIFO
     - lost; the sequence number and both counts restart at 0
   * - a report packet cut by the reset
     - the packer sees the next header (bit 31 set) and can detect it
   * - first cycle after the internal reset ends
     - a configuration word and then a measurement word are accepted normally

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` drives the
distribution tree directly, so the internal reset follows ``rst_n`` by 2
cycles.

Report stream
=============

A report is one header beat followed by K atom beats, in the order in which
the atoms were chosen, with ``rpt_tlast`` on the last beat. The stream obeys
AXI4-Stream: once ``rpt_tvalid`` is 1 it stays 1 with ``rpt_tdata`` and
``rpt_tlast`` stable until ``rpt_tready`` is 1.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30:27
     - sequence number, 0 after reset, plus 1 for each report, modulo 16
   * - 26:24
     - carrier group
   * - 23:20
     - P minus 1
   * - 19:16
     - L minus 1 (as configured, before the limit to P)
   * - 15:13
     - K minus 1
   * - 12:8
     - discard count
   * - 7:3
     - drop count
   * - 2:0
     - 0

.. list-table:: Atom beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0
   * - 30:20
     - 0
   * - 19:17
     - position of the atom in the report, 0 to K - 1
   * - 16:13
     - port
   * - 12:9
     - delay bin d
   * - 8:7
     - Doppler bin k
   * - 6:4
     - amplitude code, 0 for the strongest atom, in 3-dB steps below it
   * - 3:0
     - 16-PSK phase index, 0 for the strongest atom

Numeric formats
===============

Every quantity is a two's complement integer unless called unsigned. Three
operations recur:

* ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)``, rounding half up (towards plus
  infinity) on an arithmetic shift right by ``s``;
* ``sat16(x)`` and ``sat32(x)`` clamp to the signed 16-bit or 32-bit range;
* a 32-bit saturating accumulator starts at 0 and takes
  ``acc = sat32(acc + sat32(term))`` for each term in the stated order.

Complex numbers are pairs (re, im) of equal width. ``conj`` negates im. A
complex accumulator is two independent saturating accumulators, one for re
and one for im, and every product is exact before it is rounded or
saturated.

Twiddles
--------

``W[m] = (C[m], S[m])``, m = 0 to 15, approximates ``exp(-j 2 pi m / 16)`` in
12-bit Q1.11: ``C[m] = clamp(floor(2048 cos(2 pi m/16) + 0.5))`` and
``S[m] = clamp(floor(-2048 sin(2 pi m/16) + 0.5))``, clamped to -2048 to 2047.

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C
     - 2047
     - 1892
     - 1448
     - 784
     - 0
     - -784
     - -1448
     - -1892
     - -2048
     - -1892
     - -1448
     - -784
     - 0
     - 784
     - 1448
     - 1892
   * - S
     - 0
     - -784
     - -1448
     - -1892
     - -2048
     - -1892
     - -1448
     - -784
     - 0
     - 784
     - 1448
     - 1892
     - 2047
     - 1892
     - 1448
     - 784

Correlation
-----------

Let ``x[f]`` be the sample of port p, antenna a, instance t at frequency unit
f = 0 to 7 (16-bit I and Q).

Delay stage. For every delay bin d = 0 to 15, a 32-bit saturating accumulator
takes the terms ``x[f] W[(f d) mod 16]`` for f = 0 to 7 in order, with
``re = xr C - xi S`` and ``im = xr S + xi C`` (exact 29-bit products). The
result is ``X[t][d] = sat16(rnd(acc, 15))``, re and im alike. The sums are
bounded by 8 x 2^15 x 2^11 x 1.42 < 2^31, so neither saturation is reachable;
both are built.

Doppler stage. For every Doppler bin k = 0 to 3,
``Y = sum over t = 0..3 of X[t][d] (-j)^((t k) mod 4)``, exact in 18 bits,
where multiplying by ``-j`` maps (re, im) to (im, -re). Then
``Yq = sat16(rnd(Y, 2))`` for re and im, and the antenna's power is the
unsigned 32-bit ``Yq.re^2 + Yq.im^2``.

Atom power. The atom index is ``alpha = 16 k + d`` (6 bits). Its power for a
port is the sum of the four antennas' powers, an exact unsigned 34-bit value.

Selection
---------

For the port being computed, the running maximum compares 40-bit keys
``{power[33:0], ~alpha[5:0]}`` as unsigned numbers, so a higher power wins
and equal powers go to the lower index, in whatever order the atoms arrive.
Atoms already chosen for that port in the current report are left out. At the
end of a port its best power and atom index are stored (16 entries). Every
port always has an atom left, since K is at most 8.

The choice at each iteration is the stored port with the highest best power,
ties to the lower port number, among ports 0 to P - 1. Once Le distinct ports
have been chosen in the report, only those ports can be chosen.

Atom generation and MGS
-----------------------

Iteration i (0 to K - 1) chooses port p and atom ``alpha = (d, k)``. The atom
has 32 entries, indexed ``e = 8 t + f``. With ``m = (f d + 4 t k) mod 16``,
entry e is ``g[e] = (4 C[m], -4 S[m])``, the conjugate twiddle in Q1.13
(magnitude about 0.25, so that ``||g|| = 1.41``).

``v = g``. For every earlier iteration j of the same port, in ascending j:

* ``R[j][i] = sat16(rnd(acc, 16))`` (Q2.14), where a 32-bit saturating
  accumulator takes ``conj(q_j[e]) v[e]`` for e = 0 to 31, each term
  ``re = qr vr + qi vi``, ``im = qr vi - qi vr``;
* ``v[e] = sat16(rnd(v[e] x 2^14 - R[j][i] q_j[e], 14))`` for re and im, where
  ``R q`` is the exact complex product.

By the Cauchy-Schwarz bound no partial sum of ``R`` exceeds 1.42 x 2^30, so the
order of accumulation cannot change the result.

Norm. ``n = sum over e of vr^2 + vi^2``, unsigned, exact in 32 bits.

Reciprocal square root. The smallest ``s`` from 0 to 15 with
``n x 4^s >= 2^30`` is found (s = 15 if none), ``mn = (n x 4^s) mod 2^32``,
``idx = mn[31:24]`` and ``T = RSQ[idx]``, where the 10-bit table holds, for
idx = 64 to 255, ``RSQ[idx] = min(1023, floor(512 sqrt(256 / (idx + 0.5)) + 0.5))``
(1020 at idx 64 down to 513 at idx 255). For idx below 64 (only when n = 0),
``T = 0``. The pair (T, s) stands for ``1/||v|| = T x 2^s / 2^10`` in the
units of ``v``.

``q_i[e] = sat16(rnd(v[e] x T x 2^s, 10))`` for re and im. ``1/R[i][i]`` is
kept as the pair (T_i, s_i).

Storage. q_i is written to atom memory words ``16 i + w`` (w = 0 to 15) for
i = 0 to 6; word w holds ``q[2w]`` in bits 31:0 and ``q[2w+1]`` in bits 63:32,
each with re in the low half. The eighth iteration's q is never needed and is
not stored.

Residual
--------

The residual ``r_a`` of port p and antenna a is the 32 words' samples in bank a
of the reported set, entry ``e = 8 t + f`` at word ``e / 2``, the same layout
as q.

Coefficient. A 32-bit saturating accumulator takes ``conj(q[e]) r_a[e]`` for
e = 0 to 31 in order (re and im as for R). Here saturation is reachable with
large inputs, so the order is part of the format.
``c[i][a] = sat16(rnd(acc, 18))`` (Q4.12). The accumulator's bound maps to
2.0, so c saturates for an antenna whose energy over the 32 entries exceeds 4
(a single path above about 0.354 of full scale). The channel estimator's
scaling must keep the measurements below that; louder ports are reported
with clipped coefficients, as the model computes them. It is written to atom memory word
``112 + 2 i + a / 2``, antenna a even in bits 31:0.

Update, for every iteration except the last:
``r_a[e] = sat16(rnd(r_a[e] x 2^12 - c[i][a] q[e], 12))``, rounded half up to
16 bits, written back in place.

Coefficients of the raw atoms
-----------------------------

The coefficients c belong to the orthonormal q basis, while the report names
raw atoms, so the report first solves ``R b = c`` for each port and antenna.
For iterations m = K - 1 down to 0 and every antenna a, a 32-bit saturating
accumulator starts at ``c[m][a] x 2^14`` (which fits without saturation)
and takes the terms ``-R[m][j] b[j][a]``, each the negated exact product
saturated to 32 bits, for every later iteration j of the same port, in
ascending j. MGS, R and the back-substitution are per port: an iteration is
orthogonalized only against earlier iterations of its own port. Then ``u = sat16(rnd(acc, 14))`` and
``b[m][a] = sat16(rnd(u x T_m x 2^(s_m), 10))`` (Q4.12).

Co-phasing and quantization
---------------------------

Co-phasing runs over all K atoms of the report, whatever their ports. The
strongest atom ``s`` has the highest ``P_m = sum over a of |b[m][a]|^2``
(exact, unsigned 34 bits), ties to the lower m. Every atom's coefficient is
then weighted by the strongest atom's coefficient itself, antenna by antenna,
and summed:

``z_m = sum over a of conj(b[s][a]) b[m][a]`` (exact, 36 bits).

So ``z_s = P_s`` is real and non-negative, and by Cauchy-Schwarz
``|z_m| <= sqrt(P_s P_m) <= P_s``: no atom can exceed the strongest, and an
antenna on which the strongest atom is zero contributes nothing.

Normalization. ``sh = max(0, bitlength(P_s) - 16)``, ``zs = P_s >> sh`` and
``zm = (z_m.re >> sh, z_m.im >> sh)``, arithmetic shifts.

Amplitude. With ``A = zm.re^2 + zm.im^2`` and ``B = zs^2``, the code is the
number of n in 0 to 6 for which ``A x 65536 < B x TH[n]``, where
``TH = 46396, 23253, 11654, 5841, 2927, 1467, 735``
(``floor(65536 x 10^(-(3n + 1.5)/10) + 0.5)``). A ratio above the strongest,
which only rounding could give, reads code 0. With ``P_s = 0`` every code
is 0.

Phase. The index is the ``p`` in 0 to 15 with the largest
``zm.re C[p] - zm.im S[p]``, ties to the lower p. The strongest atom reads
amplitude 0 and phase 0.

Floorplan
=========

The outline is derived from the synthesized netlist at N = 4, with the
synthesis period of 780 ps:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells after synthesis
     - 14,674 um2
   * - growth of the scan swap (19,744 flops at 0.0729 um2)
     - 1,439 um2
   * - memories (8 x 16.72 x 42.0 um, 2 x 16.72 x 21.6 um)
     - 6,340 um2
   * - cells and memories at the floorplan, port buffers and ties included
     - 22,603 um2
   * - core at 53% starting utilization
     - 42,449 um2 (415.908 x 102.06 um), 53.25%
   * - die
     - 418.08 x 104.52 um (43,698 um2), exactly 4:1, 39 pitches of the
       10.72 um M8/M9 mesh

The die is chosen from three grids. Its width must be a whole number of mesh
pitches, so that the supply pattern continues across an abutment, and its
height a quarter of the width. The core top must lie on a row whose index is
4 modulo 8 (a multiple of 2.16 um), so that a memory flush with it has its
M4 pins on the M4 tracks. Of the 4:1 outlines between 43,000 and 44,000 um2,
a 10.8 um pitch gives none (38 pitches are 42,120 um2 and 39 are
44,352 um2), while 39 pitches of 10.72 um, which is a whole number of M8 and
M9 tracks, give 418.08 x 104.52 um. The core then runs from row 2 to row 380
(0.54 to 102.6 um), and the 1.92 um above the memories carries the report
wires to the north edge. The core is 7,702 sites wide from x = 1.08 um. The
floorplan check measures 52.76% over the placed cells and memories, taps
left out (run r07).

The first plan was 312 x 78 um. Synthesis gave about twice the cells of the
requirements' estimate (see the size section), so the outline grew with it,
and the chain crossing and the clock's reach to the short edges grew to
about 416 um and 209 um. Both are budgeted below.

Macro row. The ten memories sit flush with the north core edge. Each
antenna's set 0 and set 1 banks face each other across a 12.0 um channel,
the west one rotated 180 degrees and the east one mirrored, so that both pin
edges face the channel and the clock, address and control pins are at the
bottom. Each channel carries the 278 signal pins of two banks on M4 and has
room for the hold buffers that the memory inputs need. Antennas 0 and 1 sit
west of the centre (banks at x = 31.2, 59.9, 106.8 and 135.5 um), antennas 2
and 3 east of it (265.8, 294.6, 341.4 and 370.1 um). The intermediate and
atom memories flank a 20 um gap at the north centre (x = 182.3 and 219.0 um),
where the report pins leave. The memories take 42.0 um of the 102.06 um core
height; logic fills the rest and the gaps between the pairs.

Pins. The chain inputs are on the west edge and the chain outputs on the east
edge, on M4 and M6 in the southern half, each output on the layer and at the
offset of its input. The chain registers sit in 4.32 um columns against those
edges. The report pins are at the north centre, and ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and ``instance_id`` at
the south centre.

Chain timing. The west bank drives the east bank across about 416 um in one
cycle. By our estimate of buffered M6 wiring at SS (about 60 ps per 100 um)
the wire takes about 250 ps, well inside the 1,000 ps cycle. The input and
output budgets of 350 ps each leave 650 ps for the neighbour's
register-to-pin and pin-to-register paths across an abutment.

Power grid
----------

The requirements allow 3% of static drop on each rail, shared between the
levels of the hierarchy, since their drops add. We give the macro half of
it, 1.5%, and leave the other half to the modem's grid above M9 and to the
bumps. The drop is analysed at the typical corner (0.70 V), so the macro's
share is 10.5 mV.

M1 and M2 carry the cell rails. M5 straps (0.12 um at a 5.4 um pitch) stitch
the rails and cross the memories' M4 supply pins, M6 straps (0.288 um at
5.4 um) and M7 straps (0.544 um at 10.72 um) carry the current up, and the
M8 and M9 mesh carries 1.6 um straps at a 10.72 um pitch, VDD and VSS
alternating every half pitch. The first M9 strap (VSS) is centred a quarter
pitch (2.68 um) in from the west edge and the first VDD strap three quarters
(8.04 um), so the last strap of one instance and the first of its east
neighbour are half a pitch apart. M8 runs out to the short edges.

The strap sizes follow from the drop. At the workload's 57.5 mW (an estimate
that rests on the memories' assumed 3 and 2 mW, run r07) each rail carries
about 82 mA, or 1.9 uA per um2 of die. A strap that collects a uniform load
and is fed at both ends drops ``i R L^2 / 8``. With the kit's sheet
resistances (M1 1.27, M2 0.83, M5 0.46, M6 0.38, M7 0.40, M8 0.34 and M9
0.36 ohm per square) the layers below M8 drop:

.. list-table::
   :header-rows: 1

   * - Layer
     - Span between feeds
     - Drop
   * - M1 and M2 rails
     - 5.4 um (M5 pitch)
     - 0.05 mV
   * - M5, 0.12 um
     - 5.4 um (M6 pitch)
     - 0.14 mV
   * - M6, 0.288 um
     - 10.72 um (M7 pitch)
     - 0.19 mV
   * - M7, 0.544 um
     - 10.72 um (M8 pitch)
     - 0.21 mV
   * - sum
     -
     - 0.60 mV (0.09%)

The mesh spreads the current from the bumps. Each rail's straps act as a
sheet of ``R p / w`` ohm per square (p the pitch, w the width), and each bump
feeds a 50 x 50 um cell with about 4.7 mA. A sheet fed at such an array
drops about ``I R ln(b / a) / (2 pi)`` (b the bump pitch, a the pad's half
width of 8 um):

.. list-table::
   :header-rows: 1

   * - M8/M9 strap width
     - Sheet (ohm per square)
     - Mesh drop
     - Estimate with the lower layers
   * - 0.8 um
     - 4.64
     - 6.4 mV
     - 0.99%
   * - 1.2 um
     - 3.09
     - 4.2 mV
     - 0.69%
   * - 1.6 um
     - 2.32
     - 3.2 mV
     - 0.54%
   * - 2.4 um
     - 1.55
     - 2.1 mV
     - 0.39%

The analysis reads 1.00% on VDD and 1.02% on VSS with 1.6 um straps
(run r07), about 1.9 times this estimate, because each strap is fed at three
points under a pad rather than over the pad's area and the via stacks and
the memories' pin currents add their own drop. With that factor, 1.2 um
straps would reach about 1.3% and 0.8 um about 1.8%, over the share. We keep
1.6 um, which leaves a third of the share for the memories' real power,
still an estimate. M8 and M9 carry no signals, so the width costs no
routing.

M5 to M7 also carry signals, and M6 carries the chain bus and the clock
trunk. Each strap pair blocks about 8 of the 112 M5 tracks in its 5.4 um
pitch (7%), 12 of the 84 M6 tracks (14%) and 20 of the 167 M7 tracks in
10.72 um (12%). The lower layers take only 0.09% of drop, so they are not
widened. They cannot be dropped either. Every via joins two neighbouring
layers, because a stack straight from M5 to M8 left minimum pads on M6 and
M7 that broke the deck's M6 maximum width and V7 enclosure (run r05), so M6
and M7 each need a strap under every via. The global router found 32% of
M6's tracks and 12% of M7's in use (run r07).

The drop is analysed with each rail fed at an assumed bump array: 16 um
pads 50 um apart in two rows centred on the die, the VSS array 25 um east of
the VDD array. ``scripts/bump_sources.py`` reads the M9 straps under each
pad from the final DEF and writes the feed points into the sign-off
configuration, and ``make own-checks`` fails when the two disagree. The
figure is therefore an estimate until the modem's bump map exists.

Clock. ``clk`` enters at the south centre and reaches about 19,800 register
and ten memory clock pins. The insertion budget at SS is about 300 ps: root
buffer 40 ps, three branch levels 105 ps, tap 35 ps, two leaf levels 80 ps
and a clock gate 40 ps, against the limit of 350 ps. The chain register
columns at the two ends get leaves balanced to the mean arrival, and the
memory clock pins join the register leaves.

Schedule and throughput
=======================

For each good packet the engine runs, on its set:

1. the full pass: every port 0 to P - 1 through the lanes, 3,072/N cycles a
   port, back to back;
2. K iterations, each a choice, an update slot of at most 512 cycles (MGS,
   the coefficient stream and, except in the last iteration, the residual
   rewrite), and, except in the last, a recompute of the chosen port
   (3,072/N cycles);
3. back-substitution, co-phasing and quantization, and the write of the
   report into the FIFO; the set is then released.

The latency of a report is counted from the cycle after its packet's last
measurement word to the cycle in which its last beat is accepted (a last word
in cycle c and a last beat that moves in cycle c + n make a latency of n), with
``rpt_tready`` high and the engine otherwise idle. It must not exceed
``49,152/N + 8 x (3,072/N + 512)`` for K = 8 and P = 16:

.. list-table::
   :header-rows: 1

   * - Step
     - N = 2
     - N = 4
     - N = 8
   * - full pass, 16 x 3,072/N
     - 24,576
     - 12,288
     - 6,144
   * - 8 update slots of 512
     - 4,096
     - 4,096
     - 4,096
   * - 7 recomputes of 3,072/N
     - 10,752
     - 5,376
     - 2,688
   * - overhead budget, 3,072/N
     - 1,536
     - 768
     - 384
   * - latency bound
     - 40,960
     - 22,528
     - 13,312

Under the same conditions a report of P ports and K atoms takes at most
``(P + K) x 3,072/N + 512 K`` cycles, which is the bound above at K = 8 and
P = 16.

The overhead budget covers pipeline fill and drain, the eight choices,
back-substitution and formatting. To stay inside it, a lane starts the next
port's bank reads while the last powers of the current port drain, and the last
update slot computes only the coefficients. At N = 8 the budget leaves about
20 cycles per iteration for turnarounds, so that build is the tightest.

The interval between reports with a full packet always waiting is at most
24,000 cycles at N = 4 (the goal ``bench_report_cycles``). At N = 2 and 8
reports follow each other at most that N's latency bound apart. The bench
prints ``FIGURE latency_cycles`` and ``FIGURE report_cycles``.

Micro-architecture
==================

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Job
   * - ``kangaroo_csi``
     - 1
     - top: units, distance pipelines, reset tree
   * - ``csi_reset``
     - 1
     - reset synchronizer, test-mode bypass and the registered distribution tree
   * - ``csi_chain``
     - 1
     - west and east chain registers and the ingest copy register
   * - ``csi_ingest``
     - 1
     - tag filter, configuration, packet length check, set claim, write bus
   * - ``csi_bank_pair``
     - 4
     - set 0 and set 1 banks of one antenna, their pin registers, access select
   * - ``csi_lane``
     - N
     - delay DFT, Doppler DFT, antenna powers
   * - ``csi_inter``
     - 1
     - intermediate memory and its slotted lane access
   * - ``csi_select``
     - 1
     - power sum, running maximum, per-port best, choice under the port limit
   * - ``csi_mgs``
     - 1
     - atom generation, MGS, norm, reciprocal square root, atom memory, R factor,
       and the back-substitution on its two complex multiply-accumulate units
   * - ``csi_residual``
     - 4
     - coefficient and read-modify-write of one antenna's residual
   * - ``csi_report``
     - 1
     - starts the back-substitution, strongest atom, co-phasing, quantization,
       report FIFO, AXI4-Stream
   * - ``csi_control``
     - 1
     - set roles, full pass, iteration loop, hand-off to the report
   * - ``csi_pipe``
     - many
     - registered stages on streams that cross the length
   * - ``sram_256x64``, ``sram_128x64``
     - 8, 2
     - wrappers of ``fakeram_256x64`` and ``fakeram7_128x64``
   * - ``clock_gate``
     - several
     - wrapper of ``ICGx1_ASAP7_75t_R``
   * - ``sync_cell``
     - 1
     - two-flop synchronizer

Every unit takes ``clk`` and a synchronous, active-high ``rst`` from its own
leaf of the reset tree. Units with a clock gate also take ``scan_en`` for the
gate's test enable.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``sram_128x64``
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``sync_cell``
     - ``clk``, ``d``, ``q``
   * - ``csi_pipe #(WIDTH, STAGES)``
     - ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``; no reset, STAGES >= 0

The memory wrappers hold no logic: the user registers every input next to the
pins and captures every output next to them. A memory's read data is valid
only in the cycle after a read (``ce`` high, ``we`` low); in every other cycle
the behavioural model drives X, so nothing may use it then. A clock gate's
``enable`` is the unit's enable ORed with its ``rst``.

Cross-unit interfaces
---------------------

Ingest to control and bank pairs:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``set_free``
     - 2
     - control to ingest: set s may be claimed; control clears bit s from the
       cycle after ``claim`` on s until the set is released, and sets it again
       the cycle after a discarding ``done``
   * - ``claim``, ``claim_set``
     - 1, 1
     - one-cycle pulse: a packet's first word took set ``claim_set``
   * - ``done``, ``done_set``, ``done_good``
     - 1, 1, 1
     - one-cycle pulse at a claimed packet's last word; good or discarded
   * - ``pkt_group``, ``pkt_ports_m1``, ``pkt_atoms_m1``, ``pkt_limit_m1``
     - 3, 4, 3, 4
     - configuration latched at the packet's first word, valid with ``done``
   * - ``pkt_discards``, ``pkt_drops``
     - 5, 5
     - counts attached to a good packet, valid with ``done`` and ``done_good``
   * - ``wr_valid``, ``wr_set``, ``wr_antenna``, ``wr_addr``, ``wr_data``
     - 1, 1, 2, 8, 64
     - bank write bus; the top pipelines it to the pairs

Control waits at least 8 cycles after ``done`` before the engine's first read
of that set, so that the pipelined writes have landed.

Control to the update and report units:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``report_set``
     - 1
     - set that the lanes and residuals access, to every bank pair
   * - ``upd_start``
     - 1
     - one-cycle pulse: start iteration ``upd_iter`` on ``upd_port``, ``upd_atom``
   * - ``upd_iter``, ``upd_port``, ``upd_atom``, ``upd_last``
     - 3, 4, 6, 1
     - valid with ``upd_start``; ``upd_last`` skips the residual rewrite
   * - ``upd_done``
     - 1
     - one-cycle pulse, no earlier than the cycle after the last residual
       write request of the slot
   * - ``rpt_start``
     - 1
     - one-cycle pulse after the last iteration's ``upd_done``
   * - ``rpt_group``, ``rpt_ports_m1``, ``rpt_limit_m1``, ``rpt_atoms_m1``, ``rpt_discards``, ``rpt_drops``
     - 3, 4, 4, 3, 5, 5
     - header fields, valid with ``rpt_start``
   * - ``rpt_done``
     - 1
     - one-cycle pulse when the whole report is in the FIFO; the set is then
       released

Residual and bank pair of antenna a:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_rd``, ``res_wr``, ``res_addr``, ``res_wdata``
     - 1, 1, 8, 64
     - residual request to the reported set of the pair
   * - ``rdata``
     - 64
     - read data of the pair's reported set, also read by the lanes

A request presented at a bank pair's ports in cycle c reaches the memory pins
in cycle c + 1 (the pair's input register). Read data is on ``rdata`` in
cycle c + 3 (memory output in c + 2, captured into the pair's output register).
The residual presents a word's write 7 cycles after its read request, so read
and write at the pins are 7 cycles apart, reads on even and writes on odd
cycles of a stream.

Lanes and selection
-------------------

Each lane has one complex multiply-accumulate unit for the delay stage. The
Doppler stage of a port starts as soon as the first delay results of that port
are in the intermediate memory, so the two stages overlap and a port still
takes 3,072/N cycles. Lane i writes at fixed phases of a 16-cycle frame and
reads only in cycles that carry no write, so the lanes use the single memory
port in fixed slots without arbitration. Lane i owns the memory words from
``i x 128/N`` on; a word holds ``X[t][2m]`` in bits 31:0 and ``X[t][2m+1]`` in
bits 63:32.

At N = 8 the even lanes (delay bins 0 to 7) and the odd lanes (8 to 15)
deliver atoms in the same cycles, so selection keeps two running maxima, each
a single-cycle compare and select, and merges them with one compare when the
port is stored. The merge is exact because the 40-bit keys are a total order.

A bank pair's output register captures only in the cycle after a read and
holds its word until the next read, so the odd lane at N = 8 can take the same
word one cycle after the even lane.

Update slot and report
----------------------

The update slot lasts ``108 + 37 j`` cycles with two distance stages each way,
where j is the number of earlier atoms of the same port, and 335 cycles in the
worst case (j = 7, which is always the last slot and has no rewrite). The
schedule's 512 cycles are an upper bound, and control moves on at
``upd_done``. The back-substitution and formatting take at most 150 cycles for
K = 8. The report FIFO is 17 entries plus the output register.

