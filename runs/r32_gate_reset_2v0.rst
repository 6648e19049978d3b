===============================================================
r32: reset at the report port of release 2.0, gate level
===============================================================

Release 2.0 makes the same reset promise at the report port as release 1.2,
but its gate comes from synthesis of the patched RTL rather than from the
ECO, so the cell has a generated name. ``scripts/gate_reset/remove_gate.py``
first looked the gate up by the ECO's instance name and stopped on the 2.0
netlist::

    0 instances named rpt_tvalid_reset_gate in the netlist
    TEST gate_reset FAIL no copy of the netlist without the gate

It now finds the gate by structure: the two-input AND that drives
``rpt_tvalid`` through buffers and has one input from ``rst_n`` through
buffers. It finds ``rpt_tvalid_reset_gate`` (pin B) in release 1.1 and
``_115237_`` (pin B) in 2.0, and stops with "not a two-input AND" on a copy
of the 2.0 netlist whose gate is an OR. ``make lp-gate-reset`` runs the
case on the 2.0 final netlist (DEF MD5 4d492ab8…) in ``build/lp/gate_reset``,
and ``make lp-checks`` now includes it.

The case ran on the 2.0 netlist in 5 min 5 s and passed (exit 0)::

    PASS clocked corner=ss points=4 arc_ps=136.0 sync_clock_ps=265.5
    PASS late_async corner=ss points=9 window_ps=171.0..616.2 sync_path_ps=145.7
    summary without gate: failed as expected: at 2625.000 ns: clocked B 26.5 ps: rpt_tvalid high at the packer's required time of cycle 0
    summary setup of 900 ps: failed as expected: corner=ss_setup_900 101 timing check violations
    TEST gate_reset PASS seconds=305

.. list-table:: Release 1.1 (run r21) against release 2.0
   :header-rows: 1

   * - Figure
     - 1.1, SS
     - 2.0, SS
     - 2.0, FF
   * - arc from ``rst_n`` to ``rpt_tvalid``, simulation / timer
     - 187.7 / 187.71 ps
     - 136.0 / 136.01 ps
     - 73.0 / 72.98 ps
   * - mean clock arrival in the simulation
     - 263.7 ps
     - 265.3 ps
     - 164.4 ps
   * - clocked points, ``rpt_tvalid`` low in time
     - 4 of 4 (68.6 ps to spare at ``B = A``)
     - 4 of 4 (118.7 ps)
     - 4 of 4 (282.7 ps)
   * - late window, predicted / found
     - 166.8 to 675.1 / 220 to 620 ps
     - 171.0 to 616.2 / 220 to 520 ps
     - 79.3 to 553.5 / 120 to 520 ps
   * - late points agreeing with the prediction
     - 9 of 9
     - 9 of 9
     - 9 of 9

The cause of the shorter arc in 2.0 was not traced.

The bench regression at N = 2 and 8 (``scripts/regress_lanes.sh``) also ran
in the 2.0 copy and passed every run, with the same figures as release 1.x:
on the ``workload_n2`` case a latency of 35,771 cycles at N = 2 and 10,186
at N = 8, and 9,952 on the ``workload`` case at N = 8.

Not covered, as in run r21: TT, OCV derates, the input driver, and falls
closer to the synchronizer's edge than its checks allow.
