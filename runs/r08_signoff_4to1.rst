=============================================
r08: whole sign-off run on the 4:1 layout
=============================================

The layout of commit 0a0022c, built from the committed files into
``build/flow`` (the same layout as r07: the DEF and netlist of a second
build from the same files were byte for byte equal). The whole sign-off run
used ``-j 4`` and ``--record`` and took 48 minutes::

    signoff run signoff/kangaroo_csi.toml -j 4 --record --out build/signoff/r08

Its verdict line::

    SIGNOFF PASS kangaroo_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures by class
================

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Worst item
   * - setup, both modes, SS, TT, FF
     - +23.8 ps (functional, SS); shift +6.53 ns
     - ``g_antenna[2].u_residual.s1_low[0][0]`` to ``s2_re[31]``
   * - hold, both modes, SS, TT, FF
     - +4.6 ps (FF, both modes)
     - ``scan_in[1]`` to ``g_antenna[1].u_residual.q_now[23]``
   * - ``scan_en`` in shift mode (new)
     - setup +6.58 ns at SS, timed as an input at 100 MHz
     - ``scan_en`` to a lane's clock gate
   * - slew, capacitance, fanout
     - 0 violations (13 items)
     -
   * - router markers
     - 0
     -
   * - deck markers
     - 0 beyond the stock block's classes (66,183 markers in those classes)
     -
   * - IR drop (estimate)
     - VDD 1.00% (7.01 mV), VSS 1.02% (7.12 mV)
     - VSS at (291.2, 61.0) um, below antenna 2's banks
   * - crossings
     - the one listed crossing (``rst_n``); none unlisted in either mode
     -
   * - power (estimate)
     - 57.5 mW, memories 28.0 mW, clock 8.5 mW
     -

The function group passed with the bench's 11 runs (latency 18,340 cycles,
report interval 18,483), lines 99.0% and branches 97.9% covered, mutants
caught 27 of 30 and 19 of 20, and every run passing on the synthesized and
the final netlist from three random starts and from all ones. ``equiv``
and ``rtl`` passed; ``rtl`` rests on 20,000 random cycles for 2,316 of
60,201 compare points.

Memory pins
===========

``scripts/memory_slack.sh`` on the same layout, functional mode, from the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Memory inputs
     - Memory outputs
   * - setup at SS
     - +485.8 ps
     - +477.5 ps
   * - hold at FF
     - +14.4 ps
     - +185.4 ps

These figures rest on the memories' typical-only timing views, derated by
10% each way in the constraints, and are estimates. The flow repairs every
hold path to 15 ps at FF on its own estimate, a margin set for the gap
between the estimate and extraction (``flow/config.mk``). It is no
allowance for a fast-corner memory view, whose hold times we do not know;
a real view should be checked against the 14.4 ps left at the memory inputs.

Own checks on the same layout
=============================

``make own-checks`` (15 minutes) passed every check::

    CHECK vt_share PASS cells=114800 SLVT=7.9% LVT=18.7% RVT=73.4% limit_SLVT=28%
    CHECK clock PASS corner=ss insertion_ps=310.8 skew_ps=36.7 ... memories=10 mean_ps=267.0 port_offset_ps=11.6
    CHECK clock PASS corner=tt insertion_ps=232.7 skew_ps=28.2 ... memories=10 mean_ps=200.3 port_offset_ps=9.7
    CHECK clock PASS corner=ff insertion_ps=190.2 skew_ps=24.4 ... memories=10 mean_ps=163.8 port_offset_ps=8.3
    CHECK memory_slack PASS setup_ss_inputs_ps=485.8 setup_ss_outputs_ps=477.5 hold_ff_inputs_ps=14.4 hold_ff_outputs_ps=185.4 memories=10
    CHECK bump_sources PASS signoff/kangaroo_csi.toml feeds 144 points on M9 straps of build/flow/eco/kangaroo_csi.def
    CHECK scan_shift PASS chains=8 failed=0 lengths=2468,2468,2468,2468,2468,2468,2468,2468 bits=64
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=rtl
    CHECK reset_xprop PASS reset_cycles=8 checked_cycles=40 unknown=0 design=netlist
    CHECK abutment_join PASS width_um=418.08 chain_pins=70 M9_pitch_um=10.72 ...
    CHECK abutment PASS corner=ss setup_model=612.5 setup_flat=613.1 hold_model=190.3 hold_flat=190.3 diff_ps=0.7
    CHECK abutment PASS corner=tt setup_model=732.4 setup_flat=732.7 hold_model=116.8 hold_flat=116.8 diff_ps=0.5
    CHECK abutment PASS corner=ff setup_model=798.8 setup_flat=799.0 hold_model=77.7 hold_flat=77.7 diff_ps=0.3

The memory clock pins widen the skew by 2.2 to 2.5 ps over the registers
alone. The first run of the abutment tests failed on its own expectation:
the test that shifts a chain output expected the message of a pin on M6,
and on this layout that pin is on M4. The test now looks for the pin's name.

What we would try next
======================

The smallest margins are hold at the scan inputs (+4.6 ps) and at the
memory inputs (+14.4 ps, an estimate). A delay cell at each ``scan_in`` port
buffer would widen the first without touching functional paths. The second
needs the memories' fast-corner views before any change.
