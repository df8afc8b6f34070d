Grid vias outside their metal, and gaps at short edges
======================================================

The final layout of RTL 95189c3 (flow of cc9b7b6) had V7 cuts outside M7 and M8 (rule V7.AUX.1) at
(134.358, 290.754), (134.670, 290.754) and (156.114, 290.754) um, among others, where the sign-off's drc had passed:
on a die of this size that check runs the kit's deck on a sample of the 10 um windows, and its default draw held
none of these places (``--seed 114`` draws one over the first). This record gives the cause, the change to the grid
stage, a new check of the gaps at short edges that the kit's deck misses in part, and the rebuilt layout.

Cause
-----

The grid stage of the same flow, run again on the same floorplan (``make pdn`` at eight threads, in a new build
folder), was read with an OpenROAD script over every special wire and via. The core grid's M7 straps at
x = 134.320 um and x = 155.920 um stop at y = 290.780 um, short of the halo of the merger's context bank macros above them (their lower
edge at y = 291.840 um), and the VDD strap of
the M8 mesh spans y = 290.760 to 292.360 um, so each strap end lies 20 nm inside the M8 strap. pdngen placed two
via arrays on each of the two slivers (``via7_8_544_20_1_7`` and ``via7_8_544_8_1_7``, whose M8 pads are 20 and
8 nm tall around 32 nm cuts): 28 cuts, at x = 134.342 to 134.842 um and 155.942 to 156.442 um, stood 6 to 12 nm
outside M8, and those of the 20 nm arrays 6 nm beyond the M7 strap's end.

Change
------

After pdngen, the grid stage (``flow/pdn.tcl``) removes each via array with a cut outside its own pads on the layer
below or above, prints each removal by layer, and then runs ``check_power_grid`` on both supplies as before. On
this floorplan it removes the four V7 arrays (28 cuts) and nothing else, and both supplies stay connected
(PSM-0040 for VDD and VSS). A count of every cut of the grid's 3_pdn.odb against the merged metal of its own net
on the layer below and above, made outside the flow with KLayout's region operations, found none outside
(6,203,466 cut boxes on V1 to V8); on the grid before the change the same count had found the 28.

No later stage builds or edits the grid (``global_connect`` only ties pins), and signals route on M2 to M7, so no
signal via reaches V7 or above.

Gaps at short edges
-------------------

``scripts/check_short_gaps.py`` measures, on the whole die, every pair of facing edges on M2, M3, M8 and M9,
classed by the lengths of its two edges, against the design rule manual's spacings: on M2 and M3 (the M1 section,
which holds for M2 and M3) tip-to-side 25 nm (one edge at most 36 nm, the other longer), tip-to-tip 27 nm (both 24
to 36 nm) and 31 nm (both under 24 nm, or one of each), corner-to-corner 20 nm; on M8 and M9 tip-to-side 43 nm
(one edge under 80 nm, the other longer), tip-to-tip 46 nm (both under 80 nm) and 60 nm where one edge is 60 to
80 nm long. Its self-test (in ``make ci``) builds a layout with one gap below each of eight of these rules, all of
which it finds, and the same layout with each gap at its rule, which passes. On a GDS streamed from this flow's grid
stage (cells and grid, no signal routing) it passed: 45,352 M2 shapes, 115,752 M3 shapes, 1,252 M8 and 425 M9
shapes, no gap below a rule.

Grid pads at signal wires
-------------------------

On the first detailed route of the rebuilt layout (below), streamed to GDS outside the flow, the check found one class
below its rule: M3.S.2, tip-to-side, 10,492 gaps, every one of them 21.0 nm against 25 nm. On the final GDS of the
same build, after the route after repair and the swap stage, it finds 10,612, again all of 21.0 nm (the first at
x = 3.366 to 3.387 um, y = 2.413 to 2.447 um); M2, the other M3 classes, M8 and M9 pass on both. Each gap lies
between a signal M3 wire and an M3 pad of the grid's via stacks from M2 to M5, at a rail under an M5 strap: the pad is
90 nm wide and 34 nm tall, so its two 34 nm sides count as short edges, and the router, whose technology LEF asks
18 nm of any M3 side, placed signal wires on the next track 21 nm away. These gaps are open (``make signoff`` fails
its short-gap check on them).

A trial final stage (dc10198, ``flow/grid_pads.tcl``) made each of these pads 38 nm tall about its centre on the
routed database, before fill: 38,584 pads, both supplies connected, and the short-gap check passed on its GDS
(3,728,905 M2 shapes, 3,119,050 M3, 1,252 M8, 425 M9, no gap below a rule). The sign-off's routing check, which runs
the router's checker with the technology LEF's rules, then reported LEF58 EOLKEEPOUT markers on M3 at signal wire ends
above and below the pads (750 of the 1,089 keep-out markers in the reports of its first 15 tile runs named VDD or VSS;
a marker can stand in more than one report): the router had kept those ends 32 nm from the 34 nm pads, against a
keep-out of 31 nm ahead of an end of line, and the 2 nm growth brought a corner of the pad inside it, for example at
(154.587, 183.821) um, the end of net ``_127215_``. The trial run was stopped there and the flow draws the pads as
pdngen makes them (c196551). A pad drawn 37 nm tall or more by the grid stage, before the route, lets the router keep
its ends clear of it; that needs the chain from the grid stage on (about 5.5 hours here) and was not built.

Rebuilt layout
--------------

The flow of f02bbbc rebuilt the layout of RTL 95189c3 from synthesis (``make final`` at 14 threads, the third build of
this RTL; the grid stage is the only changed stage, and every later stage ran again on its result). The final stage
of c196551 is that of f02bbbc.

=============================================  ==================================================================
stage (RTL 95189c3, third build)               figures
=============================================  ==================================================================
placed, setup WNS / TNS, hold                  -125.71 ps / -101.46 ns, +9.33 ps (the second build's, to the digit)
global route                                   overflow 0 on every layer; the repair added 4,223 cells
detailed route                                 0 markers, 1 h 13 min, 2,054,621 um
route after repair                             0 markers, 1 h 14 min, 2,088,117 um, peak 31.4 GB
swap stage (its own STA at SS, TT and FF)      setup -80.69 ps before, -33.27 ps after the setup step (887 cells
                                               to SLVT), +2.64 ps and TNS 0 after the clock steps and the
                                               constraints read again; slew 682 pins over the limit, 499 after
                                               200 drivers to SLVT; hold -12.20 ps, -10.09 ps after 66 cells to
                                               slower flavours
final stage                                    fill, GDS of 231 cells
=============================================  ==================================================================

Its picture (``make signoff`` draws it) is byte for byte that of the second build, ``runs/sntl_final_95189c3.png``.

Over the final GDS with the grown pads, every via cut of V1 to V8 was counted against the merged metal below and
above it with KLayout's region operations, in a script outside the flow: none lies outside (6,855,903 V1 cuts,
1,638,894 V2, 471,374 V3, 219,512 V4, 46,099 V5, 60,525 V6, 117,635 V7, 77,224 V8); the pads change no cut. The
same count on the grid stage's GDS with one V7 cut added at (134.342, 290.740) um found that cut, 20 nm of it
outside M8.

The sign-off's drc on that GDS passed with ``--seed 114`` (whose windows hold the first of the former V7.AUX.1
places) and with seeds 2, 3 and 4, each on 183 of the die's 912 windows of 10 um (``make drc-seed``, three or four
jobs each, 39 to 48 minutes). On the final GDS, without the grown pads (its DEF is byte for byte the one from which
the pads were grown), it passed again with seed 114 (four jobs, 39 minutes) and with seed 2 (three jobs, 54 minutes).

Sign-off of the final layout
----------------------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran on the final layout of c196551, started at 05:02 UTC, both modes
at all three corners, with the project's own checks beside it.

It ended after 2 h 44 min of signoff run: **SIGNOFF OPEN**, 25 passed; open on their pending rows: size, slack,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record (``--record`` wrote 25 figures to
``runs/signoff.csv``). The checks:

=============  ======  ===============================================================================================
check          result  figures
=============  ======  ===============================================================================================
lock           pass    2 of 2
size           open    167,028 cells without buffers and ties against at most 150,000 (pending row)
design         pass    14 of 14
bench          pass    16 of 16
structure      pass    7 of 7
coverage       pass    3 of 3
mutants        pass    2 of 2
equiv          pass    6 of 6
placement      pass    4 of 4
gatesim        pass    24 of 24 (twelve runs on the synthesized and on the final netlist)
lvs            pass    7 of 7
drc            pass    3 of 3, on 183 of the 912 windows (default draw)
rtl            pass    7 of 7
crossings      pass    7 of 7
grid           pass    7 of 7
electrical     open    499 slew pins at SS, 243 at TT, 203 at FF in each mode, worst 427.2 ps at
                       ``load_slew18260/A`` (pending row)
parasitics     pass    3 of 3
slack          open    hold -10.4 ps at FF in both modes, 18 endpoints, 99.2 ps in all, ``cq_data[99]`` into
                       ``u_cq_in.bank_write_data[3]`` (pending row); setup worst +2.6 ps at SS in func
                       (``u_parser.sum_length[1]`` to ``u_parser.end_value[62]``), +109.5 ps at TT, +155.5 ps at FF
corners        pass    11 of 11
power          pass    4 of 4, 153.96 mW at TT
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         pass    16 of 16
sdc            pass    23 of 23
ir             pass    2 of 2; VDD 1.85% (13.0 mV), VSS 2.39% (16.7 mV) of drop
macros         pass    19 of 19
routing        pass    5 of 5
goals          pass    2 of 2
=============  ======  ===============================================================================================

``make signoff`` exits with an error, since its own checks below fail.

Own checks in the same ``make signoff``: utilization 61.72% (256,159 cells of 32,703.0 um2), SLVT share 11.48%
(29,408 cells), scan chains (24 of 1,193 to 1,194 flops), scan shift through all 24 chains, the views and the
four-state reset check pass; the clock-tree slew fails with 62 pins over 70 ps in each mode (33 at SS, 29 at FF),
worst 111.7 ps at ``clkbuf_leaf_4_clk/A``, one of four leaf buffers 81 to 99 um (x plus y) from their branch buffer
``clkbuf_5_3_0_clk``; the clock trunk share fails at 88.19% of 23,983.1 um; and the short-gap check fails on the
10,612 M3 gaps above.

The trial run with the grown pads (``make signoff THREADS=11``, stopped after 2 h 35 min in its routing check) had
given the same results for every check that ended in both runs, with the same figures in the lines that its log
prints.
