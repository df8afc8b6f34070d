Repair after routing
====================

The repair stage (``flow/eco.tcl``, run by ``make OUT=build/c7 THREADS=6 eco`` at commit d071105) reads the routed C7 database with the parasitics extracted by ``flow/extract.tcl`` (the kit's RC rules, one set for both corners). Before repair it measured, in mode func: setup -357.2 ps at SS and hold -182.7 ps, the same worst figures as the sign-off baseline.

The stage then made these changes:

* It added a buffer at the pin of 168 ports whose buffer stood more than 20 um away. It left 558 ports beside macros, where no row reaches the pin.
* Slew repair found 1,809 violations. It resized 663 cells and inserted 2,548 buffers on 1,805 nets.
* Hold repair found 5,057 endpoints and inserted 12,937 hold buffers (1.8% of the area). It ended at -12.2 ps, TNS -131.6 ps, with RSZ-0064.
* Setup repair, bounded to 10 moves, swapped the threshold flavour of 609 cells. It ended at -162.8 ps, TNS -121.8 ns, with 1,584 failing endpoints. The worst is still a clock-gate copy's enable.
* 16,914 cells were new or resized. The wires of the 12,966 nets on them were removed for the incremental route.

These figures are the repairer's own, on the extracted parasitics and before the changed nets were routed again. They were not measured on a routed result.

The incremental detailed route did not finish. The first attempt was killed by the kernel's out-of-memory handler 3 minutes into its first iteration, at 25.5 GB. The sign-off run was holding about 20 GB beside it at the time. The second attempt was stopped before its detailed route for the same reason, so that the sign-off run could finish. So no routed database with the repair exists, and the baseline sign-off run is on the layout without it.

The stage needs about 30 GB during the detailed route and must run alone on this machine.
