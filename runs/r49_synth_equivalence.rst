=======================================================
r49: proofs of the synthesized netlists against the RTL
=======================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL and leaves
some compare points to random cycles (1,530 of 49,332 for release 4.0, run
r48). Its ``equiv`` check proves the final netlist equal to the synthesized
netlist, which is the file named ``synth`` in each configuration. We
proved that synthesized netlist equal to the RTL with the equivalence
checker, with the settings of the placed-netlist proof (``scan_en`` and
``test_mode`` at 0, ``scan_out`` left out, memories compared at their
pins), on the project's build at commit 60777f9::

    make equivalence-synth                          # 1.0
    make -C build/lp/tree equivalence-synth         # 2.0
    make -C build/g1200/tree equivalence-synth      # 3.0
    make -C build/area/tree equivalence-synth       # 4.0

.. list-table::
   :header-rows: 1

   * - Release
     - Verdict
     - Time
   * - 1.0
     - equivalent (exit 0)
     - 40 s
   * - 2.0
     - equivalent (exit 0)
     - 31 s
   * - 3.0
     - equivalent (exit 0)
     - 32 s
   * - 4.0
     - equivalent (exit 0)
     - 26 s

Each verdict reads ``EQUIVALENT (exit 0): the Lean checker accepted the
certificate``, with registers free rather than paired one to one, and the
reference allowed to start in whatever state serves. The ``equiv`` check
passed for every release in run r44 and for 4.0 again in run r48, so the
final netlists of 1.0, 2.0, 3.0 and 4.0 are proved equal to their RTL in
the functional mode, in two steps. Release 1.1's final netlist has a proof
of its own against the ECO's RTL (``make eco-equivalence``).

A copy of 4.0's synthesized netlist with one inverter made a buffer
(``_092443_``, on ``rpt_tready``) failed the same proof with exit 2 (no
proof), and the make target failed with it.

Not done
========

The checker was also run once on 4.0's final netlist against the RTL. It
paired no registers (15,764 without a partner) and ended after 4 minutes
without an answer (exit 2). The final netlist holds 148 clock gates
against the synthesized netlist's 36, since the clock tree clones gates.
The cause was not pursued, because the two-step proof above covers that
netlist.
