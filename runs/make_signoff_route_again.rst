Make signoff from a clean checkout, with the block routed again after repair
==============================================================================

``make signoff THREADS=14`` ran in a fresh clone of commit 73cbcd9 (RTL cb77732), with its own empty ``build/``,
from 23:14 to 04:44, when it was stopped in the route after repair (below). It is the first clean build with the tree of ``runs/clock_tree_gates.rst`` (gate copies of at most 32
registers within 25 um, and the delay chain at ``ring_clk``) and the first to route the block again after the repair.

Stages
------

========================== ======== =================================================================================
stage                      ended    result
========================== ======== =================================================================================
synthesis, scan            23:17    28,529 flops replaced by scan flops
floorplan, grid            23:19    cells 24,198.9 um2, macros 21,201.0 um2, core 233.712 x 373.680 um, 52.0%
placement                  23:39    setup -51.40 ps, TNS -1.78 ns, hold +9.5 ps (ideal clocks)
gate copies, tree, repair  23:56    823 gate copies, ring chain of 25 stages; setup -334.12 ps, TNS -120.27 ns,
                                    hold -140.15 ps
global route               00:03    no overflow on any layer, 1,808 trunk nets under CLK_2S, 3,503 leaf nets
detailed route             01:03    10 iterations, 92,063 markers down to 0, in 57 minutes (peak 29.9 GB)
extraction                 01:05    ``6_2_routed.spef``
repair after routing       01:26    see below
route after repair         stopped  04:44, in iteration 14, with 2,941 markers after iteration 13
========================== ======== =================================================================================

Up to the tree's repair, every figure equals that of the tree trial in ``runs/clock_tree_gates.rst`` to the last
digit shown, so those stages rebuild from the committed files.

The repair after routing
------------------------

On the extracted parasitics before repair: setup -371.18 ps, TNS -293.81 ns, hold -128.81 ps. The C7 build's tree
had -360.65 ps, -146.82 ns and -181.48 ps there (``runs/make_signoff_clean.rst``): the smaller gate copies lowered the
hold miss and doubled the setup TNS, as the enables now fan out to 823 gates in place of 265. The stage then

* added 166 port buffers at their pins and left the 558 ports beside macros as they were,
* repaired 1,836 slew violations with 2,508 buffers and 684 resizes,
* repaired hold from -128.8 ps to -2.7 ps with 10,122 buffers (RSZ-0064 on one endpoint,
  ``u_cq_in.bank_write_data[28]``),
* brought setup to -204.8 ps (TNS -161.2 ns, 2,657 endpoints), the worst at a split engine's gate-copy enable
  (``g_engine[0].u_split.u_pipe_gate.u_icg_copy29/ENA``). The repair works on the worst endpoint only
  (REPAIR_TNS_PERCENT = 0, two passes) and made 457 swaps to faster cells,
* gave the 11,549 nets on its 13,926 new or resized cells new guides by an incremental global route,
* and removed the wires of all 222,690 other routed signal nets.

The worst setup path runs from ``g_engine[1].u_split.result_multiple`` (clock at 528.6 ps) through about 1.2 ns of
enable logic to the enable of a gate copy whose clock arrives at 382.0 ps, 147 ps before the launching register's.

The route after repair
----------------------

The route on the guides started at 01:33 with every signal net unrouted, as the routed stage had. It read
2,459,053 guides (2,357,927 in the routed stage), so every net kept or got its guide, and it raised no DRT-1231.
It does not converge as the routed stage did:

=========== ============ ==================== =============== ============================
iteration   markers      routed stage's       minutes         CPU minutes a minute
=========== ============ ==================== =============== ============================
0           105,871      92,063               17.7            12.5
1           31,464       20,683               18.9            12.5
2           28,054       18,049               13.4            12.4
3           10,672       1,299                11.2            8.4
4           8,631        234                  7.2             4.2
5           7,688        57                   6.3             3.0
6           6,946        15                   5.5             2.8
7           6,627        3                    5.0             3.0
8           5,742        3                    7.1             2.6
9           5,062        0                    9.3             2.2
10          4,038                             12.7            1.6
11          3,263                             16.1            1.4
12          3,033                             18.7            1.4
13          2,941                             26.3            1.2
=========== ============ ==================== =============== ============================

From the fourth iteration on, the markers fall by 10 to 20% an iteration while each iteration takes longer and
runs on fewer threads: the remaining markers sit in a few regions that one worker each takes minutes to search.
After iteration 11 they were 1,027 on M2 and V2, 1,119 on M3 and V3, 675 on M4 and V4, 433 above and 9 on M1, mostly
end-of-line keep-outs, shorts and cut spacing. Their places are written only at the end of the route, so they are
not known yet.

The placement density does not explain it. In 5 um bins, the densest bins of the repaired database hold 85 to 90%
cell area, against 84 to 89% in the same bins of the routed stage, which routed clean; the hold buffers add a few
cells to each (``flow/trials/cell_density.py`` on both databases).

At this pace the six iterations left of the 20 allowed would have taken well over two more hours, beyond the
session in which the run was started, so the run was stopped at 04:44 in iteration 14. The route wrote no database
and no marker report. The final views, the GDS and ``signoff run`` of this build did not run, and the baseline
(``runs/signoff_baseline.rst``) stays the only sign-off judgement.

Next steps
----------

* Find the places of the markers, from a route allowed to end or from a marker report written between
  iterations, and compare them with the port buffers added at their pins, the new hold buffers and the new guides.
* Repair hold before the first detailed route, on global-route parasitics, so that the repair after routing is
  small. The tree stage's repair, with 21,317 buffers for 17,520 failing endpoints, left -140 ps; the repair after routing, on extracted
  parasitics, reached -2.7 ps with 10,122 buffers.
* Setup is set by the split engines' gate-copy enables, about 1.2 ns of logic into gates clocked 147 ps early.
