=================
Integration notes
=================

kangaroo_csi is delivered as a hard macro for the modem's CSI reporting
path. Four instances are abutted end to end between the channel estimator
(south) and the uplink control packer (north). This page lists what the
integrator must provide and what the macro assumes of its neighbours. The
port behaviour itself is in the interface document.

Placement and abutment
======================

* The macro is a 4:1 rectangle (410.4 x 105.84 um in the current layout),
  placed R0 so that the chain flows west to east, the report pins face the
  packer in the north and the clock pin faces the channel estimator in the
  south. Instances are abutted on their short edges with no gap.
* The chain outputs on the east edge sit on the same layer and at the same
  offset as the matching inputs on the west edge, so the east pins of one
  instance meet the west pins of the next without top-level routing.
* The die width is a whole number of M9 strap pitches (10.8 um) with the
  straps half a pitch in from each short edge, so the M8 and M9 power pattern
  continues across an abutment.
* Signals use M1 to M7 inside the macro; M8 and M9 carry power only.

Clock and reset
===============

* ``clk`` enters at the south-edge centre. The chain port registers are
  balanced to within 30 ps of the macro's mean clock arrival at every corner,
  so abutted instances need no skew budget between them if they receive
  ``clk`` with equal latency at their pins.
* ``rst_n`` is asynchronous and synchronized inside. It must stay low for at
  least 8 cycles with ``clk`` running. The report stream shares ``rst_n`` with
  the uplink control packer's input, as AXI4-Stream expects of ARESETn: a
  report cut by a reset is followed by a header (bit 31 set), which the
  packer must use to drop the partial packet.
* ``test_mode`` and ``scan_en`` are held low in functional operation. In scan
  shift mode (100 MHz) ``test_mode`` bypasses the reset synchronizer.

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

Timing budgets at the ports
===========================

All budgets count from the mean clock arrival at the macro's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Driver and load
   * - ``chain_in_*``, ``chain_out_*``
     - 350
     - 350
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``rpt_*``
     - 450
     - 450
     - BUFx4_ASAP7_75t_R, 10 fF
   * - other ports, functional mode
     - 500
     - 500
     - BUFx4_ASAP7_75t_R, 4 fF
   * - every port, shift mode (10 ns clock)
     - 3,000
     - 3,000
     - BUFx4_ASAP7_75t_R, 4 fF

Hand-off views
==============

``make views`` writes the LEF abstract, Liberty models at SS, TT and FF, the
final netlist, the SPEF per corner, the SDC and the GDS from the final layout
into ``build/views/handoff/``. The Liberty models are written one corner per
session from constraints without the driving cells, so their arcs do not
include the port driver.

The models carry the macro's 5% on-chip variation inside their arcs (setup,
hold and clock-to-output alike). A top must therefore not derate the
macro's own arcs again; its derates apply to its own cells and wires. With
this, ``make abutment`` times the chain paths of two abutted instances from
the models within 1 ps of flat timing at every corner.
