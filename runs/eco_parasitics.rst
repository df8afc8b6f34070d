Parasitics of new nets in the repair after routing
==================================================

The sign-off run of the last full build (``runs/make_signoff_full.rst``) found 2,637 pins over their slew limit at
SS, the worst at the inputs of the port buffers that the repair stage puts at the pins (814 ps at
``eco_port_buffer_13854490/A``, which carries ``scan_out[11]``). The repair reads the extracted parasitics of the
routed database, and a net that it creates has none, so OpenSTA judged such nets without wires (EST-0027, three times
in that run's log) and repair left them unbuffered.

Fix
---

``flow/eco.tcl`` estimates every net from the placement before it reads the extracted parasitics. The extracted
values replace the estimate wherever they exist, and nets made later get an estimate. A probe on the routed database
(``6_2_routed.odb`` of that build) read the same worst setup and hold slack with and without the estimate (-377.37
and -79.11 ps), so extracted nets keep their values. A buffer inserted on the ``sq_valid`` net at the die's south-west corner
showed 1,565 ps at its input with the estimate, and did not appear among the slew violators without it.

Trial
-----

The repair stage ran again on that build's routed database, with ``make THREADS=3 build/sntl/6_3_repaired.odb`` in a
clone of b6834fb. That clone also held a version of the stage that removes only the wires of changed nets, which does
not change the repair. From ``6_3_eco.log``:

=============================================== ============ ============
figure                                          before       after
=============================================== ============ ============
EST-0027 warnings                               3            0
slew buffers                                    2,555        2,659
nets given slew buffers                         1,833        1,814
cells resized for slew                          632          583
hold buffers                                    2,646        1,183
hold after repair, ps                           +4.77        +4.77
setup after repair, ps                          -330.84      -208.92
setup TNS after repair, ns                      -745.2       -249.0
failing setup endpoints after repair            4,252        3,113
new or resized cells                            6,486        6,279
=============================================== ============ ============

These are the repair's own figures, before the route after repair. The route, extraction and sign-off have not run
on this repair, and the slew at the port buffers' inputs after it was not read.

Route after repair, keeping untouched wires
-------------------------------------------

The stage after the repair removes every signal wire and routes the whole block again (121 minutes and 2,613 markers
left at its bound in the last build). A version that removes only the wires of the nets on new, resized or rewired
cells (5,860 nets here, with about 237,000 keeping their wires) and retries on DRT-1231 with the named nets unrouted
was tried on this repair, in the same clone, with 12 threads. It is not in the flow.

=========== ======================== ========================
iteration   whole block again        untouched wires kept
=========== ======================== ========================
0           103,230 in 23.2 min      60,846 in 20.7 min
1           27,920 in 24.5 min       14,806 in 16.0 min
2           25,586 in 17.0 min       stopped at 40%
=========== ======================== ========================

The first column is the last build's route after its own repair, the second the route after the repair above, so
the two start from different repairs. No DRT-1231 occurred. The route was stopped in its third iteration, at 40% with 13,974
markers counted, to end the session, so whether it ends clean, and in how long, is not known.

Second trial, on the new tree and grid
--------------------------------------

The same version of the stage (repair with the estimate, then a route of the nets that lost their wires, retried
after DRT-1231 with the named pin's net unrouted as well) ran on the routed database of
``runs/routed_trial_halos_grid.rst`` (the tree with the lifted halos and the M5 straps at 5.4 um), at 12 threads, with
no iteration bound on the route. From ``6_3_eco.log`` and ``6_3_route_*.log`` of that trial:

=============================================== ==========================================
figure                                          value
=============================================== ==========================================
port buffers at their pins                      169 (557 ports beside macros left)
slew: violations, cells resized, buffers        1,875; 675; 2,664 in 1,866 nets
hold: endpoints, WNS before and after, buffers  1,629; -7.9 and +5.7 ps; 1,545
setup: WNS before and after                     -406.9 and -194.5 ps (pipe-gate enables)
setup: failing endpoints before and after       3,165 and 2,753 (206 cells resized, 203 of them in Vt)
new or resized cells                            5,257
nets whose wires were removed                   5,016; 11,540 signal nets left to route
repair stage                                    32 minutes
=============================================== ==========================================

The route did not end. Both attempts stopped with DRT-1231 at the start of their third iteration, on a scan pin of a
flop that the repair did not touch:

======== ================================= =============================================== =============
attempt  markers after iterations 0 and 1  stopped on                                      minutes
======== ================================= =============================================== =============
1        63,406 (21.3 min), 17,822 (17.6)   ``g_engine[1].u_split.result_last`` pin SE      45
2        63,464 (22.1 min), 17,492 (18.4)   ``u_sq_out.stage[141]`` pin SI                  47
======== ================================= =============================================== =============

The third attempt was stopped. Each attempt starts the route again from the repaired database, so every DRT-1231
costs about 45 minutes, more than the route of the whole block saves per iteration. The stage therefore keeps
removing every signal wire and routing the whole block on its guides. The named pins are a scan enable and a scan
input, on nets that the repair had not changed (each still had its wires when the next attempt removed them); why
their access points are lost only in the third iteration was not found. A setup repair over all failing endpoints
(``-repair_tns 100``) was also tried on that routed database, to see what it costs: it stopped with RSZ-0074 (no
tree from the global routes for one net) before its first progress line, and was not pursued.
