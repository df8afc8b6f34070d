Route after repair on the layout repaired at global route
=========================================================

The run of ``runs/grt_repair.rst`` (RTL 2bfbf0e, flow of 7e9a745 up to the repair after routing) stopped after that
repair, because the route of the changed nets alone met DRT-1231. This run took its repaired database on through the
flow's own route after repair, which routes the whole block again on its guides, then fill and GDS, and ran the
project's own checks and an extracted timing run on the final layout. The sign-off run was not started: it takes
about 2 h 40 min and would not have ended within the working session.

How it was run: a clone of 71b9a8f with a copy of that run's build. The repaired database of that run had kept the
wires of unchanged nets (its trial ``flow/eco.tcl`` differed from the committed one only in which wires it removed),
so a lead script removed every signal wire, as the committed ``flow/eco.tcl`` does, and ``make -o
build/sntl/6_3_repaired.odb final THREADS=14`` then ran the committed route after repair, fill and GDS. The route
shared the machine with other runs for most of its time (up to 20 threads on 15 cores).

The repair after routing (from ``runs/grt_repair.rst``)
-------------------------------------------------------

156 port buffers at their pins (541 ports beside macros left as they were), 444 cells resized and 2,104 buffers in
1,566 nets for slew, 385 hold buffers, 221 cells swapped in threshold voltage for setup: 3,533 new or resized cells
(5,257 on the routed trial of ``runs/routed_trial_halos_grid.rst``).

The route after repair
----------------------

Markers after each iteration (``6_3_route.log``; ``ECO_ROUTE_ITERATIONS`` = 10 gives iterations 0 to 10):

========= ========= ============
iteration markers   minutes
========= ========= ============
0         114,177   41.3
1         34,055    41.2
2         30,980    30.9
3         8,578     18.7
4         6,620     10.7
5         5,726     8.2
6         5,051     7.8
7         4,681     6.4
8         4,201     7.4
9         3,612     12.7
10        2,911     20.2
========= ========= ============

The stage took 3 h 26 min, against 127 minutes for the detailed route of the same block before the repair, which
reached no marker after its tenth iteration (1,645 after its fourth, against 8,578 here). It stopped at its bound with
2,911 markers (``reports/6_3_route_drc.rpt``): 1,411 end-of-line keep-outs, 667 shorts, 327 end-of-line spacings,
288 metal spacings, 187 cut spacings and 31 cut shorts, mostly on M2 to M4 (896 on M3, 872 on M2, 558 on M4). All but
ten lie in the window x 160 to 180 um, y 220 to 260 um: the same window as in the make signoff of 0350def
(``runs/make_signoff_full.rst``, 2,613 markers, RTL cb77732, another placement).

What is in that window, read from the databases before and after the repair (an odb script over both):

* 4,125 cells on the routed database at 59% cell area, mostly AO22, AO221, AO21 and AOI22 gates and buffers of the
  flat netlist. The windows beside it hold 15 to 35%, but the densest windows of the block hold 72 to 74% (20 x 40
  um windows, same script) and have no marker in the first route and at most the ten outside the window in this one,
  so cell area alone does not mark the window.
* The repair added 108 cells there (58 ``wire`` and 48 ``load_slew`` buffers, 2 hold buffers), resized 49 and moved
  26, a 1.4% change.
* The markers name 938 different nets; none stands out (at most 45 markers on one net, 63 on VDD).

The guides of the nets crossing the window (``odb`` guides of each net whose box overlaps the window, counted by
layer with a lead script) show what changed. The window carries far more traffic on M4 to M7 than a window of the
same size and greater cell density (x 80 to 100 um, y 120 to 160 um): 13,144 guide boxes there against 2,050. The
repair after routing opened an incremental global route in a session of its own, without the global route stage's
layer settings and capacity derating, and the 898 nets whose guides it changed in the window went from 5,470 to
2,919 boxes on M4 to M7. In the control window the same incremental route changed almost nothing.

================================== ======= ======= ======= ======= ======= =======
guide boxes in the window          M2      M3      M4      M5      M6      M7
================================== ======= ======= ======= ======= ======= =======
first route (``6_2_routed.odb``)   22,389  13,994  6,780   3,769   1,997   598
after repair, incremental route    23,176  13,967  5,683   3,096   1,571   522
after repair, new global route     22,540  13,833  6,528   3,597   1,804   523
================================== ======= ======= ======= ======= ======= =======

The last row is the repair stage as it now stands in ``flow/eco.tcl``: the same repair (3,533 new or resized cells,
run again on the same routed database at two threads), then every wire removed and a global route of the whole block
with the settings of ``flow/route_global.tcl`` (no overflow; M2 at 47.1% and M3 at 61.2% against 44.9% and 59.9% at
the global route stage; 10 minutes for the global route and one for pin access). Its guides in the window come back
near those of the first route, which routed without markers. Whether the route after repair now converges has not
been run.

The final layout
----------------

Own checks of ``make signoff``, run one by one on ``final.odb`` (lead script; the same commands and limits as the
target):

================================ ====== ===================================================================
check                            result figure
================================ ====== ===================================================================
``check_utilization.py``         pass   61.24% (252,444 cells of 32,284.0 um2, macros 21,201.0 um2)
``check_vt_share.py``            pass   SLVT 11.31% of cells
``check_scan_chains.py``         pass   24 chains of 1,188 to 1,189 flops (0.08%)
``check_scan_shift.py``          pass   2,427 bits through all 24 chains
``report_clock_trunks.py``       fail   85.85% of 24,839.6 um of trunk wire on M5 to M7, against 90%
================================ ====== ===================================================================

Timing on a new extraction of ``final.odb`` (``extract_parasitics`` as in ``flow/extract.tcl``), mode func, SS and
FF: setup -170.06 ps with TNS -45.6 ns over 1,459 endpoints, hold +10.07 ps with the scan enable held low or left
free. The make signoff of 0350def read -377.4 ps and TNS -817.6 ns on its routed stage before repair, and sign-off
read -266.1 ps on its final layout. The failing endpoints by register family, from ``report_checks -format end``:

=========================================================== ========= ========== ==========
endpoints                                                   failing   TNS        worst
=========================================================== ========= ========== ==========
``u_desc_store.write_data_queue[*][*]/D``                   876       -26.0 ns   -98.0 ps
``u_sq_out.sq_data[*]/D``                                   40        -3.8 ns    -130.4 ps
``u_desc_store.write_row_queue[*][*]/D``                    60        -1.7 ns    -84.2 ps
``u_regs.counter_value[*]/D``                               36        -1.5 ns    -95.7 ps
split engines' ``walk_start[*]/D``                          23        -1.5 ns    -85.0 ps
=========================================================== ========= ========== ==========

1,954 pins are over their slew limit (``report_check_types -max_slew``, worst of SS and FF), 327 of them over 150 ps; the worst are output ports
whose nets the repair left unbuffered (``scan_out[21]`` at 781.3 ps, ``sq_data[438]`` at 406.9 ps) and a few inner
nets (``_188080_/B2`` at 490.0 ps). The same report on the routed database before the repair listed 9,093.

``check_clock_slew.tcl`` (the clock-tree slew check of ``make signoff``, run through make for the kit's Liberty
files): 39 clock pins over 70 ps in each mode, 32 at SS and 7 at FF, worst 157.9 ps at the clock pin of
``u_merger.u_cid_bank[0].u_macro``, then 129.3 ps at a store register and 127.4 ps at the input of leaf buffer
``clkbuf_leaf_418_clk_regs``.

Not run on this layout: the sign-off run, the hand-off views and the four-state reset check.

.. image:: sntl_final_grt_repair.png

The window of the markers lies at the south mouth of the 41 um gap between the merger's context banks (x 123.0 to
161.4 um, from y 291.8 um up) and the ``sq_out`` banks (x 202.6 to 235.9 um, from y 277.2 um up), about 30 um south
of the context banks (macro boxes from the floorplan database).

A repair by threshold-voltage swaps alone (trial)
-------------------------------------------------

The kit's L, R and SL variants of a cell are meant to share size and pin shapes (the three LEF macros of BUFx4f,
compared line by line, differ only in their implant layers; other cells were not compared), so a repair that only
swaps variants needs no route after it. ``flow/trials/eco_vt_swap.tcl`` tried that on
the routed database before the repair (``6_2_routed.odb`` with its extracted SPEF), at one thread:

* Slew: the drivers of the violating pins' nets took their SLVT variant, in rounds until none was left to swap: 998
  drivers in the first round, one in the second. The violating pins went from 9,093 to 5,107; the rest are ports
  (which need a buffer at the pin) and the nets of 910 drivers that were SLVT already or have no SLVT variant. Setup
  TNS went from -101.3 to -96.6 ns, WNS (-196.0 ps) and hold (-2.49 ps) did not move.
* Setup: ``repair_timing -setup -sequence vt_swap`` crashed in its first move (signal 11 in
  ``rsz::VTSwapSpeedMove::doMove`` through ``odb::dbInst::swapMaster``) after three passes without a change. It was
  not run again, and whether the swaps of the slew step are what it tripped on is not known.

So swaps alone would leave more than half of the slew violations and all of the hold misses to a repair that adds
cells; they could only replace the route after repair if the stages before it leave no buffer to add.
