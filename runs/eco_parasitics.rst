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
