===========================================================
r28: first release 2.0 layout, power and chain-bank arrival
===========================================================

``make lp-layout THREADS=8`` built release 2.0 in ``build/lp/tree`` from
commit 7421840 with the flow of release 1.x, the same floorplan, pins,
memories and straps, and the flow's ECO stage repairing hold at FF to
12 ps. The flow took about 3 minutes::

    [INFO FLW-0960] Routed design: setup 19.2 ps (TNS 0.0) at SS, hold 7.8 ps (TNS 0.0) at FF and 32.4 ps at SS, ...
    [INFO FLW-0962] ECO: 2151 cells changed or added, 4102 nets routed again.
    [INFO FLW-0960] After the ECO: setup 19.3 ps (TNS 0.0) at SS, hold 17.2 ps (TNS 0.0) at FF and 36.8 ps at SS, ...

Power
=====

The sign-off command's power check alone, on that layout::

    signoff run signoff/kangaroo_csi_lp.toml --only power -j 2 --out build/signoff/lp_power1
    figures: power_mw=51.589

The memories take 28.03 mW, so logic power is 23.56 mW against the goal of
25.0 mW and release 1.1's 29.54 mW (20% less). ``scripts/power/breakdown.py``
on the same report:

.. list-table:: Logic power by class and by unit (mW), release 1.1 (run r26) and 2.0
   :header-rows: 1

   * - Part
     - 1.1
     - 2.0
   * - registers
     - 14.739
     - 10.481
   * - clock buffers
     - 8.337
     - 6.275
   * - clock gates
     - 0.135
     - 0.133
   * - other cells
     - 6.293
     - 6.675
   * - lanes
     - 15.803
     - 12.747
   * - ``csi_select``
     - 2.008
     - 0.517
   * - bank pairs
     - 1.253
     - 0.240
   * - ``csi_control``
     - 0.179
     - 0.048
   * - shared clock tree
     - 2.712
     - 2.245
   * - logic in all
     - 29.537
     - 23.589

The other cells gained 0.38 mW, from the enable logic and a different
mapping in synthesis (2,046 more cells).

Abstract and chain banks
========================

The LEF of 2.0 equals release 1.1's::

    CHECK lef_compare PASS macro=kangaroo_csi size_um=418.08x104.52 pins=199 shapes=332 differences=0

The clock check passes at every corner with one gate level (insertion
309.8, 234.8 and 193.6 ps, skew 34.3, 26.8 and 23.7 ps at SS, TT and FF),
but the chain banks miss their budget against release 1.1::

    chain_clock corner=ss registers=140 worst_ps=-11.3 at u_chain.chain_west_data[30]$_DFF_P_/CLK over_limit=53 chain_mean_ps=274.3/270.4
    chain_clock corner=tt registers=140 worst_ps=-7.2 ... over_limit=0
    chain_clock corner=ff registers=140 worst_ps=-4.7 ... over_limit=0
    CHECK chain_clock FAIL corners=ss,tt,ff registers=140 worst_ps=11.3 limit_ps=10

The chain flops were placed afresh inside their columns, their leaf
buffers were built afresh, and the group balance gave the west bank's head
one delay buffer where release 1.1 has two; the trunk taps also moved by
1.6 um. The flow must take the chain banks' places, leaf buffers and trunk
taps from release 1.1, as the plan says.
