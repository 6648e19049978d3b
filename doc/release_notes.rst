=============
Release notes
=============

Release 1.0
===========

Release 1.0 is the first hand-off of kangaroo_csi at N = 4: the RTL frozen
at commit 18a1fc0 on a 418.08 x 104.52 um outline. Its figures come from
run r09, ``make signoff`` from a clean checkout of commit a107678, whose
sign-off run read SIGNOFF PASS and whose own checks all passed. The
release bars passed on the same build (run r10).

Views
=====

``make views`` writes them into ``build/views/handoff/``; the integration
notes describe each file and how to use it.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - LEF abstract
     - ``kangaroo_csi.lef``
   * - Liberty models at SS, TT and FF
     - ``kangaroo_csi_ss.lib``, ``kangaroo_csi_tt.lib``, ``kangaroo_csi_ff.lib``
   * - netlist without physical-only cells
     - ``kangaroo_csi.v``
   * - parasitics for each corner
     - ``kangaroo_csi_ss.spef``, ``kangaroo_csi_tt.spef``, ``kangaroo_csi_ff.spef``
   * - layout
     - ``kangaroo_csi.gds``
   * - constraints of each mode
     - ``kangaroo_csi_func.sdc``, ``kangaroo_csi_shift.sdc``

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks passed
     - r09
   * - setup, worst of both modes at SS, TT and FF
     - +23.8 ps (functional, SS)
     - r09
   * - hold, worst of both modes at SS, TT and FF
     - +4.6 ps (FF)
     - r09
   * - slack at memory pins (estimate)
     - setup +485.8 ps at SS, hold +14.4 ps at FF
     - r09
   * - outline and starting utilization
     - 418.08 x 104.52 um (43,698 um2), 52.76%
     - r09, r07
   * - cells
     - 114,800 placed, 102,733 after synthesis
     - r09
   * - clock insertion, skew, chain port offset at SS
     - 310.8, 36.7 and 11.6 ps (every sink)
     - r09
   * - clock insertion, skew, chain port offset at TT
     - 232.7, 28.2 and 9.7 ps
     - r09
   * - clock insertion, skew, chain port offset at FF
     - 190.2, 24.4 and 8.3 ps
     - r09
   * - SLVT share
     - 7.9%
     - r09
   * - power (estimate)
     - 57.5 mW, memories 28.0 mW
     - r09
   * - IR drop per rail (estimate)
     - VDD 1.00%, VSS 1.02%
     - r09
   * - models against flat timing at SS, TT, FF
     - 0.7, 0.5, 0.3 ps
     - r09
   * - report latency and interval at N = 4
     - 18,340 and 18,483 cycles
     - r09
   * - report latency at N = 2 and 8
     - 35,771 and 10,186 cycles
     - lane regression, r09's commit
   * - coverage, mutants
     - lines 99.0%, branches 97.9%; 27 of 30 and 19 of 20
     - r09

Known limitations
=================

* The macro places 114,800 standard cells, against the requirements'
  estimate of about 50,000. The planned size is the measured one; N = 2, the
  smallest legal size, would break the report interval at N = 4.
* Every figure that involves a memory pin rests on the memories' typical-only
  timing views, derated by 10%, and is an estimate. So are power and IR
  drop, which count each memory at an assumed 3 or 2 mW and feed the grid at
  an assumed bump array.
* The coefficient saturates at the accumulator bound: measurements must stay
  below about 0.354 of full scale per path.
* An instance cannot detect a configuration word sent in the middle of a
  packet of its group; the integration notes give the rule.
* The four-state bench runs leave the RTL assertions out, because the
  simulator evaluates them on the unknown start state. The two-state runs
  in the sign-off command keep them.
* The equivalence of the final netlist with the RTL rests on 20,000 random
  cycles for 2,316 of 60,201 compare points; the rest is proved.
* Global routing ends with one track of overflow on six gcell edges;
  detailed routing is clean.
* Hold at the memory inputs has 14.4 ps at FF, an estimate on the typical
  view.

Pending rows
============

``signoff/pending`` holds one row, under a key of the project's own:

.. list-table::
   :header-rows: 1

   * - Key
     - Reason
   * - ``placed_cells``
     - The requirements estimate about 50,000 placed cells; the design at
       N = 4 places 114,800 standard cells, and N = 2, the smallest legal
       size, breaks the locked report interval.
