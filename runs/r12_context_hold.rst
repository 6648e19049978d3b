=================================================
r12: hold lost in context, release 1.0 views
=================================================

The release 1.0 hand-off views (netlist and SPEF of the layout of commit
a107678) were timed twice at every corner, once as one macro and once flat
in the two-instance pair of the abutment check, and every endpoint's hold
slack was compared::

    TIMER_THREADS=4 scripts/abutment/context_hold.sh build/views/handoff ff ss tt
    CONTEXT_PORT_NETS=whole CONTEXT_WORK=build/context_hold/whole TIMER_THREADS=4 \
        scripts/abutment/context_hold.sh build/views/handoff ff ss tt

Both views read ``constraints/kangaroo_csi_func.sdc``, in the pair with
each port pattern extended to the west instance's ports. The runs took 72
and 82 seconds. Loss is the slack alone less the slack in the pair, in ps.

.. list-table:: Hold lost in context (each endpoint counted in both instances)
   :header-rows: 1

   * - Corner
     - Endpoints
     - Count
     - Worst alone
     - Worst in the pair
     - Largest loss
   * - FF
     - register
     - 39,486
     - 13.76
     - 13.76
     - 0.02
   * - FF
     - memory pin
     - 738
     - 14.38
     - 14.38
     - 0.00
   * - FF
     - port, nets read in halves
     - 137
     - 5.30
     - -0.23
     - 11.24
   * - FF
     - port, nets read whole
     - 137
     - 5.30
     - 5.56
     - -0.26
   * - TT
     - register
     - 39,486
     - 21.87
     - 21.87
     - 0.05
   * - SS
     - register
     - 39,486
     - 32.20
     - 32.20
     - 0.04

Lines of the first run::

    CONTEXT hold corner=ff kind=register endpoints=39486 worst_alone=13.76 worst_context=13.76 loss_max=0.02 loss_p99=0.00 loss_min=-2.91
    CONTEXT hold corner=ff kind=memory endpoints=738 worst_alone=14.38 worst_context=14.38 loss_max=0.00 loss_p99=0.00 loss_min=-0.01
    CONTEXT hold corner=ff kind=port endpoints=137 worst_alone=5.30 worst_context=-0.23 loss_max=11.24 loss_p99=10.92 loss_min=-68.40

Cause
=====

The clock enters at one pin and the whole tree lies inside the macro, so
the launch and capture of every inner path share their clock path, and
the pair moves both alike. The largest register loss is 0.05 ps, on two
``read_pair`` registers of the west instance, and memory pins lose
nothing.

The port paths lose up to 11.2 ps at FF only where the pair reads a net
that runs from a pair-level port into an instance as that instance's half
alone. That half keeps its capacitance but loses its resistance, so the
data arrives early: on ``scan_in[1]`` the wire's 6.0 ps fall to 0. Read
whole (second run), the same paths gain 0.3 ps at FF and up to 2.4 ps at
SS. The loss is therefore one of the pair's reading, not of the macro.

Decision
========

Context costs the macro's own paths nothing that needs a margin, so the
release 1.1 ECO takes the review's floor of 10 ps as its hold target on
every endpoint, port paths included, and repairs to 12 ps in its own
timing (specification, section Release 1.1 ECO).

Not covered: shift mode, and the scan-enable pins, which have no paths in
functional mode.
