================================================================
r29: release 2.0 with release 1.1's chain banks; own checks
================================================================

Run r28's 2.0 layout missed the chain banks' budget against release 1.1 by
1.3 ps at SS, because the flow placed the chain flops and built their clock
leaves afresh. With ``CHAIN_REFERENCE`` set (``lp/flow.patch``), the 2.0
flow fixes the 210 chain flops at their release 1.1 places and rebuilds the
chain subtrees and the trunk taps above them from ``lp/chain_reference.tsv``
(commit b398253 and the make changes after it). Release 1.0 and 1.1 rebuilt
from the floorplan with their DEFs unchanged (7cabf6fc…, 940cca49…).

At commit b6a1845 (the chain reference's test added), one command built the
2.0 layout and views and ran the own checks on them::

    make lp-checks THREADS=8

It took 23 minutes and passed (exit 0). The 2.0 flow's ECO stage::

    [INFO FLW-0960] Routed design: setup 19.8 ps (TNS 0.0) at SS, hold 11.7 ps (TNS 0.0) at FF and 33.4 ps at SS, ...
    [INFO FLW-0960] After the ECO: setup 19.7 ps (TNS 0.0) at SS, hold 17.3 ps (TNS 0.0) at FF and 37.9 ps at SS, ...

The final DEF's MD5 is 4d492ab8c717e0586f49857a3377ae0f.

.. list-table:: Own checks of release 2.0
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 6.4% of 118,373 cells
   * - clock insertion, SS / TT / FF
     - 311.5 / 233.7 / 191.5 ps
   * - clock skew
     - 42.0 / 31.0 / 25.5 ps
   * - chain port registers from the mean
     - 15.4 / 12.5 / 10.3 ps
   * - clock gates ahead of any sink
     - 1 at every corner
   * - memory pins, setup at SS / hold at FF
     - +454.6 / +23.3 ps at the inputs
   * - IR feed points
     - 144 points on the M9 straps
   * - scan shift
     - 8 chains of 2,468 flops
   * - four-state reset, RTL and netlist
     - no unknown output
   * - models against flat timing, 2.0 beside 2.0
     - 0.7 / 0.5 / 0.3 ps
   * - hand-off SDC against the budgets
     - 0.01 to 0.05 ps, every port and bound
   * - hold lost in context, both modes
     - 0.01 ps at most (worst 17.28 ps at FF, alone and in the pair)
   * - reset arc of the models against flat timing
     - 0.1 ps (148.2 / 104.0 / 78.9 ps falling)
   * - LEF against release 1.1
     - equal: size, 199 pins, 332 shapes
   * - chain-bank arrival against release 1.1
     - within 5.5 / 4.8 / 4.4 ps (limit 10)
   * - 2.0 west of 1.1, models against flat
     - 0.7 / 0.5 / 0.3 ps; setup 595.3 ps, hold 188.5 / 115.9 / 77.7 ps
   * - 1.1 west of 2.0, models against flat
     - 0.7 / 0.4 / 0.3 ps; setup 529.6 ps, hold 238.0 / 152.1 / 102.0 ps

The chain banks arrive 4 to 5 ps after release 1.1's at every corner,
because the trunk nets above the taps are routed differently and the end
taps see a slower slew from 2.0's other heads in their columns. The banks
now sit about 11 ps after 2.0's own mean, which raised the chain port
offset and the skew, within their limits. The chain reference's own test
passes five cases, among them a table that lacks one flop, which stops the
floorplan step.

The mixed pairs skip the hand-off budget comparison, since the pair's mean
arrival would mix two releases; each release's budgets pass on its own
pair.
