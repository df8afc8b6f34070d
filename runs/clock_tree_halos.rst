Clock tree taps in the store region
===================================

The routed build of ``runs/make_signoff_full.rst`` lost most of its setup TNS in the descriptor store, from read-port
capture registers clocked about 150 ps after the register tree's mean. Their leaves hang on the last H-tree level
through long wires, and the taps of that level all stand on one line at x = 70.7 um, west of the store, up to 137 um
from their leaves. ``clkbuf_6_31__f_clk_regs`` at (70.7, 68.3) drives the leaves at y = 186 um through three repair
buffers, about 90 ps of added delay.

Cause
-----

The tree builder merges overlapping hard blockages and keeps a tap out of each merged shape's bounding box, moving it
to the nearest edge. The halos of the store's west column, the request FIFO and the name-space table overlap, so the
builder saw one shape (CTS-0201: 7 blockages), and its box, x 70.7 to 135.7 um and y 2.2 to 180.2 um, also covers the
free rows north of the name-space table. Every tap whose ideal place fell in that box went to its west edge.

Fix
---

``flow/cts.tcl`` lifts the halo blockages while the builder runs and puts them back after it. The builder then sees
the 20 macros as 20 shapes, and the taps stay in the channels and beside the macros. The halos have no rows under them,
so the legalizer keeps cells out of them either way.

Trial
-----

Both runs started from the gate-copy database of the clean build (``5_0_gates.odb``, RTL cb77732) and ran the tree and
repair stages with ``make THREADS=4 build/sntl/5_cts.odb``; the first on the flow before the fix, which repeated the
build's figures to the digit. Arrivals are the register clock pins' slow-corner arrivals from placement parasitics
on ``5_1_tree.odb``, slack and hold from ``5_cts_slack.rpt`` after slew and hold repair.

=============================================== ============ ============
figure                                          before       after
=============================================== ============ ============
ungated registers, mean / std. dev., ps         504.7 / 14.2 548.4 / 6.2
ungated registers, 99th percentile / max, ps    564 / 597    560 / 610
gated registers, mean / std. dev., ps           495.9 / 11.9 547.6 / 16.2
store read-port registers (667), range, ps      465 to 597   507 to 610
setup WNS after repair, ps                      -333.94      -346.83
setup TNS after repair, ns                      -120.22      -71.77
hold after repair, ps                           -15.54       -1.68
hold buffers                                    29,604       30,486
=============================================== ============ ============

The ungated registers' spread halved and setup TNS fell by 40%. The worst path is the split engine's pipe-gate enable
in both runs (``g_engine[1].u_split.result_multiple`` to ``u_pipe_gate.u_icg_copy81``, about 1.25 ns of enable logic
and fanout buffers), which no tree change can close; the launching register now arrives 66 ps later, so that path
is 13 ps worse. The insertion delay rose by about 45 ps, since the builder's latency balancing now aims at later
branches, among them the store's pair gates in the west channel (573 to 579 ps). A few gated branches remain early,
such as the configuration registers' gates at 446 ps. The trial stopped at the tree stage; routing, extraction and
sign-off have not run on it.

The shallow gate enables again
------------------------------

The split engine's enable path was the reason for the shallower gate enables of cee9c23, which an earlier trial
rejected because the store's paths got worse. With the halos lifted, the same RTL (``rtl/sntl_split.sv`` of cee9c23)
ran from synthesis to the tree stage with ``make THREADS=3 build/sntl/5_cts.odb`` on a7ebbd7's flow.

=============================================== ============ ============
figure                                          a7ebbd7      with cee9c23
=============================================== ============ ============
setup WNS at placement (ideal clocks), ps       -51.40       -108.75
setup TNS at placement, ns                      -1.78        -56.43
setup WNS after the tree's repair, ps           -346.83      -377.36
setup TNS after the tree's repair, ns           -71.77       -258.19
hold after the tree's repair, ps                -1.68        -0.37
=============================================== ============ ============

The enable paths into the pipe gate leave the worst list, but placement is worse before any clock exists, and after
the tree the worst paths run from the ``sq_ready`` port into the output gate copies of ``u_sq_out`` (-377.4 ps). The
change stays out of the RTL, as before.
