======================================================
r19: reset arc of release 1.1 against its derived bound
======================================================

The specification now derives the bound of the arc from ``rst_n`` to
``rpt_tvalid`` from a clocked ``rst_n`` (section "Reset promise at the
report port"): the driving register and its wire get the mean clock arrival
``A``, and the arc gets ``520 - A``. The constraint is release 1.1's
``set_max_delay 970 -ignore_clock_latency``. We timed the release 1.1 final
netlist (``build/eco/layout``, DEF MD5 940cca49…) with its SPEF and the
ECO's functional SDC in OpenSTA, once for each corner, with the cell
libraries of that corner and the memories' Liberty copies::

    read_verilog build/eco/layout/kangaroo_csi.v; link_design kangaroo_csi
    read_spef build/eco/layout/kangaroo_csi.spef
    set ::clock_tree_built 1; read_sdc build/eco/src/constraints/kangaroo_csi_func.sdc
    set_propagated_clock [all_clocks]
    report_checks -from [get_ports rst_n] -to [get_ports rpt_tvalid]
    report_checks -from [get_ports rst_n] -to [get_pins u_reset.u_sync.sync_stage1*/D]

At SS the arc's report reads::

    287.5 v input external delay
    288.9 v rst_n (in)
    383.2 v rpt_tvalid_reset_branch/Y (BUFx4_ASAP7_75t_R)
    439.2 v rpt_tvalid_reset_gate/Y (AND2x2_ASAP7_75t_R)
    491.2 v rpt_tvalid (out)
    970.0   max_delay
    520.0   output external delay
     28.8   slack (MET)

.. list-table:: The arc and the path into the synchronizer
   :header-rows: 1

   * - Corner
     - ``A`` (ps)
     - Arc, input external delay to pin (ps)
     - Arc bound ``520 - A`` (ps)
     - Arc slack (ps)
     - Synchronizer path slack (ps)
   * - SS
     - 287.5
     - 203.7
     - 232.5
     - 28.8
     - 31.8
   * - TT
     - 214.6
     - 138.9
     - 305.4
     - 166.5
     - 169.6
   * - FF
     - 175.1
     - 102.4
     - 344.9
     - 242.5
     - 239.3

The same report with the bound written without ``-ignore_clock_latency``
counts the launch insertion and no capture insertion, and adds the
uncertainty, so the arc would have had to fit in 710 - 30 - 450 - 287.5 ps
(-261.2 ps of slack at 710). OpenSTA does not add the insertion of an
output delay's reference register to a path-delay bound's capture side. A
bound that counts insertion on both sides therefore can't be written with
``set_max_delay``, and the specification keeps release 1.1's form, whose
launch side counts ``A`` once as the driving register's share.

Nothing was changed in the layout. The figures come from the ECO stage's
own SPEF, the extraction that the hand-off views carry, and not from a
sign-off run.
