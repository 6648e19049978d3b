===============================================================
r47: synthesis effort on release 4.0's RTL, high against medium
===============================================================

Release 2.0 is synthesized at medium effort. In run r35, high effort on
2.0's RTL at the same 780 ps target gave a netlist 295 um2 smaller (20,675.8
against 20,970.6 um2 with memories) and a layout estimate 33 ps better, but
2.0's die was fixed and the smaller netlist would have started below the
utilization band. Release 4.0 derives its die from the netlist
(``scripts/area/outline.py``), so the effort decides the outline. Both
efforts were run on 4.0's RTL (all three levers), at 780 ps.

Flat synthesis and the outline
==============================

The flow's synthesis of the whole design, followed by the outline script,
gives:

.. list-table:: Flat synthesis of 4.0's RTL at 780 ps
   :header-rows: 1

   * - Figure
     - Medium
     - High
     - Change
   * - cells
     - 92,307
     - 86,074
     - -6,233
   * - registers
     - 16,124
     - 16,124
     - 0
   * - synthesized area with memories (um2)
     - 18,867.43
     - 18,377.24
     - -490.19
   * - standard cells at the floorplan (um2)
     - 13,852.31
     - 13,362.12
     - -490.19
   * - worst slack at 780 ps, ideal clocks, before repair (ps)
     - +10.1
     - -184.9 (TNS -4.9 ns)
     -
   * - layout estimate against 819 ps
     - met by 2 ps
     - missed by 1 ps
     -
   * - processor time, peak memory
     - 24.6 s, 812 MB
     - 78.9 s, 1,377 MB
     -
   * - outline at 53.0 +- 0.5%
     - none
     - 388.8 x 97.2 um (37,791 um2), 53.31%
     -

Both netlists grow by the same 1,175.44 um2 in the scan swap (16,124
flops), so the whole gain is logic. At medium effort no outline is legal.
The outline script reports the nearest dies on either side of the band::

    FAIL no outline holds 20192.54 um2 within 53.0 +- 0.5%
    largest over die 393.68 x 98.42 um (38746 um2), 37 pitches of 10.64 um (133 tracks)
    largest over utilization 53.96%
    smallest under die 396.64 x 99.16 um (39331 um2), 37 pitches of 10.72 um (134 tracks)
    smallest under utilization 52.37%

The medium netlist falls between two steps of the die. At high effort the
die is 388.8 x 97.2 um with a 10.8 um strap pitch, and the next smaller die
(385.92 x 96.48 um) would start at 54.96%. Run r42 built the layout from the
high-effort netlist, and it routed at +23.2 ps in spite of the -184.9 ps
seen at synthesis, which is before repair and uses ideal clocks and wires
by fan-out.

By unit
=======

We ran the per-unit synthesis on the built 4.0 copy, whose RTL equals
``eco/``, ``lp/`` and ``area/`` patches applied afresh, at both efforts with
4 threads each::

    make area-units AREA_UNITS_TREE=build/area/tree AREA_UNITS_DIR=<work>/units_medium

``tools/area_units.mk`` fixes the effort at medium, so the high run used the
same synthesis command and environment with only the effort set to high,
followed by ``scripts/area/unit_table.py`` as the make rule runs it. The
rule's table step stops on 4.0's RTL, since
``scripts/area/register_purpose.tsv`` covers neither the lanes' shared
multiplier registers nor ``csi_mgs``'s ``has_earlier``::

    unclassified register: csi_mgs has_earlier (1 bits)
    6 registers match no rule in scripts/area/register_purpose.tsv

Both tables were made with the rule copy of run r45, which adds those three
rows. Synthesis took about 9 s (16.3 s of processor time, 750 MB) at medium and
27 s (68.8 s, 1,184 MB) at high.

.. list-table:: Release 4.0 at 780 ps, every module kept
   :header-rows: 1

   * - Unit
     - Cells, medium
     - Cells, high
     - Register bits
     - Area, medium (um2)
     - Area, high (um2)
     - Change (um2)
   * - ``csi_lane`` x 4
     - 38,786
     - 38,125
     - 5,450
     - 5,284.9
     - 5,234.7
     - -50.2
   * - ``csi_mgs``
     - 21,721
     - 20,800
     - 2,840
     - 2,803.3
     - 2,742.0
     - -61.3
   * - ``csi_residual`` x 4
     - 9,434
     - 9,039
     - 2,084
     - 1,294.0
     - 1,272.9
     - -21.1
   * - ``csi_report``
     - 7,718
     - 7,526
     - 1,657
     - 1,152.3
     - 1,137.1
     - -15.2
   * - ``csi_select``
     - 4,321
     - 4,060
     - 1,239
     - 650.7
     - 637.3
     - -13.4
   * - ``csi_pipe`` x 20
     - 2,544
     - 2,544
     - 1,272
     - 426.6
     - 426.6
     - 0
   * - ``csi_bank_pair`` x 4
     - 3,195
     - 2,798
     - 856
     - 470.8
     - 439.7
     - -31.1
   * - ``csi_ingest``
     - 602
     - 586
     - 239
     - 95.9
     - 94.9
     - -1.0
   * - ``csi_inter``
     - 568
     - 566
     - 138
     - 86.1
     - 86.1
     - 0
   * - ``csi_chain``
     - 420
     - 420
     - 210
     - 70.4
     - 70.4
     - 0
   * - ``csi_control``
     - 430
     - 424
     - 118
     - 60.8
     - 60.3
     - -0.5
   * - reset tree and synchronizer
     - 66
     - 77
     - 21
     - 8.7
     - 9.2
     - +0.5
   * - clock gates x 36
     - 36
     - 36
     - 0
     - 9.4
     - 9.4
     - 0
   * - standard cells
     - 89,841
     - 87,001
     - 16,124
     - 12,414.0
     - 12,220.7
     - -193.3
   * - with the memories
     -
     -
     -
     - 18,605.7
     - 18,412.4
     - -193.3

With every module kept, high effort saves 193 um2 (1.6%), mostly in the
arithmetic units and the bank pairs. The flat runs differ by
490 um2. Part of that is across module boundaries, which the kept hierarchy
closes to the optimizer. The larger part is that flat medium effort meets
the 780 ps target at synthesis (+10.1 ps) and spends area on it: it is
261.7 um2 larger as synthesized than the kept-hierarchy medium run
(12,675.69 against 12,414.0 um2), which misses the layout estimate by
106 ps. At high effort the two differ by 35.2 um2 (12,185.50 against
12,220.7 um2).

Against 2.0's run r35 (295 um2 less with memories, 1.4%), high effort gains
490 um2 (2.6%) on 4.0's RTL. Every 4.0 unit figure in runs r45 and r46 is
at medium effort, so each lever's gain there and this run's gain add up
only roughly.

Not checked
===========

- No layout was made at medium effort, since it has no legal outline. Its
  timing after repair is not known.
- The equivalence checker's ``rtl`` check of the high-effort netlist leaves
  1,530 compare points to random cycles (run r43), mostly the lanes' shared
  stage-1 registers, which high effort built from a different split. The
  medium netlist was not put through that check.
- Neither per-unit run was repeated, so the scatter of synthesis from run to run is not
  known (about 40 to 80 um2 on unchanged units in runs r45 and r46).
- ``register_purpose.tsv`` still needs the three rows before ``make
  area-units`` completes on 4.0's RTL.
