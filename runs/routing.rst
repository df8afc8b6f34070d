Routing of the frozen netlist
=============================

The C7 clock-tree database was routed with ``make OUT=build/c7 THREADS=12 grt`` and ``make OUT=build/c7 THREADS=14 route``.

First route: double-width trunk
-------------------------------

The global route at commit 7d922bf (adjustment 0.25 on M2 to M7, 20 congestion iterations) ended with no overflow on any layer. Pin access took 1 minute 12 seconds at 12 threads.

::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      1774251    778790    43.89%      0
   M3      2438490   1419438    58.21%      0
   M4      1846813    418525    22.66%      0
   M5      2041211    494447    24.22%      0
   M6      1571524    201705    12.83%      0
   M7      1489110     78603     5.28%      0
   Total  11161399   3391508    30.39%      0

The detailed route (peak 29.5 GB at 14 threads) went as follows.

========= ============ ==========
iteration violations   minutes
========= ============ ==========
0         104,806      16.0
1         30,180       14.7
2         28,860       10.4
3         6,651        5.9
4         3,822        3.9
5         2,805        3.2
6         2,350        3.2
========= ============ ==========

After iteration 6, 2,319 of the 2,350 markers were the kit's rect-only rule on M5, and 12 more on M6, all on the double-width clock trunk where its wide wires join vias and narrow stubs. No iteration removed them, and the router would have run 58 more iterations at about three minutes each, so the run was stopped and its database was not saved. The trunk now keeps the default width with double spacing, the rule is set in the global-route stage, and the detailed router stops after 20 iterations.

Second route: double-spacing trunk
----------------------------------

The global route at commit 0b342a0, with the trunk at double spacing and default width (716 trunk nets, 2,893 leaf nets), again ended with no overflow on any layer (M2 43.88%, M3 58.23%, M4 22.65%, M5 24.28%, M6 12.85%, M7 5.20%). The detailed route at 15 threads took 52 minutes 55 seconds (peak 30.1 GB) and ended clean.

========= ============ ==========
iteration violations   minutes
========= ============ ==========
0         90,360       16.3
1         19,739       16.4
2         16,860       11.7
3         1,010        5.7
4         123          1.2
5         28           0.6
6         3            0.3
7, 8      2            0.1
9         0            0.5
========= ============ ==========

Signal wire length is 1,963,535 um (M2 355,450, M3 823,946, M4 341,158, M5 283,744, M6 114,304, M7 44,933), with 2,625,317 vias, and nothing is routed above M7.

The trunk-layer report (``scripts/report_clock_trunks.py``) on the routed database finds 92.44% of the 22,031 um of trunk wire on M5 to M7 (M5 49.88%, M6 40.03%, M7 2.52%, M2 to M4 7.56%), above the 90% bound. Its trunk is every clock net whose loads are all clock buffers or gates, 969 nets, which includes the nets into the gate copies; the routing rule went on the 716 nets whose loads are all clock buffers.

Not checked here: the clock trunk's distance from the channel of the 512-bit ``sq_`` bus on the east side, which no script measures, and the layers of the leaf nets.
