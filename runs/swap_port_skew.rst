The swap stage's port skew step, and the constraints read again after the clock steps
=====================================================================================

The whole sign-off run of d1f8b67 (``runs/make_signoff_d1f8b67.rst``) left two clock misses that a change of cell
flavours can reach: port skew 59.6 ps at SS against 55.6 (two ``sq_out`` stage registers), and setup -19.8 ps from
``sq_ready`` into the ``sq_out`` data registers. This record covers the swap stage's new port skew step (a86821d),
the trials before it, and the sign-off timing checks of its layout.

Where the early registers sit
-----------------------------

In the flow's STA on the swap stage's database of the e57c680 build (late arrivals at SS, with the constraints'
derates), the registers of ``clk`` on paths from its data inputs or to its outputs, clock gates aside, are 1,005, with
a mean clock arrival of 514.4 ps. The earliest are ``u_sq_out.stage[410]`` and ``stage[666]`` at 449.8 ps, 64.6 ps
before the mean; the sign-off check reads 59.6 ps on its own list of 1,145 port registers. The two lists differ, so the
step keeps a margin of 10 ps under the specification's 5% of the period.

Both registers hang from the stage gate's copy 26. Its branch, those of copies 24 and 25 (95 stage registers in all)
and the output gate's copy 13 (30 data registers, the late-clock step's RVT branch, where the setup misses end) share
one leaf buffer, ``clkbuf_leaf_101_clk`` (BUFx8, SLVT).

``flow/trials/port_skew_rvt.tcl`` (four threads) gave the first buffers of copies 25 and 26 their RVT variant on that
database: the four earliest stage registers' clock came 11.1 ps later (449.8 to 460.9 ps), with setup -20.05 ps, TNS
-380.1 ps and hold +1.03 ps unchanged.

Three versions of the step
--------------------------

1. Walking up from each early register while every register below the clock cell was early, as the late-clock step
   does for its capture registers: no cell qualified, since the stage registers off the port paths share every branch
   with the two early ones. That version also counted clock gates as port registers (``u_icg_copy13`` at 378.6 ps);
   they are left out now. (Stage run from the routed database, six threads, stopped after the step.)
2. Counting only the port registers below a cell, with no hold check. On the swap stage's own output database of the
   d1f8b67 build: four cells to RVT (``clkbuf_leaf_101_clk``, copy 26's gate and two buffers), setup -20.05 to -3.84 ps,
   hold +1.03 to -4.64 ps; after reading the constraints again -5.49 ps, and +0.42 ps hold after the hold step. From the
   routed database, where the late-clock step's registers count too, the walk climbed to ``clkbuf_5_31_0_clk``,
   ``clkbuf_leaf_100_clk`` and two delay buffers: eight cells and a hold miss of 69.55 ps, so the run was stopped.
3. The committed step (``VT_SWAP_PORT_SKEW``, ``_PCT`` = 5, ``_MARGIN_PS`` = 10): the same walk, then the swaps from the
   smallest branch up, each kept only while hold stays at or above the lower of its figure before the step and minus
   the hold guard (10 ps), which the hold step can take back; all are undone if setup gets worse.

After the clock steps the stage reads the constraints and the parasitics again, since each port budget takes its
reference register (nearest the mean clock arrival) when the constraints are read. In the run of version 1 this took
the session's setup figure after the late clock from -36.08 ps to -21.53 ps, close to the -20.05 ps that a fresh
session had read on the layout of d1f8b67 (``runs/make_signoff_late_clock.rst``). The setup swaps then run again.

The stage
---------

The swap stage of a86821d on the routed database after the route after repair of the e57c680 build (the script run
from the project's root with the Makefile's settings, eight threads, 48 minutes, in a scratch folder), in its own STA:

============================ ========= ============ ========= ========================================================
step                         setup ps  TNS ps       hold ps   what it did
============================ ========= ============ ========= ========================================================
before                       -67.61    -11,521.2    -2.57
SLVT rounds                  -62.64    -1,891.8     -2.57     2,216 cells to SLVT over four rounds
late clock                   -36.08    -934.5       -15.46    14 clock cells to RVT, as in d1f8b67
port skew                    -19.87    -353.2       -15.43    4 to RVT: ``clkbuf_2_3__f_u_sq_out.stage_clk_copy26``,
                                                              ``clkbuf_0_u_sq_out.stage_clk_copy26``,
                                                              ``u_sq_out.u_stage_gate.u_icg_copy26``,
                                                              ``clkbuf_leaf_101_clk``; 4 put back for hold:
                                                              ``clkbuf_leaf_100_clk`` (hold -37.32 ps),
                                                              ``delaybuf_11_clk`` (-24.73), ``delaybuf_10_clk``
                                                              (-25.53), ``clkbuf_5_31_0_clk`` (-26.72)
constraints read again       -5.49     -10.0        -15.43
SLVT round and undo          -5.49     -19.2        -9.91     no cell to swap; 5 swaps undone for hold
slew                         -5.49     -19.2        -9.91     159 drivers to SLVT, 237 pins over the limit left
hold step                    -5.49     -19.2        +0.44     10 cells to a slower variant, 4 kept for setup
============================ ========= ============ ========= ========================================================

The port registers' earliest clock arrival went from 449.8 ps to 500.9 ps (``g_engine[1].u_split.queue[48]``), the
mean from 514.4 to 515.2 ps, so the earliest is 14.3 ps before the mean in this reading. Six setup misses are left,
all ``sq_ready`` into ``u_sq_out.sq_data`` (337, 338, 339, 347, 352, 363), from -5.5 to -0.9 ps. The same step run on
the d1f8b67 build's swapped database chose the same four cells and ended at setup -5.49 ps, TNS -10.0 ps, hold +0.42
ps.

Left as it is: the stage's list of port registers is its own reading, not the sign-off check's; the cells put back
for hold feed registers off the port paths whose hold the step does not trade against, and the last 5.5 ps need a
later clock above ``clkbuf_leaf_101_clk``, whose parent feeds hold-critical registers, or a shorter path from the pin.

Sign-off checks of the layout
-----------------------------

Fill and GDS ran on the stage's database (``flow/finish.tcl`` and the GDS script with the Makefile's settings, in the
same scratch folder); the GDS has 229 cells. The layout was judged by ``signoff run signoff/sntl.toml -D out=...``
with ``--only timing`` (``-j 8``, 93 minutes) and ``--only drc`` (``-j 2``, 65 minutes), each with its own ``--out``,
beside CI. drc ends SIGNOFF PARTIAL; timing ends SIGNOFF FAIL on the stale pending row below. No whole run has judged
this layout.

============= ====== ===========================================================================================
check         result figure
============= ====== ===========================================================================================
slack         open   setup -4.9 ps at SS in func, 6 of 60,288 endpoints, 15.5 ps in all, all ``sq_ready`` to
                     ``u_sq_out.sq_data`` (from -19.8 ps, 34 endpoints, 372.3 ps); setup met at TT, FF and in
                     shift. Hold met at SS (+0.4 ps) and FF (+1.0 ps), but **-0.43 ps at TT** in both modes on one
                     endpoint, ``u_sq_out.stage[423]`` to ``u_sq_out.sq_data[366]/SI`` (a scan path): its capture
                     register is clocked through ``clkbuf_leaf_101_clk``, now RVT, and the flow's STA, which times
                     only the slow and the fast corner, reads it as met
electrical    open   slew: 237 pins at SS, 122 at TT, 96 at FF, as before
clocks        pass   port skew met at every corner: 54.1 ps at SS against 55.6, now on the late side
                     (``u_desc_store.dsr_address[5]`` at 526.8 ps against a mean of 472.7), 0 of 1,145 port
                     registers over (from 59.6 ps and 2); the check's items all pass, and it fails only on
                     the pending row ``sntl:clocks``, which nothing fails under any more and which is removed
parasitics,   pass
corners
sdc,          pass
constrained,
exceptions
drc           pass   on 183 of the die's 912 windows, as the check samples them
============= ====== ===========================================================================================

The hold miss at TT is new: the whole run of d1f8b67 met hold at every corner. The swap stage's hold step works at
the fast corner only, where this path keeps +1.0 ps or more; a hold margin at the fast corner, or the typical corner
in the stage's STA, is the fix, and neither is made. Own checks on this layout, run by hand: SLVT share 12.17% (30,582
of 251,202 cells, pass); clock-tree slew 19 pins over 70 ps, worst 86.6 ps at SS and 80.7 ps at FF in each mode,
unchanged (fail).
