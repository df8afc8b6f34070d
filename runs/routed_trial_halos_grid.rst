Routed trial of the lifted halos and the denser M5 straps
=========================================================

Two changes went through global and detailed routing together, starting from the tree-stage database of
``runs/clock_tree_halos.rst`` (RTL cb77732): the tree built with the halos lifted, and the core grid's M5 straps at a
pitch of 5.4 um in place of 10.8 um, which the supply trial of ``runs/ir_grid_pitch.rst`` found to lower the worst
drop by about a third. The grid was rebuilt on that database with ``flow/trials/grid_swap.tcl``, since placement and
the tree do not read the straps, and ``make THREADS=10 build/sntl/6_2_routed.odb`` then ran global and detailed
routing on it. The reference is the routed stage of ``runs/make_signoff_full.rst`` (12 threads, old grid).

Routing
-------

Global routing had no overflow on any layer; M5's capacity fell from 2,041,211 to 1,990,065 and its use rose from
24.65% to 25.91%. Detailed routing reached no marker after 12 iterations in both runs:

=========== ======== ======== ======== ====== ==== ==== ==== ==== ==== ==== ==== ====
iteration   0        1        2        3      4    5    6    7    8    9    10   11
=========== ======== ======== ======== ====== ==== ==== ==== ==== ==== ==== ==== ====
old grid    93,112   20,385   18,226   1,343  208  71   27   14   14   1    1    0
M5 at 5.4   95,610   23,304   20,336   1,146  205  52   41   11   4    4    4    0
=========== ======== ======== ======== ====== ==== ==== ==== ==== ==== ==== ==== ====

The route took 15:40 hours of processor time against 14:15 (10% more; 108 minutes at 10 threads beside other
runs, against 81 at 12), and 1,987,990 um of wire against 1,979,950 um.

Timing
------

On the extracted routed database, before any repair, in mode func at SS (``report_checks -format end`` on the
trial's ``6_2_routed.odb`` with its own SPEF, the same script as for the reference):

=============================================== ================== ==================
figure                                          reference          trial
=============================================== ================== ==================
setup WNS, ps                                   -377.4             -407.1
setup TNS, ns                                   -817.6             -204.0
failing setup endpoints                         4,437              3,185
hold WNS, ps                                    -79.1              -7.9
store ``write_data_queue`` D: failing, TNS      2,047, -517.0 ns   1,804, -103.9 ns
store ``write_data_queue`` D: worst, ps         -344.3             -115.2
store banks' ``wd_in``: failing, TNS            1,018, -140.8 ns   124, -5.1 ns
pipe-gate enables: failing, TNS                 151, -31.9 ns      152, -34.7 ns
pipe-gate enables: worst, ps                    -377.4             -407.1
=============================================== ================== ==================

The store's write side, which held most of the TNS, is down to its own logic depth once its read-port registers
are clocked with the rest. The worst path is still the split engine's pipe-gate enable
(``g_engine[1].u_split.result_multiple`` to ``u_pipe_gate.u_icg_copy81``), launched at 613.4 ps and captured at the
gate's clock pin at 433.0 ps, 30 ps worse than in the reference, since the launching register's clock rose more
than the gate's with the new tree (66 against 44 ps at the tree stage). That path needs its enable logic shortened, in the RTL or by moving
the gates' clock pins later.

What was not run
----------------

The repair after routing, fill, GDS and sign-off did not run on this trial, so its drop was not judged by the ``ir``
check; the expected figure rests on the supply trial's proportion.
