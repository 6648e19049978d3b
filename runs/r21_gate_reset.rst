=========================================================
r21: reset at the report port, gate level with SDF
=========================================================

The specification states when ``rpt_tvalid`` is low at the edge that the
synchronizer takes as cycle 0: ``rst_n`` from a ``clk`` register whose
delay to the pin is within the mean clock arrival. ``make gate-reset``
(``tests/gate_reset/run.sh``) checks that on the release 1.1 final netlist
(MD5 55118687…) with delays from OpenSTA's SDF of that netlist and its SPEF
at SS and FF, written from the functional SDC without its driving cells,
since the bench drives every pin with a sharp edge. The simulator takes
each arc's late delay, keeps the wires into the output ports, and stops the
run on any failed setup or hold check, so no result is read from an X.

Before each point the bench resets the macro, plays the case ``r1`` with
``rpt_tready`` low and waits for its header beat (0x82102000) at the pin;
no register is forced. In the clocked case ``rst_n`` falls ``B`` after a
model register's clock at the mean arrival, with ``rpt_tready`` rising
50 ps after the packer's edge before E0. In the late case it falls at fixed
times before the synchronizer's own edge. The packer's required time is
its edge at the mean arrival less 480 ps.

It ran at commit 3c686b3 in 6 min 20 s and passed (exit 0). At SS::

    point clocked B=263.7ps beat=82102000 cycle0=E0 predicted=E0 arc=187.7ps low_at_required=1 margin=68.6ps ok
    PASS clocked corner=ss points=4 arc_ps=187.7 sync_clock_ps=271.1
    point late before=700ps ... cycle0=E0 predicted=E0 low_at_required=1 predicted=1 tready=1 margin=24.9ps ok
    point late before=620ps ... cycle0=E0 predicted=E0 low_at_required=0 predicted=0 tready=1 margin=-55.1ps ok
    point late before=120ps ... cycle0=E0+1 predicted=E0+1 low_at_required=1 predicted=1 tready=1 margin=444.9ps ok
    window corner=ss predicted 166.8 to 675.1 ps before the synchronizer's edge; points inside: 620 520 420 320 220; found 220 to 620 ps
    PASS late_async corner=ss points=9 window_ps=166.8..675.1 sync_path_ps=145.1

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - arc from the ``rst_n`` pin to the ``rpt_tvalid`` pin, simulation / timer
     - 187.7 / 187.71 ps
     - 94.8 / 94.81 ps
   * - mean clock arrival in the simulation (late delays)
     - 263.7 ps
     - 162.3 ps
   * - clocked points, ``B`` up to the mean arrival
     - 4 of 4 take E0, ``rpt_tvalid`` low in time (68.6 ps to spare at ``B = A``)
     - 4 of 4 (262.9 ps to spare)
   * - window in which the macro takes E0 but the packer still sees 1,
       predicted / found among the points
     - 166.8 to 675.1 ps / 220 to 620 ps
     - 76.5 to 579.6 ps / 120 to 520 ps
   * - late points agreeing with the prediction
     - 9 of 9
     - 9 of 9

Inside the window the waiting beat would move with ``rpt_tready`` at 1,
which is the case the interface hands to a packer that takes ARESETn
asynchronously. The window's ends at SS fit the specification's "about
212 and 680 ps"; 212 ps is the bound of the path into the synchronizer,
which takes 166.8 ps with its setup here, and 680 ps uses the derated
202 ps arc.

On a copy of the netlist and SDF with the gate made a buffer, the same
cases fail, and a copy of the SDF with a 900 ps setup time at the
synchronizer stops on its timing checks::

    GATE RESET FAIL corner=ss_without_gate errors=19 seconds=276
    summary without gate: failed as expected: at 2625.000 ns: clocked B 26.4 ps: rpt_tvalid high at the packer's required time of cycle 0
    summary setup of 900 ps: failed as expected: corner=ss_setup_900 57 timing check violations

Not covered: TT, OCV derates, the input driver, and falls closer to the
synchronizer's edge than its setup and hold checks allow.
