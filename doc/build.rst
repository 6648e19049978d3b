===========
Build notes
===========

kangaroo-csi builds from its own checkout with the installed tools. Release
1.0 is built by the project's make rules in the checkout's build folder. The
release 1.1 ECO edits that layout, and release 1.2 keeps release 1.1's
layout and corrects its hand-off. Releases 2.0, 3.0 and 4.0 are built by
the same make rules and flow scripts in copies of the project, with their
patches applied to the RTL, bench, constraints and flow settings.

Requirements
============

* the sign-off command ``signoff``
* the OpenROAD flow scripts with the ASAP7 platform under ``$FLOW_HOME``
* OpenROAD, KLayout and Verilator
* Python 3 with pytest and numpy, Tcl, make and patch
* the synthesis, place-and-route, simulation and equivalence tools, whose
  versions and steps are given in ``tools/`` (Tools, sections "Versions" and
  "Steps")

Build folder
============

Everything that make builds goes into ``build/``, which is not committed
(``.gitignore``), and every result in it is rebuilt from the committed
files. In the working checkout ``build/`` is a link to
``/var/cache/kangaroo-csi/build``. A fresh checkout gets a plain folder at
the first make.

CI's build takes 8.3 GB of disk (CI of commit 6c31fd8), and ``make signoff``
from a clean checkout about 40 GB (run r44). CI stops at its start, with
the free disk printed, where fewer than 12 GB are free.

A stage depends on the checksums of its committed inputs, kept in
``build/stamps/``. A stamp file is rewritten only when the content of one
of its inputs changes, so a fresh checkout or a touched file redoes nothing
whose content is the same. Each make writes its own temporary stamp file,
so that two makes side by side can check the same stamp. With one temporary
file for both, the 2.0 part of CI stopped on a stamp that the 3.0 part had
just moved (run r39, fixed in commit fdbd28a).

Releases
========

Each layout has its own sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Release
     - Built by
     - Final DEF
     - Sign-off configuration (name)
   * - 1.0
     - ``make eco``
     - ``build/flow/eco/kangaroo_csi.def``
     - ``signoff/kangaroo_csi.toml`` (``kangaroo_csi``)
   * - 1.1 and 1.2
     - ``make eco-layout``
     - ``build/eco/layout/kangaroo_csi.def``
     - ``signoff/kangaroo_csi_eco.toml`` (``kangaroo_csi-eco``)
   * - 2.0
     - ``make lp-layout``
     - ``build/lp/tree/build/flow/eco/kangaroo_csi.def``
     - ``signoff/kangaroo_csi_lp.toml`` (``kangaroo_csi-lp``)
   * - 3.0
     - ``make g1200-layout``
     - ``build/g1200/tree/build/flow/eco/kangaroo_csi.def``
     - ``signoff/kangaroo_csi_1200.toml`` (``kangaroo_csi-1200``)
   * - 4.0
     - ``make area-layout``
     - ``build/area/tree/build/flow/eco/kangaroo_csi.def``
     - ``signoff/kangaroo_csi_area.toml`` (``kangaroo_csi-area``)

``signoff run`` on a configuration, from the project's root, signs that
release off. The configurations of 2.0, 3.0 and 4.0 name their copy's sources
through the variables ``tree`` and ``layout``, whose defaults are the copy
and the folder of its final layout.

Every final DEF rebuilds byte for byte from a clean checkout. Run r39
rebuilt all four at commit c835a12:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF MD5
     - Equal to
   * - 1.0
     - ``7cabf6fcd3ac56ef252072d57f39b937``
     - runs r09, r34 and r39
   * - 1.1 and 1.2
     - ``940cca4968d30fba5adab75eb0f290a8``
     - runs r14, r34 and r39
   * - 2.0
     - ``4d492ab8c717e0586f49857a3377ae0f``
     - runs r29, r34 and r39
   * - 3.0
     - ``09680597c210cc898361d28fdd071947``
     - runs r38 and r39

Release copies
--------------

``scripts/lp_tree.sh OUT [FOLDER...]`` makes the copy of a later release.
It copies the project's sources and patch folders to ``OUT.next``, applies
the patches of the named folders in order, and stops if one does not
apply. It then writes ``signoff_design.json``, a design description that
names the copy's sources by their place from the project's root, because
the sign-off command runs there. Last, it replaces in ``OUT`` only the
files whose content changed and removes those that are gone, leaving
``OUT/build`` alone, so the copy's own make redoes only what changed.

.. list-table::
   :header-rows: 1

   * - Release
     - Copy
     - Patch folders
     - Made by
   * - 1.1 and 1.2
     - ``build/eco/src``
     - ``eco``
     - ``make eco-src`` (``scripts/eco_source.sh``)
   * - 2.0
     - ``build/lp/tree``
     - ``eco``, ``lp``
     - ``make lp-tree``
   * - 3.0
     - ``build/g1200/tree``
     - ``eco``, ``lp``, ``g1200``
     - ``make g1200-tree``
   * - 4.0
     - ``build/area/tree``
     - ``eco``, ``lp``, ``area``
     - ``make area-tree``

The release 1.1 copy is synthesized for the sign-off's equivalence check,
and its ECO edits the release 1.0 routed database in a build folder of its
own (``build/eco/layout``). The copies of 2.0, 3.0 and 4.0 run the whole
flow, and their flow repairs hold at FF to 12 ps, the target of the release
1.1 ECO.

Release 4.0's flow settings (``area/flow.patch``) synthesize at high effort
on the same 780 ps target, set its own outline and leave out release 1.1's
chain reference, so its chain banks and trunk taps are placed on its own
edges. The outline is derived from the copy's synthesized netlist by
``scripts/area/outline.py`` (specification, section "Outline of release
4.0"). ``make area-outline`` synthesizes the copy and fails unless the
outline in its flow settings is the one that the script derives, and
``make area-place`` and ``make area-layout`` run only after it. A change
that moves the netlist's area out of the utilization band therefore stops
the build until the patch carries the new outline. The own checks of 4.0
take the RTL from the copy's own list of sources, since the area patches
may add modules.

Make targets
============

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - netlist in ``build/synth/``
   * - ``make floorplan``, ``make place``, ``make cts``, ``make route``,
       ``make final``, ``make eco``
     - stage databases and a DEF per stage in ``build/flow/``; final DEF,
       GDS, netlist and SPEF in ``build/flow/eco/``
   * - ``make check-place``, ``make check-floorplan``
     - the placement checks and the floorplan check on the placed design
   * - ``make equivalence``
     - the equivalence proof of the placed netlist against the RTL
   * - ``make equivalence-synth``
     - the equivalence proof of the synthesized netlist against the RTL,
       which with sign-off's ``equiv`` check covers the final netlist
   * - ``make eco-src``, ``make eco-synth``, ``make eco-layout``
     - the release 1.1 copy with ``eco/*.patch`` in ``build/eco/src``, its
       synthesis, and the ECO on the release 1.0 database; final DEF, GDS,
       netlist and SPEF in ``build/eco/layout/``
   * - ``make views``
     - LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, an SDC for
       each mode (functional and shift) and corner, and GDS of release 1.1
       in ``build/views/handoff/``. Each corner's Liberty is written by a
       timer run of its own with only that corner's libraries read, because
       with several corners read the fast model takes the slow
       clock-to-output and hides hold misses at the top. In 4.0's models
       ``rpt_tvalid`` leaves 491.3, 354.9 and 279.5 ps after ``clk`` at SS,
       TT and FF at the smallest load (views built for run r48).
   * - ``make abutment``
     - two abutted instances: pins and straps across the join, the chain
       paths timed from the models and flat, and the hand-off SDC against
       the budgets
   * - ``make context-hold``
     - every endpoint's hold alone and in two abutted instances, in both
       modes
   * - ``make reset-arc``, ``make reset-arc-test``
     - the arc from ``rst_n`` to ``rpt_tvalid`` of each corner's model
       against flat timing, and the check's own test
   * - ``make gate-reset``
     - the gate-level reset case on the release 1.1 netlist with SDF at SS
       and FF, and its failure without the gate
   * - ``make lp-tree``, ``make lp-place``, ``make lp-layout``,
       ``make lp-views``, ``make lp-checks``, ``make lp-gate-reset``
     - release 2.0 in ``build/lp/tree``: the copy, its flow through
       placement, its layout, its views, the own checks with the comparisons
       against release 1.1 and the gate-level reset case on its netlist
   * - ``make g1200-tree``, ``make g1200-place``, ``make g1200-layout``,
       ``make g1200-views``, ``make g1200-checks``, ``make g1200-gate-reset``
     - release 3.0 in ``build/g1200/tree``: the copy, its flow through
       placement, its layout, its views at 833 ps (``handoff/``) and at
       1.0 GHz (``handoff_1000/``), the own checks with the comparisons
       against release 2.0 and the gate-level reset case at 833 ps
   * - ``make area-tree``, ``make area-outline``, ``make area-place``,
       ``make area-layout``, ``make area-views``, ``make area-checks``,
       ``make area-gate-reset``
     - release 4.0 in ``build/area/tree``: the copy, its synthesis with the
       outline check, its flow through placement, its layout, its views,
       the own checks of one layout with the abutment of 4.0 beside 4.0,
       hold in context and the models' reset arc, the gate-level reset
       case on its netlist at 1.0 GHz, and the proofs of the shared products
       at N = 4 and 8
   * - ``make area-units``
     - synthesis with every module kept at 780 ps and the table of area,
       registers by purpose and multipliers by unit in
       ``build/area/units/``, of release 2.0 with
       ``AREA_UNITS_TREE=build/lp/tree``
   * - ``make own-checks``
     - for releases 1.0 and 1.1 SLVT share, clock figures, memory-pin slack,
       IR feed points, scan shift and four-state reset; then abutment, hold
       in context, the models' reset arc, the gate-level reset case and the
       checks' own tests
   * - ``make picture``, ``make picture-final``, ``make picture-layout``
     - placed and routed layout pictures, and the committed pictures of
       releases 2.0, 3.0 and 4.0
   * - ``make ci``, ``make lp-ci``, ``make g1200-ci``, ``make area-ci``
     - the test command and its parts for releases 2.0, 3.0 and 4.0
       (section "Continuous integration")
   * - ``make signoff``
     - every release rebuilt and signed off (section "Sign-off")

``make picture-layout`` draws ``doc/images/layout.png`` from the release
2.0 layout, ``doc/images/layout_1200.png`` from the release 3.0 layout and
``doc/images/layout_area.png`` from the release 4.0 layout with
``scripts/picture_layout.py``: the memories, the density of the placed
cells, the pins, the clock trunk and the M8 and M9 straps. The pictures
are generated files and are committed.

Continuous integration
======================

CI runs ``.ci/run`` on every landing. It checks the free disk, installs
make, patch, Python 3 with pytest and numpy, and Tcl, and then runs the
test command ``make ci``,
which runs these steps in order:

* the reference model's tests, and the check that the choice bench's case
  matches its generator
* both benches with their coverage and mutants in the sign-off command
* the release 1.1 bench on the patched copy
* the bench regression at N = 2 and 8, and the bench in four states
* synthesis and the flow through detailed placement, with the floorplan
  and placement checks
* the equivalence proofs of the synthesized and placed netlists
* the sign-off command's early checks on the placed DEF

It then runs three makes side by side. ``make lp-ci`` runs, for release
2.0, both benches on its RTL with their coverage, the proofs of its gates
against release 1.1, its flow through placement with the same checks, the
proofs of its synthesized and placed netlists and the early checks. ``make g1200-ci`` runs
the same for release 3.0, after the check of its limits against the
release limits and of its RTL against 2.0's. It takes that RTL from a 2.0
copy of its own, so that it can run beside ``lp-ci``. ``make area-ci``
runs, for release 4.0, the check of its limits against the release limits
(they may differ in the die-area goal alone), the outline script's own
tests, both benches on its RTL with their coverage, the wrong copies of
its own bench, the proof of the shared products against release 2.0 at
N = 4 with its wrong copy (the N = 8 proof, about 12 minutes, runs in
``make area-checks``), its synthesis with the outline check and its flow
through placement with the same checks, the proofs of its synthesized and
placed netlists and the early checks. Each part takes ``CI_THREADS`` threads (5), and
their logs, ``build/ci_lp.log``,
``build/ci_g1200.log`` and ``build/ci_area.log``, are printed at the end.

The parts run as separate makes and not under ``make -j``, because the
flow's own makefile then ran its floorplan stages in parallel, and both
parts failed at commit 556d16e (fixed in commit 998a1d5). CI passed on a
fresh clone of commit fdbd28a with an empty ``HOME`` in 1,229 s (run r39).
With release 4.0's part it passed on a fresh clone of commit c879182 in
1,476 s, on a machine loaded by the clean-checkout run r44. The try before
it, at commit 6dcae9a, failed in the 2.0 and 3.0 parts: the floorplan
check's new case looked for a PLACED east chain register, and 2.0's chain
reference leaves it FIXED. A later run, at commit 9b1b2dd, stopped in the
flow when the disk filled (``No space left on device`` at the 2.0 part's
pin placement), because old build folders of the clean-checkout runs took
the disk. Those were removed, ``.ci/run`` gained its disk check, and CI
passed on a fresh clone of commit 8053be7 in 1,231 s, beside run r48, and
of commit 6c31fd8, with the proofs of the synthesized netlists, in 1,173 s
on an otherwise idle machine.

Sign-off
========

``make signoff`` rebuilds everything from a clean checkout: release 1.0 to
GDS, the release 1.1 ECO on it, releases 2.0, 3.0 and 4.0 in their copies
and the hand-off views of 1.2, 2.0, 3.0 and 4.0 (3.0's at 833 ps and at
1.0 GHz). It then signs off the five configurations and runs the own
checks in three lanes side by side:

* the sign-off of release 1.0, then of release 1.1, then of release 4.0
* the sign-off of release 3.0, then of release 2.0
* the own checks (``own-checks``, ``lp-checks``, ``g1200-checks``,
  ``area-checks``)

Two sign-offs side by side took up to 37.0 GB of the machine's 47 GB (run
r39), so release 4.0 follows 1.1 in the first lane rather than starting a
third sign-off beside them.

``SIGNOFF_JOBS`` sets the parallel checks of each sign-off (3), and
``SIGNOFF_ARGS=--release`` adds the release bars. Every part runs even
after another fails. The logs are in ``build/signoff/logs/``. The target
prints each sign-off verdict and the own checks' result lines, and it fails
at the end if any part failed.

Run r39, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean
checkout of commit c835a12, took 138 minutes, against 183 minutes for three
releases signed off one after another in run r34:

.. list-table::
   :header-rows: 1

   * - Part
     - Time (run r39)
   * - builds and views of the four releases
     - 13 minutes
   * - lane of 1.0, then 1.1
     - 122 minutes
   * - lane of 3.0, then 2.0
     - 126 minutes
   * - own checks of 1.x, 2.0 and 3.0
     - 76 minutes

At most 37.0 GB of the machine's 47 GB were in use, when both second
sign-offs traced their layouts for LVS (run r39).

With release 4.0, run r44 (a clean checkout of commit f4e2f78, the same
command) took 205 minutes and signed off all five:

.. list-table::
   :header-rows: 1

   * - Part
     - Time (run r44)
   * - builds and views of the five releases
     - 19 minutes
   * - lane of 1.0, 1.1, then 4.0
     - 186 minutes (4.0's sign-off 54)
   * - lane of 3.0, then 2.0
     - 135 minutes
   * - own checks of 1.x, 2.0, 3.0 and 4.0
     - 103 minutes

Two CI runs overlapped the first sign-offs, which took 69 and 71 minutes
against 60 and 63 in run r39. From the 100th minute on, at most
35,570 MB were in use; the first 100 minutes were not sampled.
