=========================================================
r26: power of release 1.1 by unit, clock and toggle rate
=========================================================

The low-power revision needs the logic power of release 1.1 split by where
it goes. ``scripts/power/breakdown.py`` reads the sign-off power check's
per-instance report and the workload activity that it used (run r14's
``power`` and ``activity`` folders: 469,441 pin activities from the
zero-delay run of the bench's ``workload`` test over 74,685 cycles), traces
each register's clock on the final netlist, and sorts the registers by
their output toggle rate. It reproduces the check's totals to 0.005 mW and
fails on a missing, cut or unparsed input (``tests/power``, six cases)::

    python3 scripts/power/breakdown.py --record build/signoff/r14_record_eco \
        --netlist build/eco/layout/kangaroo_csi.v --def build/eco/layout/kangaroo_csi.def \
        --config signoff/kangaroo_csi_eco.toml --out build/power_baseline

.. list-table:: Logic power of release 1.1 by cell class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Power
   * - registers (scan flops)
     - 19,744
     - 14.739
   * - clock buffers
     - 1,775
     - 8.337
   * - clock gates
     - 105
     - 0.135
   * - other cells
     - 93,179
     - 6.293
   * - memories' own nets
     - 10
     - 0.032
   * - logic, leakage 0.153 included
     -
     - 29.537

The memories add their assumed 28.0 mW, for the check's 57.537 mW.

.. list-table:: Idle registers (output toggles in under 5% of cycles)
   :header-rows: 1

   * - Area
     - Clock
     - Registers
     - mW
   * - bank pairs and residual slices
     - free-running
     - 1,784
     - 2.051
   * - ``csi_select``
     - free-running
     - 1,236
     - 1.441
   * - lanes
     - free-running
     - 860
     - 0.999
   * - control and ingest
     - free-running
     - 222
     - 0.268
   * - reset tree, ``u_inter``, chain valid bits
     - free-running
     - 29
     - 0.036
   * - lanes
     - lane gate, open 94.7% of cycles
     - 3,606
     - 3.962
   * - ``u_mgs``, residual slices, ``u_report``
     - their gates, shut most cycles
     - 8,725
     - 0.475

The free-running pool is 4,131 registers and 4.79 mW. Control and ingest
count 222 registers where the plan's table has 219; release 1.0's record
gives 222 as well, and no register of either unit lies near the 5% line
(the nearest toggles in 5.5% of cycles).

The gate estimates use these figures of the same report: a flop clocked in
every cycle takes 1.14 uW (the median of the quiet free-running ones), its
leaf buffers and leaf net 0.565 uW more, and a clock gate 0.404 uW shut and
2.70 uW open (a fit over the 105 gate copies). A gate over ``g`` flops with
enable duty ``e`` therefore saves ``g (1 - e) 1.705`` uW and costs
``0.404 + 2.29 e`` uW a copy, so a gate over 8 flops breaks even near
``e = 0.83``. The duty of each group is the summed high fraction of the
strobes that load it, an upper bound where they overlap, and it is never
below the fastest register's own toggle rate.

.. list-table:: Candidate groups (mW; the specification lists those gated)
   :header-rows: 1

   * - Group
     - Registers
     - RTL enable
     - Duty
     - Gate copies
     - Net saving
   * - ``select_store``
     - 684
     - yes
     - 0.0014
     - 5
     - 1.162
   * - ``stream_pipe``
     - 592
     - no
     - 0.055
     - 13
     - 0.947
   * - ``pair_pins``
     - 576
     - yes
     - 0.052
     - 8
     - 0.926
   * - ``lane_request_pipe``
     - 568
     - no
     - 0.079
     - 8
     - 0.887
   * - ``select_datapath``
     - 324
     - no
     - 0.158
     - 5
     - 0.462
   * - ``lane_power_pipe``
     - 284
     - no
     - 0.079
     - 7
     - 0.442
   * - ``coef_pipe``
     - 264
     - no
     - 0.032
     - 8
     - 0.432
   * - ``pair_output``
     - 256
     - yes
     - 0.033
     - 8
     - 0.423
   * - ``select_choice``
     - 111
     - yes
     - 0.001
     - 1
     - 0.189
   * - ``select_running``
     - 54
     - yes
     - 0.008
     - 2
     - 0.091
   * - ``control_packet``
     - 48
     - yes
     - 0.0002
     - 2
     - 0.081
   * - ``control_fields``
     - 47
     - yes
     - 0.001
     - 3
     - 0.079
   * - ``select_best``
     - 40
     - yes
     - 0.080
     - 2
     - 0.062
   * - ``lane_doppler`` (behind the lane gate)
     - 1,152
     - yes
     - 0.040
     - 10
     - 1.777
   * - ``lane_sample`` (behind the lane gate)
     - 1,024
     - yes
     - 0.020
     - 9
     - 1.615
   * - ``lane_words`` (behind the lane gate)
     - 412
     - yes
     - 0.118
     - 8
     - 0.577
   * - ``lane_power`` (behind the lane gate)
     - 142
     - yes
     - 0.079
     - 5
     - 0.207

Estimated logic power, from 29.54 mW: 26.52 mW with the free-running groups
that have an RTL enable, 23.35 mW with every free-running group, and
19.18 mW with the lane groups too. The estimates leave out the enable logic
that a gate adds and any mux that synthesis then drops.

Registers that stay on their clock: the chain registers (210), the ingest
and write pipes (their data follows ``in_data`` in every cycle), the reset
tree, the lane start line, and the registers that load in most cycles
(multiply and accumulate stages, intermediate-memory data pipes,
``u_inter``).
