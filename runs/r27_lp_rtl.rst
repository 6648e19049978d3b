==========================================================
r27: release 2.0 clock gates, proofs against release 1.1
==========================================================

``lp/rtl.patch`` adds 22 clock gates to the release 1.1 RTL for the groups
that the specification lists (section "Release 2.0"): four in
``csi_select``, two in each bank pair, two in ``csi_control`` and two in
each lane, split from the lane's own gate. Every register keeps its name,
reset value and load enable; only its clock changes. No register of the
groups loads outside its gate's enable, so no enable was added.

Equivalence
===========

Each patched module, and the top, is proved equal to its release 1.1
version from reset, every output in every cycle. The equivalence tool
refused the word-level reference of the patched RTL, so both releases are
lowered to gates by the same script (``lp/formal/lower.tcl``) and compared
as netlists, with each clock gate taken as an enable at the rising edge and
``scan_en`` held at 0 (``tools/lp_equivalence.sh``). Undriven and unknown
values, which come from disabled memory writes and from out-of-range reads
that the patch does not touch, are 0 on both sides. At commit 5f40132::

    tests/lp_formal/run.sh

took 1 min 45 s and passed. Every job of ``lp/formal/jobs.txt`` read::

    select: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
    top: EQUIVALENT (exit 0): ...

for ``csi_select``, ``csi_bank_pair`` and ``csi_control``, the four lanes,
the top, and ``csi_select`` and ``csi_lane`` at N = 2 and 8. The copy whose
gate for ``best`` lacks ``clear_best`` was refuted with exit 1 in one second::

      counterexample: choice_atom[2] differs after 18 cycles from reset
    PASS: the patch is proved and the wrong enable is refuted

Not proved: the shift mode (``scan_en`` at 1), and the gates' enable timing,
which is left to the timer. A copy without the lane's own enable in the
lane groups' gates also proves equal, because ``bank_line[3]`` and
``return_valid`` are set only while the lane runs, so no test shows that
term matter.

Bench and synthesis
===================

The locked bench passed 11 of 11 runs on the 2.0 copy, workload and resets
included, with release 1.1's figures (report interval 18,483 cycles,
latency 18,340, 74,685 cycles in all), and the N = 2 and 8 runs passed too.
The four-state reset check found no unknown output after reset.

Synthesis of the 2.0 copy at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - cells
     - 102,650
     - 104,696
   * - registers
     - 19,744
     - 19,744
   * - clock gates
     - 10
     - 32
   * - registers on the free clock
     - 5,659
     - 3,843

Every clock gate's clock pin is ``clk``, so no sink has two gates ahead of
it.
