==========================================================
r20: ECO stages with their own result folders and a hook
==========================================================

Release 1.1 named both ECO stages' result folders ``ECO_RESULTS``, and the
later make include won. The release 1.0 stage therefore wrote a repair into
the release 1.1 stage's folder, and the 1.1 stage looked for its start by a
path written out by hand. The stages now use ``FLOW_ECO_RESULTS`` and
``ECO_LAYOUT_RESULTS``, and the 1.1 stage takes its start from the first. The
hold repair, whose options only the team's router takes, moved from
``eco/layout.tcl`` into a hook in ``tools/``, and the script's reports name
their corner by ``-scenes`` (commits bf92116 and ffe0c7d).

Repair in the release 1.0 stage
===============================

In a scratch checkout of cc310ae under ``/var/cache``, with copies of the
synthesis and flow folders up to the final stage and without any ECO
results, we asked the release 1.0 stage for a repair and then built the
ECO on it::

    make eco ECO_HOLD_TARGET=5 THREADS=4
    make eco-layout THREADS=4

The 1.0 stage repaired hold at FF from +4.9 ps with the flow's margin, and
its results went through the GDS merge into ``build/flow/eco``::

    [INFO FLW-0960] Routed design: setup 19.7 ps (TNS 0.0) at SS, hold 4.9 ps (TNS 0.0) at FF ...
    [INFO FLW-0962] ECO: 2133 cells changed or added, 4074 nets routed again.
    [INFO FLW-0960] After the ECO: setup 19.7 ps (TNS 0.0) at SS, hold 17.3 ps (TNS 0.0) at FF ...

The 1.1 stage started from that database, as its first line shows, and
wrote ``build/eco/layout``::

    [INFO FLW-0970] Release 1.0 routed design: setup 19.7 ps at SS, hold 17.3 ps at FF and 39.6 ps at SS, ...
    [INFO FLW-0976] ECO: 2 cells changed or added, 4 nets routed again.

The ECO needed no hold cell there. Both configurations found their files
where they look: ``signoff run signoff/kangaroo_csi.toml --only placement``
passed on ``build/flow/eco`` (25 s), and ``signoff run
signoff/kangaroo_csi_eco.toml --only frozen,placement`` passed with 6 of 6
frozen items against the repaired start (134 s).

The same two commands with release 1.1's make includes and layout script,
in the same scratch checkout after its ECO results were deleted, went
wrong as the review said. The 1.0 stage wrote its repair into
``build/eco/orfs`` and its GDS merge stopped::

    ERROR: RuntimeError: Unable to open file: .../build/flow/results/asap7/kangaroo_csi//eco/6_final.def (errno=2) in Layout.read
    make: *** [tools/backend.mk:71: build/flow/eco.done] Error 2

``make eco-layout`` then ran the 1.0 stage again without the target, which
found nothing to repair, deleted the repair with the 1.1 folder and built
the ECO on the unrepaired database (hold +4.9 ps at its start), with exit 0.

Normal build
============

In the project's own build, ``make eco-layout THREADS=4`` redid the 1.1
stage with the hook (41 s). Its DEF and netlist are byte-equal to run r14's:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``build/flow/eco/kangaroo_csi.def`` (release 1.0, not rebuilt)
     - 7cabf6fcd3ac56ef252072d57f39b937
   * - ``build/eco/layout/kangaroo_csi.def``
     - 940cca4968d30fba5adab75eb0f290a8
   * - ``build/eco/layout/kangaroo_csi.v``
     - 5511868722734878388d07c5dd214a5b

The GDS differs from r14's only in the time stamps of its library and
structure records (1,824 bytes). The log lines equal r14's::

    [INFO FLW-0977] ECO: 0 cells of the start database moved.
    [INFO FLW-0976] ECO: 3 cells changed or added, 6 nets routed again.
    [INFO FLW-0970] After the ECO: setup 19.7 ps at SS, hold 13.8 ps at FF and 32.2 ps at SS, ...
