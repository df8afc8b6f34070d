Sign-off of the routed trial of the new tree and grid, before repair
====================================================================

The routed database of ``runs/routed_trial_halos_grid.rst`` (RTL cb77732; the tree with the lifted halos, the core
M5 straps at 5.4 um; clean after 12 iterations of detailed routing) went through fill and GDS (``flow/finish.tcl``
and ``flow/gds.py`` of 4cc8072) and then ``signoff run signoff/sntl.toml -j 12`` from a clone of 4cc8072, with the
project's own checks run beside it. The repair after routing and its route were left out, because the route that
keeps untouched wires did not end (``runs/eco_parasitics.rst``) and the whole-block route takes about two hours. So
this judges the tree, the grid, the clean route and the testbench fix, and its timing and slew figures are those of
a layout that the repair has not touched. It is a trial, not the flow's output, and the pending list keeps the last
full build's figures except where noted.

Results
-------

=============== ================================================================================================
check           result
=============== ================================================================================================
gatesim         22 of 23 items pass, the 23rd being the stale pending row: the workload runs of both netlists
                pass since the testbench race was fixed in 1f7ad8f, so the row leaves pending
verdict         SIGNOFF FAIL, 17 passed; failed gatesim, routing, ir, drc and lvs, each only on its stale pending
                row; open size, rtl, slack, clocks, electrical and record (the run did not renew runs/signoff.csv)
routing         passes (its only failing item was the stale pending row)
drc             passes (its only failing item was the stale pending row)
lvs             passes (its only failing item was the stale pending row)
rtl             unchanged (the synthesized netlist here is still the widened one)
slack           setup func SS -407.1 ps (3,179 endpoints, TNS -203.5 ns), the pipe-gate enable, the same figure as
                the flow's own STA on this database; TT -18.7 ps (``sq_ready`` into the ``sq_out`` output gate);
                hold func FF -7.9 ps (45 endpoints at a context bank's write data); shift SS -65.4 ps, TT -35.7 ps,
                FF -31.5 ps at the ring handshake's synchronizers
electrical      14,460 pins over their slew limit at SS, worst 1,144 ps at ``scan_out[12]``: no port buffers
                and no slew repair after routing on this layout
size            166,450 cells against at most 150,000, as before
clocks          port skew passes at every corner (was 128.6 ps against 55.6 at SS); clock-pin slew at TT
                66.9 ps against 60 on 2 pins (``g_engine[0].u_split.pick_entry[4]``), was 196.8 ps on 48
ir              static drop VDD 1.50% (10.5 mV), VSS 2.39% (16.7 mV) at 127 mW over the 11 M9 pin shapes, against 3%
                (the last full build, with M5 straps at 10.8 um, read 3.27% and 3.25%); the row leaves pending
power, macros   pass
sdc, exceptions pass, as do constrained, corners, parasitics, crossings, equiv, structure, placement and grid
=============== ================================================================================================

Own checks on the same layout (``make signoff``'s scripts, run from a shell script that mirrors its recipe):

=============================== ===================================== =====================================
check                           this layout                           last full build
=============================== ===================================== =====================================
utilization                     60.25%, pass                          60.67%, pass
SLVT share                      11.39%, pass                          11.82%, pass
scan chains, shift              24 chains, 1,188 to 1,189; pass       pass
clock slew                      29 pins over 70 ps, worst 105.1 ps    92 pins, worst 342.7 ps
                                (``clkbuf_leaf_32_clk/A`` at SS)
clock trunk on M5 to M7         87.43% of 22,835.7 um, fail           88.42% of 25,256.6 um, fail
=============================== ===================================== =====================================

The sign-off run took 2 hours 38 minutes at ``-j 12`` (20:38 to 23:16), on a machine otherwise running one or two
small jobs: its six STA runs followed one another at about 8 minutes each, and each mode's SDC audit at SS took
about 26 minutes, so more cores did not shorten it against the 2 hours 40 minutes at ``-j 8`` of the last full
build.

The clock-slew script failed at first in the mirror, which ran it outside make and so without the Liberty lists
that make exports; it was run again through make (``THREADS=4``).

Verdict lines
-------------

The check lines of that run's output, in the order it printed them (excerpt of its log):

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 50 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  bench        15 of 15 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  crossings    7 of 7 items passed, 670 s
    FAIL  gatesim      22 of 23 items passed, 760 s
    FAIL  lvs          7 of 8 items passed, 1369 s
    PASS  placement    4 of 4 items passed, 1412 s
    PASS  grid         7 of 7 items passed, 1551 s
    FAIL  drc          3 of 4 items passed, 1668 s
    OPEN  rtl          3 of 6 items passed, 2076 s
    PASS  parasitics   3 of 3 items passed, 4337 s
    OPEN  electrical   7 of 13 items passed, 4337 s
    OPEN  slack        30 of 36 items passed, 4345 s
    PASS  corners      11 of 11 items passed, 4346 s
    PASS  exceptions   3 of 3 items passed, 7459 s
    PASS  constrained  19 of 19 items passed, 7460 s
    OPEN  clocks       14 of 16 items passed, 7460 s
    PASS  sdc          23 of 23 items passed, 7462 s
    PASS  power        4 of 4 items passed, 8147 s
    PASS  macros       19 of 19 items passed, 8498 s
    FAIL  ir           2 of 3 items passed, 8876 s
    FAIL  routing      5 of 6 items passed, 9409 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       19 of 24 items passed, 0 s
    SIGNOFF FAIL sntl (not signed off): 17 passed; failed: gatesim, routing, ir, drc, lvs; open: size, rtl, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, fault
