Hold at the clock crossings in shift mode
=========================================

Sign-off found hold in shift mode short at the ring handshake's synchronizer inputs (-50.2 ps at SS, -22.9 ps at TT
and -30.9 ps at FF, ``runs/make_signoff_full.rst``), and nothing else. The flow repairs hold with the func
constraints, which take the crossings between ``clk`` and ``ring_clk`` out of hold (``set_false_path -hold`` both
ways), while shift mode times both clocks as one 10 ns shift clock, so the flow never saw these paths.

Probe
-----

On the extracted routed database of ``runs/routed_trial_halos_grid.rst``, read with the func constraints after
``unset_path_exceptions -hold`` between the two clocks, OpenSTA reported the same two crossings as a session with the
shift constraints alone: ``u_ring_node.u_core_sync.stage[0]`` at -65.42 ps and ``u_regs.u_request_sync.stage[0]``
at -31.53 ps. Hold repair in the shift-only session added 28 buffers and ended at +13.09 ps.

Change
------

``flow/cts_repair.tcl`` and ``flow/eco.tcl`` lift the two hold exceptions before their hold repair. A buffer on an
asynchronous input changes nothing in func, where the crossings carry no hold check.

Tree stage
----------

The tree stage's repair ran again with the change on the tree database of ``runs/pipe_gate_enable.rst`` (3 threads).
Shift-mode hold read with the shift constraints alone on ``5_cts.odb``, with placement parasitics:

=============================================== ======================= =======================
figure                                          before                  after
=============================================== ======================= =======================
worst shift hold, ps                            -59.05                  +5.48
``u_ring_node.u_core_sync.stage[0]``, ps        -59.05                  +31.74
``u_regs.u_request_sync.stage[0]``, ps          -20.49                  +17.26
``u_regs.ns_access_write_data``, worst ps       -28.38                  met
setup in func: WNS, TNS                         -339.4 ps, -174.9 ns    -339.4 ps, -174.9 ns
hold buffers of the stage                       not kept                31,162
=============================================== ======================= =======================

Routing, the repair after routing and sign-off have not run with the change.
