=====================================================
r30: whole sign-off of release 2.0 with ``--record``
=====================================================

Release 2.0's layout of run r29 (DEF MD5 4d492ab8…, built from commit
b6a1845 with the chain banks of release 1.1) ran the whole sign-off of its
own configuration, which includes the same locked limits::

    signoff run signoff/kangaroo_csi_lp.toml --record -j 4 --out build/signoff/r30_record_lp

It took 42 minutes and ended::

    PASS  bench        14 of 14 items passed, 625 s
    PASS  power        3 of 3 items passed, 878 s
    PASS  gatesim      22 of 22 items passed, 1812 s
    PASS  rtl          7 of 7 items passed, 1819 s
    PASS  mutants      2 of 2 items passed, ...
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kangaroo_csi-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read::

    logic_power_mw: 23.455 (at most 25)
    hold_slack_ns: 0.016782 (at least 0.01)
    setup_slack_ns: 0.016947 (at least 0)

.. list-table:: Release 1.2 (run r23) against release 2.0
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0
   * - logic power at the workload, TT (``power_mw - macro_power_mw``)
     - 29.51 mW
     - 23.45 mW
   * - power with the memories' assumed figures
     - 57.54 mW
     - 51.48 mW
   * - setup, worst of both modes and three corners
     - +23.8 ps
     - +16.9 ps
   * - hold, worst
     - +11.9 ps (FF)
     - +16.8 ps (FF)
   * - shift-mode setup at SS
     - +3.77 ns
     - +3.81 ns
   * - cells after synthesis / placed
     - 102,640 / 114,803
     - 104,686 / 118,373
   * - static IR drop, VDD / VSS (estimate)
     - 1.00% / 1.02%
     - 0.98% / 0.89%
   * - bench; lines, branches
     - 14 of 14; 99.0%, 97.9%
     - 14 of 14; 99.0%, 97.7%
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 17 of 20

The bench passed on the 2.0 RTL and ``gatesim`` ran it on the synthesized
and the final 2.0 netlists from three random starts and from all ones.
``equiv`` proved the final netlist equal to the synthesized one; ``rtl``
reads, as for release 1.2, "not a full proof" for the registers behind the
split multipliers.

Power by group
==============

``scripts/power/breakdown.py`` on this run's power report against run r26
(release 1.1, the same workload):

.. list-table:: Logic power (mW)
   :header-rows: 1

   * - Part
     - 1.1
     - 2.0
   * - registers of the ten gated groups (3,992 flops)
     - 4.427
     - 0.193
   * - all registers
     - 14.739
     - 10.473
   * - clock buffers
     - 8.337
     - 6.134
   * - clock gates
     - 0.135
     - 0.133
   * - other cells
     - 6.293
     - 6.715
   * - lanes
     - 15.803
     - 12.710
   * - ``csi_select``
     - 2.008
     - 0.508
   * - bank pairs
     - 1.253
     - 0.247
   * - ``csi_control``
     - 0.179
     - 0.034
   * - logic in all
     - 29.537
     - 23.479

The registers of each gated group, from the ``now`` column of the two
runs' ``candidates.tsv``:

.. list-table:: Register power of the gated groups (mW)
   :header-rows: 1

   * - Group
     - Registers
     - 1.1
     - 2.0
   * - ``csi_select`` entries and stored choices
     - 684
     - 0.786
     - 0.001
   * - bank pair address and write data
     - 576
     - 0.656
     - 0.041
   * - bank pair read hold
     - 256
     - 0.299
     - 0.020
   * - ``csi_select`` choice
     - 111
     - 0.128
     - 0.000
   * - ``csi_select`` running maximum
     - 54
     - 0.062
     - 0.001
   * - ``csi_control`` packet
     - 48
     - 0.059
     - 0.000
   * - ``csi_control`` pass and update fields
     - 47
     - 0.056
     - 0.000
   * - ``csi_select`` best candidate
     - 40
     - 0.047
     - 0.004
   * - lane sample registers
     - 1,024
     - 1.082
     - 0.029
   * - lane Doppler registers
     - 1,152
     - 1.254
     - 0.097

The gated groups' registers went from 4.43 to 0.19 mW and the clock buffers
lost 2.20 mW; the enable logic and synthesis's other mapping added 0.42 mW
of other cells.

Mutants
=======

The mutants are drawn afresh for each RTL. Four survive of 30 and three of
20 in control logic, above the bars of 85% and 70%. Survivors 20, 29, 30
and 109 are the same kinds that survived on release 1.1. New ones:

* 9 and 101: a bit of ``u_select.iteration`` inverted or stuck at 0;
* 91: ``return_line[7]`` of lane 2 stuck at 1 as the load of ``doppler``,
  so the registers also load outside ``return_valid`` and the bench sees
  no difference.

No test of the project kills them yet; they are listed in the release notes.
