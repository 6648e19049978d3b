==========================================================
r16: lane regression and floorplan check on release 1.0
==========================================================

The README quoted the starting utilization and the latencies at N = 2 and
8 from a CI run that kept no record. Both scripts were run again on the
release 1.0 build (commit 08d439e; the RTL, bench and floorplan are those
of release 1.0)::

    scripts/regress_lanes.sh
    make check-floorplan

The lane regression ran the bench at N = 2 and 8 and passed every run
(exit 0)::

    lanes 2 workload_n2: pass FIGURE report_cycles 36109 FIGURE latency_cycles 35771 FIGURE cycles 144606
    lanes 8 workload_n2: pass FIGURE report_cycles 9822 FIGURE latency_cycles 10186 FIGURE cycles 94073
    lanes 8 workload: pass FIGURE report_cycles 9744 FIGURE latency_cycles 9952 FIGURE cycles 57253

The latency at N = 2 is 35,771 cycles against the interface's bound of
40,960 for N = 2; at N = 8 it is 10,186 cycles.

The floorplan check read the floorplan and placed DEFs and passed, with its
own tests (exit 0)::

    ok   floorplan utilization 52.76% (cells and memories over 42448 um2 of core; want 53.0 +- 0.5)
    ok   outline 418.080 x 104.520 um, aspect 4.0000 (want exactly 4:1 to the database unit)
    FLOORPLAN PASS: 0 failed

The ECO of release 1.1 adds three cells and changes neither figure: the
bench's schedule is the same, and 11 um2 of cells move the utilization by
less than 0.01 points.
