=================
Integration notes
=================

kangaroo_csi is delivered as a hard macro for the modem's CSI reporting
path. Four instances are abutted end to end between the channel estimator
(south) and the uplink control packer (north). The port behaviour itself is
in the interface document. Figures on this page come from the release run
named in the release notes unless a run is given.

Hand-off views
==============

``make views`` writes the views of release 1.1 and 1.2, from the ECO's
final layout and constraints, into ``build/views/handoff/``. Release 2.0,
the 1.0 GHz hand-off, release 3.0, the 1.2 GHz grade, and release 4.0, the
area-recovered derivative, have the same files (sections "Release 2.0
beside release 1.x", "Release 3.0, the 1.2 GHz grade" and "Release 4.0, the
area-recovered derivative"):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kangaroo_csi.lef``
     - abstract: 418.08 x 104.52 um, every signal pin on its edge and layer,
       VDD and VSS pins on M8 and M9, obstructions over M1 to M7
   * - ``kangaroo_csi_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, functional mode,
       each written in a session of its own with no driver on ``clk``
   * - ``kangaroo_csi.v``
     - final netlist without fill, tap and decap cells (tie cells kept)
   * - ``kangaroo_csi_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics; the kit has one set of extraction rules, so the
       three files hold the same extraction
   * - ``kangaroo_csi.gds``
     - the merged layout, pins on their drawn datatype
   * - ``kangaroo_csi_func_ss.sdc``, ``_func_tt.sdc``, ``_func_ff.sdc``,
       ``kangaroo_csi_shift_ss.sdc``, ``_shift_tt.sdc``, ``_shift_ff.sdc``
     - constraints of each mode at one corner for timing the macro at the
       top, with the port budgets counted from the ``clk`` pin

The views are built, not committed. ``make abutment`` reads them and checks
two abutted instances (see below).

Derates. The Liberty models carry the macro's on-chip variation inside their
arcs: 0.95 early and 1.05 late on cells and wires, and 0.90 and 1.10 on the
memories, whose views are typical only. A top must not derate the macro's
arcs again; its own derates apply to its own cells and wires. The derated
clock-to-output arcs are exact only because no path to an output passes a
memory, which ``make views`` checks. The hand-off SDCs state the same rule
and carry no derate.

Outline and abutment
====================

* The macro is 418.08 x 104.52 um, exactly 4:1 (43,698 um2). It is placed
  R0, so that the chain flows west to east, the report pins face the packer
  in the north and the clock pin faces the channel estimator in the south.
  Instances abut on their short edges with no gap, so four of them take
  1,672.32 x 104.52 um.
* Each chain output on the east edge has the layer (M4 or M6), offset and
  width of the matching input on the west edge, so the pins of one instance
  meet those of the next without top-level routing.
* Signals use M1 to M7 inside the macro. M8 and M9 carry VDD and VSS only:
  1.6 um straps at a 10.72 um pitch, 39 pitches across the die. The M9
  straps run north-south, with the first VSS strap centred 2.68 um and the
  first VDD strap 8.04 um in from the west edge, so the pattern continues
  at its pitch across an abutment. The M8 straps run east-west to both short
  edges (VDD centred at 94.34 um, VSS at 99.70 um, and every 10.72 um below)
  and meet the neighbour's straps at the join.
* ``make abutment`` places two instances side by side from the LEF and
  checks that every east-edge chain pin meets its west-edge partner in
  layer, offset and width, and that the M8 and M9 straps keep their pitch
  across the join. It then times the 70 chain paths across the join.

Port budgets
============

The macro was closed with budgets that count from the mean clock arrival at
its registers (see Clock). The hand-off SDCs count them from the ``clk`` pin
instead, so every budget is moved by that arrival. An input budget grows by
it and an output budget shrinks by it. The arrival differs by corner, so
each mode has one SDC per corner, and a top must time each corner with the
file of that corner. A file of another corner misplaces every budget by the
difference between the two arrivals, up to 98 ps. Drivers are
BUFx4_ASAP7_75t_R on every input but ``clk``. Loads are 4 fF, and 10 fF on
the report outputs.

.. list-table:: Functional mode, 1.0 GHz, max / min (ps)
   :header-rows: 1

   * - Ports
     - Block budget
     - At the clk pin, SS
     - At the clk pin, TT
     - At the clk pin, FF
   * - ``chain_in_*`` (input)
     - 350 / 0
     - 608.1 / 258.1
     - 544.6 / 194.6
     - 509.7 / 159.7
   * - ``chain_out_*`` (output)
     - 350 / 0
     - 91.9 / -258.1
     - 155.4 / -194.6
     - 190.3 / -159.7
   * - ``rpt_tready`` (input)
     - 450 / 0
     - 708.1 / 258.1
     - 644.6 / 194.6
     - 609.7 / 159.7
   * - ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast`` (output)
     - 450 / 0
     - 191.9 / -258.1
     - 255.4 / -194.6
     - 290.3 / -159.7
   * - ``instance_id``, ``test_mode``, ``scan_en``, ``scan_in`` (input)
     - 500 / 0
     - 758.1 / 258.1
     - 694.6 / 194.6
     - 659.7 / 159.7
   * - ``scan_out`` (output)
     - 500 / 0
     - 241.9 / -258.1
     - 305.4 / -194.6
     - 340.3 / -159.7
   * - ``rst_n`` (input), no hold check
     - 0 / 0
     - 258.1 / 258.1
     - 194.6 / 194.6
     - 159.7 / 159.7
   * - ``rst_n`` to the synchronizer, latency ignored
     - 500
     - 500
     - 500
     - 500
   * - ``rst_n`` to ``rpt_tvalid``, latency ignored
     - 970
     - 711.9
     - 775.4
     - 810.3

.. list-table:: Shift mode, 100 MHz, ``test_mode`` at 1, max / min (ps)
   :header-rows: 1

   * - Ports
     - Block budget
     - At the clk pin, SS
     - At the clk pin, TT
     - At the clk pin, FF
   * - every input, ``scan_en`` included
     - 3,000 / 0
     - 3,258.1 / 258.1
     - 3,194.6 / 194.6
     - 3,159.7 / 159.7
   * - every output
     - 3,000 / 0
     - 2,741.9 / -258.1
     - 2,805.4 / -194.6
     - 2,840.3 / -159.7

In shift mode ``scan_en`` is timed as an ordinary input, so its buffer tree
to every scan enable and clock-gate test enable is signed off. The Liberty
models are of the functional mode, so the shift SDCs serve a top that times
the macro from its netlist and SPEF. ``make abutment`` checks every delay of
each hand-off SDC against the block's budget and the mean register arrival
that it measures on two abutted instances at that corner.

Clock
=====

``clk`` enters at the centre of the south edge. The top must balance its
own clock tree against the macro's insertion delay at the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ps)
     - Clock tree arcs in the model, min to max (ps)
   * - SS
     - 258.1
     - 239.0 to 286.4
   * - TT
     - 194.6
     - 180.4 to 215.5
   * - FF
     - 159.7
     - 147.3 to 176.8

The mean register arrival is the mean, over the 19,744 rising-edge
registers, of the midpoint between early and late clock arrival, measured
from a sharp edge at the ``clk`` pin with no driver. Memories and clock gates
are left out. It is the arrival that the block's port budgets count from,
and the one by which the hand-off SDCs move them. ``make views`` measures it
at each corner when it writes the models.

The clock check of ``make own-checks`` prints a larger mean for the
same layout (``mean_ps`` 267.0, 200.3 and 163.8 ps in run r08). It reads the
block's functional SDC, which drives every input, ``clk`` included, through a
BUFx4_ASAP7_75t_R. Its arrivals therefore count from the input of that
driver and include the driver's own delay and the slower edge that it gives
the clock root buffer, which make up the 8.9, 5.7 and 4.1 ps between the two
figures. The clock check judges the chain port registers against its own
mean, so the driver does not change their offsets.

The arcs are at a sharp clock edge at the pin and grow with its slew. The
chain port registers lie within 30 ps of the mean arrival at every corner,
so abutted instances need no skew budget between them as long as they
receive ``clk`` with equal latency at their pins.

Reset
=====

``rst_n`` is asynchronous and synchronized inside. It must stay low for at
least 8 cycles with ``clk`` running; the internal reset then lasts at least
8 cycles. The report stream shares ``rst_n`` with the uplink control
packer's input as its ARESETn. A report cut by a reset is followed by a
header (bit 31 set), which the packer must use to drop the partial packet.
The behaviour cycle by cycle is in the interface document.

From release 1.1, ``rpt_tvalid`` is gated by ``rst_n`` inside the macro, so
it is low while ``rst_n`` is low without waiting for the internal reset.
The Liberty models carry the arc from ``rst_n`` to ``rpt_tvalid``. Read from
each corner's model at the functional SDC's input transition and a 10 fF
load, it is 202.5, 138.1 and 102.0 ps (falling output) at SS, TT and FF, and
flat timing of the netlist and SPEF reads within 0.1 ps of it (``make
reset-arc``, run r22).

The promise that ``rpt_tvalid`` is low at the edge of cycle 0 holds for
``rst_n`` driven from a register on ``clk``, whose clock-to-output and wire to
the pin take no longer than the macro's mean register arrival. The top times
that register through the arc into the packer like any one-cycle path, and
the hand-off SDC bounds the arc to the block's own figure at each corner: the
bound from ``rst_n`` to ``rpt_tvalid`` is written less that corner's arrival,
which leaves 261.9, 325.4 and 360.3 ps for the arc at SS, TT and FF after the
packer's budget. A packer whose ``rst_n`` comes from anywhere else must take
ARESETn low asynchronously. The specification derives the condition in its
section "Reset promise at the report port", and the interface states it.

The 500 ps bound into the synchronizer is the block's own wire bound, which
the hand-off SDC reproduces in flat timing of the netlist and SPEF. Against
the models it reads the clock insertion too loose (307.9 ps of slack at SS
against 59.4 ps flat, run r22), because the model's setup arc at ``rst_n``
already counts the insertion. No path outside the macro depends on it.

Scan
====

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 8, from ``scan_in[i]`` to ``scan_out[i]``
   * - length
     - 2,468 flops each (19,744 in all)
   * - shift clock
     - ``clk`` at 100 MHz, ``test_mode`` and ``scan_en`` at 1
   * - clock gates
     - open while ``scan_en`` is 1
   * - reset
     - ``rst_n`` bypasses the synchronizer while ``test_mode`` is 1

The scan flops have only an inverted output, so a chain may invert the
shifted data; the scan shift check flushes a pseudo-random pattern through
every chain of the final netlist. ``test_mode`` and ``scan_en`` are held low
in functional operation.

Supplies and IR drop
====================

VDD and VSS are reached on the M8 and M9 straps above. The static drop was
analysed with each rail fed at an assumed bump array: 16 um pads 50 um apart
in two rows centred on the die, the VSS array 25 um east of the VDD array,
each pad feeding the M9 straps of its rail under it. The macro takes 1.5%
of the 3% that the hierarchy may drop on each rail, and the modem's grid and
bumps must keep to the other 1.5%. The macro's own drop is given in the
release notes for each rail.

Estimates
=========

These figures rest on models that are not final, and are estimates:

* every timing figure that involves a memory pin, because the memories'
  timing views are typical only (derated by 10% in both directions);
* power and IR drop, because each memory is counted at the assumed 3 mW
  (256 x 64) or 2 mW (128 x 64) at full activity;
* IR drop also because of the assumed bump array above.

Configuration rules
===================

* ``instance_id`` is a static strap, tied to the instance's position (0 to 3).
* A configuration word that enables an instance or changes its carrier group
  must be sent between packets of both the old and the new group. The chain
  has no start-of-packet marker, so an instance moved in the middle of a
  packet of its new group would take the rest of that packet as a whole one
  and could not detect it.
* Measurements must be scaled so that a port's energy over its 32 entries
  stays below 4 in Q1.15 units per antenna (a single path below about 0.354
  of full scale); louder ports are reported with clipped coefficients.

Release 2.0 beside release 1.x
==============================

Release 2.0 is the 1.0 GHz hand-off, a clock-gated drop-in replacement for
release 1.2 (runs r30, r31 and r34). Its abstract equals release 1.1's (size, 199
pins and their layers and places, ``make lef-compare``), its straps and
memories are at the same places, and its function is proved equal to
release 1.1's from reset. Its chain banks are release 1.1's flops, leaf
buffers and trunk taps, and arrive within 5.5, 4.8 and 4.4 ps of release
1.1's at SS, TT and FF (run r29), so that either release can stand west or
east of the other with the modem's tree as balanced for 1.1. The abutment
check passes for 2.0 beside 2.0 and for 2.0 west and east of 1.1, at every
corner (run r29).

Each instance is timed with its own release's views. Release 2.0's mean
register arrival is 259.8, 196.4 and 161.7 ps at SS, TT and FF, against
258.1, 194.6 and 159.7 ps for release 1.2, and its hand-off SDCs are moved
by its own figures: ``rst_n`` at 259.8, 196.4 and 161.7 ps, and the bound
to ``rpt_tvalid`` at 710.2, 773.6 and 808.3 ps. The reset promise and its
condition are the same. Its arc from ``rst_n`` to ``rpt_tvalid`` is 148.2,
104.0 and 78.9 ps in the models (run r29), and the gate-level case passes
on its netlist at SS and FF (run r32).

Its clock reaches every sink within 311.5, 233.7 and 191.5 ps, with a
skew of 42.0, 31.0 and 25.5 ps, and its chain port registers lie within
15.4, 12.5 and 10.3 ps of its mean (run r29). The clock-tree arcs of the 2.0
models differ from the release 1.2 figures in section "Clock", so the top
takes them from the 2.0 models.

Release 2.0's views have the same file names as release 1.2's and are
written by ``make lp-views`` into ``build/lp/tree/build/views/handoff/``.
Everything else on this page holds for both releases, with the figures of
the release in hand.

Release 3.0, the 1.2 GHz grade
==============================

Release 3.0 is release 2.0 at a functional period of 833 ps (1.2 GHz at SS).
An array runs all its instances on one clock, so at 1.2 GHz every instance
must be a 3.0; at 1.0 GHz a 3.0 may stand anywhere a 2.0 or 1.x instance
does. Its abstract equals release 2.0's (size, 199 pins, their layers and
places), its straps and memories are at the same places, its RTL is 2.0's,
and its chain banks arrive within 1.9, 1.1 and 0.9 ps of 2.0's at SS, TT
and FF, so the modem's tree needs no change between the releases (run
r38).

``make g1200-views`` writes two sets of views into
``build/g1200/tree/build/views/``, with the file names of release 1.2:

.. list-table::
   :header-rows: 1

   * - Folder
     - Use
   * - ``handoff/``
     - an array at 1.2 GHz: models and SDCs at 833 ps
   * - ``handoff_1000/``
     - a 3.0 in an array at 1.0 GHz: the same layout, netlist, models and
       parasitics, with SDCs written from release 2.0's constraints

At 1.2 GHz the port budgets in ps are those of 1.0 GHz (350 ps at the chain
ports, 450 ps at the report port, 500 ps at the straps and test inputs), so
a top path through a port keeps 167 ps less. The mean register arrival is
262.4, 198.1 and 162.9 ps at SS, TT and FF, the clock reaches every sink
within 318.9, 240.9 and 198.3 ps with a skew of 43.5, 35.1 and 30.2 ps, and
the chain port registers lie within 12.2, 10.3 and 8.6 ps of the mean. The
abutment check passes for 3.0 beside 3.0 at 833 ps and for 3.0 west and
east of 2.0 at 1,000 ps, at every corner, and context costs no hold in
either mode (run r38).

Reset at each clock. At 1.2 GHz the register that drives ``rst_n`` must
have its clock-to-output and wire to the pin within 200 ps at every corner,
and the 3.0 models bound the arc from ``rst_n`` to ``rpt_tvalid`` to
153 ps. The 1.2 GHz hand-off SDCs give ``rst_n`` an input delay of 200 ps
(latest) and 0 ps (earliest) from the ``clk`` pin, as the block's SDC does,
and write the bound to ``rpt_tvalid`` as 803 ps less that corner's
arrival, so the arc keeps exactly 153 ps after the packer's 450 ps and the
setup uncertainty. At 1.0 GHz a 3.0 takes the condition of section "Reset"
(a driver within the macro's mean register arrival), so one driver serves a
mixed array, and ``handoff_1000/`` carries the 970 ps bound. In both cases a
packer whose ``rst_n`` comes from anywhere else must take ARESETn low
asynchronously.

Power rises with the clock: the memories are assumed at 3.6 and 2.4 mW per
instance at 1.2 GHz (estimates), and release 3.0's logic power at the
workload is given in the release notes.

Release 4.0, the area-recovered derivative
==========================================

Release 4.0 is release 2.0 with its area recovered, for new arrays. Its
function is bit-exact with release 2.0's at every port, at 1.0 GHz in the
functional mode and 100 MHz in shift, and it keeps 2.0's ports, pin sides
and layers, memories, modes, clock structure and reset behaviour
(specification, section "Release 4.0"). Its outline is smaller, so its
height, its pin offsets and its strap pitch differ from those of every
earlier release. An array of 4.0 is therefore all 4.0. A 4.0 abuts only
another 4.0 and cannot take the place of a 1.x, 2.0 or 3.0 instance.
Figures in this section come from the first 4.0 layout and its own checks
(run r42) unless a run is given. Its sign-off is run r43.

``make area-views`` writes the views of release 4.0 into
``build/area/tree/build/views/handoff/``, with the file names and contents
of section "Hand-off views": the LEF, the Liberty models at SS, TT and FF,
the netlist, the SPEF per corner, the GDS and an SDC for each mode and
corner. The final DEF, GDS, netlist and SPEF are in
``build/area/tree/build/flow/eco/``. Each instance is timed with the 4.0
views, and no figure of the 2.0 views applies to it.

Outline and straps:

* The macro is 388.8 x 97.2 um, exactly 4:1 (37,791 um2, 13.5% below
  release 2.0). It is placed R0, as the other releases are, and four
  instances take 1,555.2 x 97.2 um.
* M8 and M9 carry VDD and VSS only, in 1.6 um straps at a pitch of
  10.8 um, 36 pitches across the die. The M9 straps run north-south, with
  the first VSS strap centred 2.7 um and the first VDD strap 8.1 um in
  from the west edge, as the join check reads them from the LEF. The M8
  straps run east-west to both short edges, nine for each supply, VDD
  centred at 95.04 um and VSS at 89.64 um and every 10.8 um below.

The pins keep release 2.0's edges and layers, and each chain output has the
layer, offset and width of its input. Their offsets are 4.0's own. The
table below is written by ``scripts/views/pin_table.py`` from the 4.0 LEF
(``python3 scripts/views/pin_table.py build/area/tree/build/views/handoff/kangaroo_csi.lef``),
which fails where a port group, a bit of it or a supply pin is missing,
where a pin is not on its edge, or where a chain output does not match its
input. Offsets are of the pin centres, from the south end of the west and
east edges and from the west end of the south and north edges.

.. list-table:: Signal pins of the 388.8 x 97.2 um abstract, offsets of the pin centres in um
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Offset
   * - ``chain_in_data``, ``chain_out_data``
     - west, east
     - M4 (even bits), M6 (odd bits)
     - 2.988 (bit 0) to 43.728 (bit 63)
   * - ``chain_in_valid``, ``chain_out_valid``
     - west, east
     - M4
     - 44.364
   * - ``chain_in_last``, ``chain_out_last``
     - west, east
     - M6
     - 45.008
   * - ``chain_in_tag``, ``chain_out_tag``
     - west, east
     - M4 (even bits), M6 (odd bits)
     - 45.660 (bit 0) to 47.632 (bit 3)
   * - ``rpt_tdata``
     - north
     - M5
     - 186.252 (bit 0) to 201.132 (bit 31)
   * - ``rpt_tvalid``
     - north
     - M5
     - 201.612
   * - ``rpt_tlast``
     - north
     - M5
     - 202.092
   * - ``rpt_tready``
     - north
     - M5
     - 202.572
   * - ``clk``
     - south
     - M5
     - 194.412
   * - ``rst_n``
     - south
     - M5
     - 191.532
   * - ``instance_id``
     - south
     - M5
     - 190.572 (bit 0) to 189.612 (bit 1)
   * - ``test_mode``
     - south
     - M5
     - 192.492
   * - ``scan_en``
     - south
     - M5
     - 193.452
   * - ``scan_in``
     - south
     - M5
     - 188.652 (bit 0) to 181.932 (bit 7)
   * - ``scan_out``
     - south
     - M5
     - 195.372 (bit 0) to 202.092 (bit 7)

Abutment. The join check finds the 70 chain pins of two 4.0 instances
meeting and the M8 and M9 straps continuing across the join at 10.8 um.
The 70 chain paths across the join meet setup and hold at every corner,
and the models agree with flat timing within 0.7 ps:

.. list-table:: Chain paths across the join of 4.0 beside 4.0 (ps)
   :header-rows: 1

   * - Corner
     - Setup slack, model (flat)
     - Hold slack, model (flat)
   * - SS
     - 575.6 (576.2)
     - 217.1 (217.1)
   * - TT
     - 710.6 (711.1)
     - 136.6 (136.6)
   * - FF
     - 782.0 (782.3)
     - 92.2 (92.2)

The neighbour costs at most 0.05 ps of register hold in either mode, and
the worst register hold in context is +17.21 ps at FF. The hand-off SDCs
match the budgets in flat timing within 0.03 ps in both modes at every
corner.

Clock. The chain banks and trunk taps of 4.0 are placed on its own edges,
so its clock is not compared with 2.0's. Its chain port registers lie
within 8.5, 5.7 and 4.5 ps of the mean at SS, TT and FF, inside the 30 ps
that lets abutted instances share ``clk`` without a skew budget, and every
sink has one clock-gate level.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ps)
     - Clock tree arcs in the model, min to max (ps)
     - Insertion over every sink / skew (ps)
   * - SS
     - 252.7
     - 231.7 to 282.3
     - 306.8 / 40.3
   * - TT
     - 190.8
     - 176.1 to 214.5
     - 231.7 / 31.7
   * - FF
     - 156.9
     - 144.3 to 177.1
     - 190.5 / 27.5

The mean register arrival is taken over the 16,124 registers as in section
"Clock", and the clock check's mean with the SDC's driver is 261.7, 196.5
and 160.9 ps. The arcs are the rising ones at a sharp edge, read from the
4.0 models of run r42. The hand-off SDCs move the block budgets of section
"Port budgets" by 4.0's arrival instead of 258.1, 194.6 and 159.7 ps, so
at SS the chain inputs read 602.7 / 252.7 ps and the report outputs
197.3 / -252.7 ps.

Reset at 1.0 GHz. The promise and its condition are those of section
"Reset", restated on the 4.0 layout. The register that drives ``rst_n``
must have its clock-to-output and wire to the pin within the mean register
arrival A, which is 252.7, 190.8 and 156.9 ps at SS, TT and FF. The 4.0
hand-off SDCs write the bound to ``rpt_tvalid`` as 970 ps less A, which
leaves ``520 - A`` for the arc after the packer's 450 ps: 267.3, 329.2 and
363.1 ps. The arc from ``rst_n`` to ``rpt_tvalid`` is 151.0, 106.9 and
83.0 ps rising and 144.9, 104.6 and 82.0 ps falling in the models, and at
most 151.2, 107.0 and 83.1 ps in flat timing. The gate-level case
(``make area-gate-reset``, SDF at SS and FF) keeps the promise at 4 of 4
clocked points at each corner, with 128.7 ps to spare at SS where the
driver takes the whole of A, and 9 of 9 late asynchronous falls land in the
predicted window. A packer whose ``rst_n`` comes from anywhere else must
take ARESETn low asynchronously.

Scan has 8 chains as before, of 2,015 and 2,016 flops (16,124 in all). The
IR analysis feeds 138 points on the 4.0 M9 straps from the same assumed
bump array, and the figures that section "Estimates" lists are estimates
for 4.0 too.
