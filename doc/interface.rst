======================
kangaroo-csi interface
======================

One kangaroo-csi instance sits on a 64-bit chain that runs from west to east
through four abutted instances. It forwards every chain word, copies the words
of its own carrier group into a measurement set, and sends one report per good
packet north on a 32-bit AXI4-Stream. We give here what is seen at the ports, cycle by
cycle where it matters, so that a testbench can be written from this note
alone. The values inside a report are defined by the specification (sections
Numeric formats to Co-phasing and quantization) and must equal the reference
model bit for bit.

There are no software-visible registers. The only state that the outside can
set is the configuration, and it is written by a configuration word on the
chain. Nothing can be read back except through the reports.

Cycles are counted in periods of ``clk``. A value presented in cycle ``c`` is
sampled at the rising edge that ends cycle ``c``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south, centre
     - the only clock, 1.0 GHz in functional mode, 100 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous to ``clk``
   * - ``instance_id``
     - in
     - 2
     - south
     - static position strap, selects the configuration words of this instance
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in shift mode, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of the clock gates, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs, low in the RTL (chains are stitched in layout)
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
     - word type
   * - ``chain_out_data``
     - out
     - 64
     - east
     - ``chain_in_data`` of two cycles earlier
   * - ``chain_out_valid``
     - out
     - 1
     - east
     - ``chain_in_valid`` of two cycles earlier
   * - ``chain_out_last``
     - out
     - 1
     - east
     - ``chain_in_last`` of two cycles earlier
   * - ``chain_out_tag``
     - out
     - 4
     - east
     - ``chain_in_tag`` of two cycles earlier
   * - ``rpt_tdata``
     - out
     - 32
     - north, centre
     - report beat
   * - ``rpt_tvalid``
     - out
     - 1
     - north, centre
     - report beat valid
   * - ``rpt_tlast``
     - out
     - 1
     - north, centre
     - last beat of a report
   * - ``rpt_tready``
     - in
     - 1
     - north, centre
     - the uplink control packer accepts the beat

The functional mode holds ``test_mode`` and ``scan_en`` at 0. Everything
below describes that mode unless it says otherwise.

Chain
=====

The chain has no backpressure and no reset. Every input bit appears unchanged
on the matching output two cycles later, whatever the instance is doing,
during reset too.

.. list-table::
   :header-rows: 1

   * - Cycle
     - West edge
     - Inside
     - East edge
   * - ``c``
     - word on ``chain_in_*``
     -
     -
   * - ``c + 1``
     -
     - word in the west register bank
     -
   * - ``c + 2``
     -
     - word copied for the instance
     - same word on ``chain_out_*``

Words with ``chain_in_valid`` at 0 are forwarded but never seen by the
instance, whatever their tag and ``last`` hold. In shift mode the chain
registers are part of the scan chains, so the chain outputs then carry scan
data.

.. list-table:: Chain tags
   :header-rows: 1

   * - ``chain_in_tag``
     - Word
     - Seen by this instance
   * - ``0ggg``
     - measurement word of carrier group ``ggg``
     - when enabled and ``ggg`` is its group
   * - ``10ii``
     - configuration word
     - when ``ii`` equals ``instance_id``
   * - ``11xx``
     - reserved
     - never

Configuration
=============

A configuration word is the only way to set up the instance. It is a one-word
packet and should carry ``last``, but it is taken whatever ``last`` holds.

.. list-table:: Configuration word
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
   * - 11 and 63:16
     - ignored
     -

Each configuration word replaces the pending configuration. A packet uses, for
its length check and for its report, the last configuration word sent before
its first word, also when that word directly follows another packet's last
word. L above P acts as P in the choice of ports, and the header reports L as
configured.

.. list-table:: When a configuration word takes effect
   :header-rows: 1

   * - Configuration word arrives
     - Effect
   * - between packets
     - at once, from the next chain word on
   * - inside an open packet
     - at the first word of the next packet, and the open packet finishes
       under its own configuration (also when the new word clears enable)
   * - in the same cycle as a packet's first word
     - impossible, the chain carries one word per cycle
   * - before or during reset
     - lost, because the configuration is all zero after reset

The chain has no start-of-packet marker. A configuration word that enables
the instance or changes its group must therefore be sent between packets of
both the old and the new group. Sent inside a packet of the new group, it makes
the instance take the rest of that packet as a packet of its own. The
integration notes repeat this rule.

Measurement packets
===================

A measurement packet is the run of measurement words of the instance's group,
while the instance is enabled, from the first such word after a ``last`` of
that group (or after the configuration that enabled the instance or changed
its group) up to and including the next such word with ``last`` set. Words of
other groups, configuration words, reserved words and idle cycles may come
between its words at any point.

A good packet holds P x 64 words, in the order port, antenna, CSI-RS instance,
frequency pair. Word ``w``, counted from 0 in the packet, is written unchanged
to bank ``a`` of the packet's measurement set at address ``p x 16 + t x 4 + fp``.

.. list-table:: Measurement word ``w``
   :header-rows: 1

   * - Item
     - Value
   * - port ``p``
     - ``w[9:6]``
   * - antenna ``a``
     - ``w[5:4]``
   * - CSI-RS instance ``t``
     - ``w[3:2]``
   * - frequency pair ``fp``
     - ``w[1:0]``
   * - ``chain_in_data[15:0]``
     - I of frequency unit 2 fp, Q1.15
   * - ``chain_in_data[31:16]``
     - Q of frequency unit 2 fp
   * - ``chain_in_data[47:32]``
     - I of frequency unit 2 fp + 1
   * - ``chain_in_data[63:48]``
     - Q of frequency unit 2 fp + 1

.. list-table:: Packet outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - first word finds a free set, ``last`` on word P x 64 - 1
     - good, reported with the discard and drop counts attached
   * - first word finds a free set, ``last`` on any other word
     - discarded, the set is free again after ``last`` and the discard
       count rises by 1
   * - a packet longer than P x 64 words
     - discarded, and words beyond P x 64 are not written
   * - one word that is both first and last, with a free set
     - discarded, for every P
   * - first word finds no free set
     - dropped, its words are ignored up to ``last`` and the drop count
       rises by 1 at the first word
   * - own-group words while the instance is disabled
     - ignored, not counted

The discard and drop counts saturate at 31. Both are attached to the next good
packet that completes, and cleared in the same cycle, so each appears in the
header of that packet's report. Reports leave in the order in which their
packets completed.

Set claiming
------------

The instance has two measurement sets. A set is free when it holds neither a
packet being filled nor a packet being reported.

.. list-table::
   :header-rows: 1

   * - Event
     - Sets
   * - first word of a packet, set 0 free
     - takes set 0
   * - first word of a packet, only set 1 free
     - takes set 1
   * - first word of a packet, no set free
     - packet dropped
   * - ``last`` of a discarded packet
     - its set is free for the next packet's first word
   * - ``last`` of a good packet
     - its set belongs to the engine until the packet's report is written
       into the report FIFO
   * - report written into the FIFO
     - its set is free again, no later than the cycle in which the report's
       last beat is first offered (``rpt_tvalid`` at 1)

Report stream
=============

A report is one header beat followed by K atom beats in the order in which
the atoms were chosen, with ``rpt_tlast`` on the last beat, so K + 1 beats.
Bit 31 is 1 on a header and 0 on an atom beat.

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
     - L minus 1, as configured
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
   * - 31:20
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
     - amplitude code, 0 for the strongest atom, 3-dB steps below it
   * - 3:0
     - 16-PSK phase index, 0 for the strongest atom

The stream follows AXI4-Stream with only TDATA, TVALID, TLAST and TREADY.

.. list-table:: Stream rules
   :header-rows: 1

   * - Rule
     - Detail
   * - transfer
     - a beat moves in a cycle in which ``rpt_tvalid`` and ``rpt_tready``
       are both 1
   * - hold
     - once ``rpt_tvalid`` is 1, it stays 1 with ``rpt_tdata`` and
       ``rpt_tlast`` unchanged until the beat moves
   * - no wait
     - the instance raises ``rpt_tvalid`` without waiting for ``rpt_tready``
   * - idle
     - ``rpt_tdata`` and ``rpt_tlast`` are defined only while ``rpt_tvalid``
       is 1
   * - reset
     - the only case in which ``rpt_tvalid`` falls before its beat has moved
       (see `Reset`_)

Beats already stored in the report FIFO (17 entries plus the output register,
18 beats in all) leave on consecutive cycles while ``rpt_tready`` stays at 1,
and only the beats of a report still being formatted can leave with gaps.

Timing of reports
-----------------

The latency of a report is counted from the cycle after its packet's last
measurement word to the cycle in which its last beat moves (a last word in
cycle c and a last beat that moves in cycle c + n make a latency of n), with
``rpt_tready`` held at 1 and the engine otherwise idle. For K = 8 and P = 16 it
is at most ``49,152/N + 8 x (3,072/N + 512)`` cycles, which is 22,528 for the
built N = 4. Under the same conditions a report of P ports and K atoms takes at
most ``(P + K) x 3,072/N + 512 K`` cycles, which is the bound above at K = 8
and P = 16. With a full packet always waiting and ``rpt_tready`` at 1, reports
follow each other at most 24,000 cycles apart at N = 4. At N = 2 and 8 they
follow each other at most that N's latency bound apart.

These are bounds, and the exact cycles differ between releases, so a
testbench written from this note holds a release to the bounds alone. On
the locked bench's workload at N = 4, release 2.0 reports every 18,483
cycles with a latency of 18,340, and release 4.0 every 18,693 cycles with a
latency of 18,460 (specification, section "Schedule of release 4.0").

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ingest write and a lane read or residual access on one bank
     - cannot meet, because ingest writes only the set being filled, the
       engine uses only the set being reported, and these are never the same
       set
   * - lane read and residual read-modify-write on one bank
     - cannot meet, because they belong to different phases of the schedule
   * - residual read and residual write on one bank
     - reads on even and writes on odd cycles of an update stream, never in
       one cycle
   * - configuration word and a packet's first word
     - cannot meet in one cycle, and a configuration word inside an open
       packet applies at the next packet
   * - packet start with no free set
     - the packet is dropped and counted in the next good packet's header
   * - ``rpt_tready`` low while a report is ready
     - the report waits in the report FIFO, which holds 18 beats (two reports
       of K = 8, or more reports of fewer atoms). A report enters only when
       all its K + 1 beats fit, and until then the engine keeps its set.
       Later packets that find no free set are dropped and counted
   * - reset and any transfer
     - see the next section

Reset
=====

``rst_n`` passes a two-flop synchronizer and a registered distribution tree of
depth 2 to synchronous resets inside. Cycle 0 is the first cycle with
``rst_n`` low, and cycle ``r`` the first with ``rst_n`` high again. ``clk`` must
run throughout.

.. list-table:: Reset entry and exit
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``rst_n`` sampled low
   * - 4
     - internal reset rises, and ingest takes no chain word from here on
   * - ``r``
     - ``rst_n`` sampled high, at least 8 cycles after cycle 0
   * - ``r + 4``
     - internal reset has fallen, and a chain word presented in this cycle is
       taken normally

The minimum reset length is 8 cycles with ``rst_n`` low and ``clk`` running.
The internal reset then lasts at least 8 cycles. That covers the clock-gate
latch and clears every valid bit of every pipeline, also from an arbitrary
start state.

.. list-table:: Ports during and right after reset
   :header-rows: 1

   * - Port or item
     - Behaviour
   * - ``chain_out_*``
     - keep forwarding, two cycles late
   * - chain words of cycles 4 to ``r + 3``
     - not taken by the instance
   * - chain words of cycles 0 to 3
     - whatever they start is cleared with the rest of the state in cycle 4
   * - configuration
     - all zero, so the instance is disabled until a configuration word
       enables it
   * - packet open at reset
     - lost, without a count
   * - report in progress and reports in the FIFO
     - lost, and the sequence number and both counts restart at 0
   * - ``rpt_tvalid``
     - 0 in every cycle in which ``rst_n`` is low, from cycle 0 where
       ``rst_n`` meets the condition below, and then until a new report is
       ready
   * - ``rpt_tready``
     - ignored while ``rpt_tvalid`` is 0
   * - a beat waiting at reset
     - never moves, also where ``rpt_tready`` is 1 in cycles 0 to 3, under
       the same condition
   * - a report cut by reset
     - the packer sees the next header (bit 31 set) and can detect the cut
   * - ``scan_out``
     - the last flop of its chain (0 in the RTL, which has no chains)
   * - cycle ``r + 4``
     - a configuration word, and then a measurement word, are taken normally

In shift mode (``test_mode`` at 1) the synchronizer is bypassed and ``rst_n``
drives the distribution tree directly, so the internal reset follows ``rst_n``
two cycles later.

The packer takes ``rst_n`` as the stream's ARESETn, and AXI4-Stream requires
TVALID to be low while ARESETn is low (AMBA AXI4-Stream Protocol
Specification, section on clock and reset). The internal reset arrives only
in cycle 4, so ``rpt_tvalid`` is gated by ``rst_n`` at the pin and falls
within the arc from ``rst_n`` to ``rpt_tvalid`` of the timing models (see the
integration notes). This holds from release 1.1. Release 1.0 left
``rpt_tvalid`` at 1 until cycle 5 at the latest.

The gate has no register, so ``rpt_tvalid`` is 0 at the edge of cycle 0, as
the packer samples it, only when ``rst_n`` falls early enough in the cycle
before:

- Where ``rst_n`` is driven from a register clocked by ``clk`` on the tree
  that is balanced to the macro's clock, and that register's clock-to-output
  and wire to the pin take no longer than the macro's mean clock arrival, the
  promise holds at every corner. The integration flow times this path
  through the arc of the timing model. The specification derives the bound
  in its section "Reset promise at the report port".
- Any other ``rst_n`` (a reset controller, a pad or another clock) can fall
  close enough to an edge that the macro takes that edge as cycle 0 while
  the packer still captures ``rpt_tvalid`` at 1. The packer must then take
  ARESETn low asynchronously, as AXI4-Stream allows, and take no beat at an
  edge at which ``rst_n`` is already low.

Release 3.0 makes the same promise at 1.2 GHz with a tighter condition on
the register that drives ``rst_n``: its clock-to-output and wire to the pin
must take at most 200 ps at every corner, and the arc from ``rst_n`` to
``rpt_tvalid`` is at most 153 ps. A 3.0 in an array clocked at 1.0 GHz
keeps the 1.0 GHz condition above, like the instances beside it. The
specification derives the condition in its section "Reset promise at
1.2 GHz".

Release 4.0 makes the 1.0 GHz promise above with the same condition,
against its own mean clock arrival, which the integration notes give.
