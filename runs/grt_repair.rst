Repair at global route, and a route after repair of the changed nets only
=========================================================================

Until this run the flow repaired setup only at placement and after detailed routing, and the repair after routing
changed so many cells (5,257 on the routed trial of ``runs/eco_parasitics.rst``) that the route after it had to
redo the whole block: 121 to 155 minutes, the longest stage of the flow, and one reason why a whole ``make signoff``
does not fit one working session. Two changes aim at a small repair after routing, and so at a short route after it:

* The global route stage (``flow/route_global.tcl``) now repairs slew, hold and setup on the global routes'
  parasitics before the detailed route, legalizes the changed cells and routes their nets incrementally.
* The stage after routing (``flow/eco.tcl``, ``flow/route_eco.tcl``) removes the wires of the changed nets only and
  routes those; an attempt that stops with DRT-1231 is started again with the named pins' nets unrouted as well, and
  after three such attempts the whole block is routed again on its guides, as before.

The run: a clone of 7e9a745 whose build started from the tree-stage database of ``runs/pipe_gate_enable.rst``
(RTL 2bfbf0e, the same content hashes up to ``5_cts.odb``), at 12 threads, ``make route`` and then ``make eco``.

Repair on global-route parasitics
---------------------------------

With the global routes as the resizer's parasitic source, every inserted buffer made the global router route the
whole grid again (``GlobalRouter::updateDirtyRoutes``, from ``EstimateParasitics::ensureWireParasitic``, seen in a
stack sample): ``repair_design`` had not finished after 27 minutes, inside or outside incremental routing, and was
stopped. The stage therefore writes the global routes' estimate to SPEF (``estimate_parasitics -global_routing
-spef_file``, one file a corner) and reads it back over a placement estimate, as the repair after routing does with
extracted parasitics. A first version that opened the incremental route only after the repairs crashed in
``GlobalRouter::addDirtyNet`` during legalization (a net that the repair had made); the incremental route now opens
before the repairs.

Figures from ``6_1_grt.log`` and ``reports/6_1_slack*.rpt`` (func, SS; the slack before repair is on the global
routes' estimate, the slack after on a new estimate of the legalized and rerouted database):

=============================================== =====================================================
figure                                          value
=============================================== =====================================================
WNS before and after, ps                        -330.05 and -217.48
TNS before and after, ns                        -201.1 and -80.8
hold WNS before and after, ps                   -18.86 and -0.80
slew: violations, cells resized, buffers        1,442; 708; 2,260 in 1,431 nets
hold: failing endpoints, buffers                1,154; 46
setup: failing endpoints before and after       3,184 and 1,221 (on the read-back estimate)
setup: cells resized                            536 (531 of them in Vt)
cells added                                     3,399
overflow                                        0 on every layer
stage time                                      42 minutes (of which global route 8 and pin access about 4)
=============================================== =====================================================

The worst path after repair is the input ``sq_ready`` into the copies of the ``sq_out`` output gate: the port's
budget leaves 556 ps, the gate copies are clocked 240 to 277 ps before the mean leaf arrival (348.5 and 386.1 ps
against 625.7 ps), and the enable logic with its fanout to the copies takes about 420 ps.

Legalization undid the tree stage's mirroring
----------------------------------------------

This version legalized every cell after the repair. ``detailed_placement`` sets each cell to its row's orientation,
so the tree stage's ``optimize_mirroring`` was undone: on ``5_cts.odb`` 50,611 cells are MY and 51,139 R180, on
``6_1_grt.odb`` 1,700 and 1,692 (count by an odb script over both databases). The legalizer reported 5% more
half-perimeter wire length, and the electrical report after the stage lists 8,287 slew violations on the new
global-route estimate (median slew 103.7 ps against a limit of 100 ps; 719 at the tree stage on a placement
estimate). The detailed route of this run went on with that database. The stage now locks the cells that the
repair left alone around legalization, as the repair after routing does, so that only new and resized cells move;
that version was run separately up to the end of the global route stage (below).

The stage with the cells locked, run alone in another clone of the same build at one thread (``make grt``, 55
minutes), against the version that legalized every cell:

=============================================== ================== ==================
figure (func, SS, after the stage)              every cell legal-  repaired cells
                                                ized (this run)    only
=============================================== ================== ==================
WNS, ps                                         -217.48            -212.53
TNS, ns                                         -80.8              -59.1
hold WNS, ps                                    -0.80              -2.40
half-perimeter wire length after legalization   +5%                +0%
average / largest displacement, um              0.3 / 29.1         0.0 / 29.1
slew violations on the global-route estimate    8,287              7,140
=============================================== ================== ==================

Of the 7,140 slew violations left, 4,883 are scan-enable inputs (``SE``), mostly a few picoseconds over the
100 ps limit (101 to 106 ps). The repair saw only 1,442 violations on the read-back estimate, which therefore reads
slews a few percent lower than the global routes' own estimate on these long, many-pin nets.

A slew margin at global route, not kept
---------------------------------------

A third clone ran the stage with ``repair_design -slew_margin 10`` (otherwise as the locked version), to close the
gap between the two estimates. On the read-back estimate its repair found 3,504 slew violations, resized 2,008
cells and inserted 4,501 buffers in 2,739 nets; hold repair then stopped at -9.8 ps, and setup repair ended at
-240.3 ps with 1,464 failing endpoints (-214.7 ps and 1,221 without the margin); 5,669 cells were added in all. Its
reports after the stage were not written (the clone's build lacked the reports folder that the tree stage creates),
so its slews on the global routes' estimate are not known. It costs setup and doubles the added cells, and is not
kept.

Detailed route
--------------

The detailed route of this run (``6_2_routed.log``, 12 threads) ended with no violation after 10 iterations and
2,151,377 um of wire, in 127 minutes (21.8 hours of processor time), against 81 minutes (14.2 hours) in the last
full build (``runs/make_signoff_full.rst``) and 108 minutes (15.7 hours) on the routed trial of the new tree and grid
(``runs/routed_trial_halos_grid.rst``). The cause was not separated: this database has the unmirrored cells (+5% wire
length at legalization) and 3,399 more cells, and three other runs of one to two threads shared the 15 cores during
the first hour.

=========== =============== =============================== ====================
iteration   this run        routed trial, new tree and grid last full build
=========== =============== =============================== ====================
0           105,046         95,610                          93,112
1           26,002          23,304                          20,385
2           24,073          20,336                          18,226
3           1,645           1,146                           1,343
4           310             205                             208
9           0               4                               1
last        0 at 9          0 at 11                         0 at 11
=========== =============== =============================== ====================

Repair after routing
--------------------

On the extracted routed database (``reports/6_3_slack_before_eco.rpt``, func, SS) setup read -195.99 ps and TNS
-101.3 ns, and hold -2.49 ps: better than the stage's own figures on the global-route estimate (-217.48 ps), and
against -406.9 ps and -7.9 ps on the routed trial of the new tree and grid, which had no repair at global route.
The repair after routing (``6_3_eco.log``), against the same repair on that trial (``runs/eco_parasitics.rst``):

=============================================== ========================= =========================
figure                                          this run                  routed trial, new tree
=============================================== ========================= =========================
port buffers at their pins                      156                       169
slew: cells resized, buffers                    444; 2,104 in 1,566 nets  675; 2,664 in 1,866 nets
hold: endpoints, WNS after, buffers             601; +11.2 ps; 385         1,629; +5.7 ps; 1,545
setup: WNS before and after, ps                 -195.99 and -174.5        -406.9 and -194.5
setup: failing endpoints after                  1,570                     2,753
new or resized cells                            3,533                     5,257
nets whose wires were removed                   3,476                     5,016
=============================================== ========================= =========================

Route of the changed nets after repair
--------------------------------------

The trial version of the route after repair (the changed nets' wires removed, every other wire kept, retried after
DRT-1231 with the named pins' nets unrouted too, and the whole block routed again after three such attempts) ran at
12 threads on that repaired database:

======== =============================================================== ==================================
attempt  result                                                          minutes
======== =============================================================== ==================================
1        stopped with DRT-1231 at 40% of its first iteration, on the      about 20
         scan-enable pins (``SE``) of ``u_parser.beat_data[259]``,
         ``u_cid_list.free_map[178]`` and one more unchanged flop
2        nets ``net58946`` and ``net25531`` unrouted as well; first        about 31 to the end of iteration 0
         iteration ended with 49,917 markers (63,406 on the trial of
         ``runs/eco_parasitics.rst``, 105,046 in this run's whole-block
         route); stopped by hand in its second iteration to end the
         session's runs
======== =============================================================== ==================================

This time DRT-1231 came in the first iteration, not the third, and on pins of nets that the repair had changed (the
slew repair rebuffered scan-enable nets, whose wires were removed) rather than on untouched nets. The pins belong to
flops that the repair did not move; whether a new cell placed beside them covers their access points, or the router
computes access only for changed cells, was not found. The flow therefore still removes every signal wire after
repair and routes the whole block again on its guides; the trial scripts are not in the repository. This run has no
route after repair, no final layout and no sign-off run.

What the run shows
------------------

* Repair at global route takes about a third of the setup miss out before detailed routing (-407.1 to -196.0 ps on
  the extracted routed database, against the routed trial without it) and shrinks the repair after routing (3,533
  changed cells against 5,257); the detailed route still ended clean.
* The repair after routing is still dominated by slew repair (2,104 buffers), most of it on scan-enable nets that
  the global-route estimate and the extraction judge a few percent apart; it is not small enough to route
  incrementally without DRT-1231.
* The worst setup path after every stage of this run is ``sq_ready`` into the ``sq_out`` output gate's copies, an
  input with half the period as its budget into gates clocked about 260 ps before the leaves.
