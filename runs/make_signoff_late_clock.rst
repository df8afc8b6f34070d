Whole sign-off run with the swap stage's late clock, and its slew step
======================================================================

The build of ``runs/repair_sources_and_swaps.rst`` (RTL e57c680, clone ``sntl-n``) had been judged by every check in
groups, not in one run. This record covers its swap stage run again with two additions, one ``make signoff`` of that
layout with ``signoff run`` in full, and the sign-off timing, drc, power and ir checks of a second layout whose swap
stage also has a slew step.

The swap stage's late-clock step (5937e36)
------------------------------------------

Every setup miss that the SLVT swaps left ran from the input ``sq_ready`` into the ``sq_out`` data registers, which
are clocked well before the register that the port budget refers to. After its SLVT rounds the swap stage now walks
the clock path back from the capture register of each failing setup endpoint and gives every clock cell whose
registers are all such capture registers its RVT variant (``VT_SWAP_LATE_CLOCK``, on by default), runs the setup
swaps again and then the hold step. The kit's flavours of a cell share one abstract, so no route follows.

In the stage's own STA, at 14 threads in ``sntl-n`` (the same figures as a trial at four threads in a scratch folder):

=============================== ========= ============ ========= ===============================================
step                            setup ps  TNS ps       hold ps   what it did
=============================== ========= ============ ========= ===============================================
before                          -67.61    -11,521.2    -2.57     routed database after the route after repair
SLVT rounds                     -62.64    -1,891.8     -2.57     2,216 cells to SLVT over four rounds
late clock                      -36.08    -934.5       -15.46    36 capture registers; 14 clock cells feed only
                                                                 them (the ``sq_out`` output gate's copies 11 to
                                                                 13, their buffers, three delay buffers), all to
                                                                 RVT
SLVT round and undo             -36.08    -944.1       -9.94     no cell to swap; 2 swaps undone for hold
hold step                       -36.08    -944.1       +1.03     8 cells to a slower variant, 2 kept for setup
=============================== ========= ============ ========= ===============================================

The same database read afresh in a new session (the stage's script on its own output, in a scratch folder) gave
setup -20.05 ps and TNS -375.2 ps, with hold +1.03 ps: the session that swaps reads the late clock's gain as about
16 ps smaller than a fresh read does. A round trip of three of the swapped cells to SLVT and back, by ``swapMaster``
and by ``replace_cell``, left the fresh session's -20.05 ps unchanged, so lost parasitics are not the cause. The
constraints choose each port budget's reference register when they are read (``at_mean_arrival``: the register
whose clock arrival lies nearest the mean), and the swapping session read them before the late clock. On the
layout before it, the budget's reference was clocked at 528.5 ps (``runs/repair_sources_and_swaps.rst``); read
afresh after it, the reference is ``u_desc_store.write_data_queue[0][297]`` at 512.2 ps, 16.3 ps earlier, within
0.3 ps of the 16.0 ps between the two readings. Sign-off reads the layout afresh, and its setup figure below equals
the fresh one within 0.3 ps. The stage does not read the constraints again after the late clock, so its later
rounds and the hold step worked against the earlier reference.

The build and the whole sign-off run
------------------------------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in ``sntl-n`` at 5937e36: every stage up to the route after
repair was current and not run again; the swap stage (database written at 00:05), fill and GDS (00:11) ran, and then ``signoff run signoff/sntl.toml`` in full, with the project's own checks beside it.
The sign-off run took 2 h 32 min (its last check, routing, at 9,135 s).

Verdict: **SIGNOFF FAIL** (not signed off): 23 passed; failed: record; open: size, slack, clocks, electrical; not
applicable: lock, frozen, antenna, rebuilt, levels, faults.

================ ======= ===============================================================================================
check            result  figure or reason
================ ======= ===============================================================================================
size             open    166,260 cells without buffers and ties against at most 150,000 (the pending row's figure)
slack            open    setup -19.8 ps at SS in func, 34 of 60,288 endpoints, 372.4 ps in all, all ``sq_ready`` to
                         ``u_sq_out.sq_data``; 35 of 36 items pass: setup at TT and FF and in shift, and hold at every
                         corner in both modes (worst +1.0 ps at FF, the descriptor store's write queue into bank 0)
electrical       open    slew: 452 pins over 100 ps at SS, 138 at TT and 99 at FF, in each mode; worst 416 ps at
                         ``_274146_/A2``
clocks           open    port skew 59.6 ps at SS in func against 55.6: ``u_sq_out.stage[410]`` clocked at 413 ps against
                         a mean of 472.6; 2 of 1,145 port registers over (32 before the late clock); 15 of 16 items pass
record           fail    "nothing fails under the pending row sntl:record: remove the row"; the run wrote 22 figures to
                         ``runs/signoff.csv``, which now holds them, and the row is removed
bench, design,   pass    bench 3.998 cycles a request, 1.999 a fragment, 5.013 with cuts; coverage; mutants (26 of 30,
coverage,                20 of 20 in control, four survivors as the specification lists them); gatesim 22 of 22;
mutants,                 equiv; rtl (300 of 88,619 compare points rest on 20,000 random cycles, not a proof)
gatesim, equiv,
rtl
structure,       pass    crossings: shift mode not searched (the check's note), ``rst_n`` listed with a reason
crossings
drc, lvs,        pass    drc on 183 of 912 windows, 100,194 markers in 17 rules that the check does not judge; lvs by
routing          pass    tracing metal to the cells' pins (the kit has no LVS deck); routing
placement, grid, pass    power 127.85 mW at TT; ir static over the 11 M9 pin shapes of each rail
macros, power,
ir
parasitics,      pass
corners, sdc,
constrained,
exceptions,
goals
lock             n/a     "there is no ../shared/lock, so nothing was compared": the run was in a clone without the
                         locked copy beside it; ``signoff lock`` in the project's checkout passed (LOCK PASS)
================ ======= ===============================================================================================

Worst slack of each mode and corner, from the run's ``timing/MODE/CORNER`` reports (ns):

====== ====== ======== ======= ========================================================================================
mode   corner setup    hold    worst setup path; worst hold path
====== ====== ======== ======= ========================================================================================
func   SS     -0.0198  0.0135  ``sq_ready`` to ``u_sq_out.sq_data[347]``; ``u_sq_out.push_record[3]`` to
                               ``u_sq_out.sq_data[338]``
func   TT     0.0927   0.0075  ``sq_ready`` to ``u_sq_out.sq_data[347]``; ``u_sq_out.stage[426]`` to ``u_sq_out.sq_data[351]``
func   FF     0.1547   0.0010  ``sq_ready`` to ``u_sq_out.sq_data[347]``; ``u_desc_store.write_data_queue[1][414]`` to the descriptor store's bank 0 macro
shift  SS     0.4371   0.0135  ``ring_rst_n`` to ``u_ring_reset.sample``; as in func
shift  TT     0.6059   0.0075  ``rst_n`` to ``u_core_reset.sample``; as in func
shift  FF     0.6856   0.0010  ``rst_n`` to ``u_core_reset.sample``; as in func
====== ====== ======== ======= ========================================================================================

The failing path: the port budget's reference register (``u_desc_store.write_data_queue[0][297]``) is clocked at
512.2 ps, the capture register ``u_sq_out.sq_data[347]`` at 404.8 ps behind the RVT output gate copy 13, so 107 ps of
the budget go to skew (about 150 ps before the late clock); the input delay is 555.0 ps and the path from the pin
takes 417.6 ps through the repair stage's port buffer, two wire buffers, an input buffer and the load-select logic.

The project's own checks beside it: utilization 61.23% (pass), SLVT share 12.11% (pass), 24 scan chains of 1,187 to
1,188 flops (pass), shift through every chain (pass), clock-tree slew 19 pins over 70 ps in each mode, worst 86.6 ps
at SS at ``clkbuf_leaf_68_clk/Y`` (fail, unchanged: the late clock's RVT cells are not among them), clock trunk share
88.35% of 23,420.3 um on M5 to M7 (fail, unchanged), the hand-off views (pass) and the four-state reset check (pass).
``make signoff`` therefore ended with an error.

The layout picture is ``sntl_final_5fd31c2.png``: the swap stage changes only cell flavours, and the picture that
this build wrote is the same file byte for byte (same MD5).

The swap stage's slew step (341184b), judged by check groups
------------------------------------------------------------

``flow/trials/slew_vt.tcl`` gave the driver of each net with a pin over the 100 ps limit its SLVT variant, under the
stage's 10 ps hold guard, on the database above (own STA, three threads): one round swapped 159 of 199 drivers (40
were SLVT already, clock cells or without a variant) and took the pins over the limit from 452 to 237, with setup
-20.05 ps and hold +1.03 ps unchanged; a second round had nothing to swap. The swap stage now has this step before its
hold step (``VT_SWAP_SLEW``, on by default).

A second clone, ``sntl-o`` at 341184b, with a copy of ``sntl-n``'s stage files, ran the swap stage (six threads; the
slew step swapped 159 drivers and left 237 pins over the limit in the stage's own STA, with the other figures as
above) and the fill and GDS. Its layout was judged only by ``signoff run signoff/sntl.toml -D out=build/sntl --only``
timing (``-j 3``), drc (``-j 2``) and power,ir (``-j 1``, after ``make vectors``; a first try without the vectors
ended in ERROR), each with its own ``--out``, beside the whole run above; each ends SIGNOFF PARTIAL:

============= ====== ===========================================================================================
check         result figure
============= ====== ===========================================================================================
electrical    open   slew: 237 pins over 100 ps at SS, 122 at TT and 96 at FF (from 452, 138 and 99); worst 406 ps
slack         open   setup -19.8 ps at SS in func, 34 endpoints, 372.3 ps in all; hold +1.0 ps
clocks        open   port skew 59.6 ps against 55.6, as above
sdc,          pass
constrained,
exceptions,
parasitics,
corners
drc           pass
power, ir     pass   power 127.86 mW at TT
============= ====== ===========================================================================================

SLVT share 12.18% and utilization 61.23% (own checks, pass). The other checks were not run on this layout; the
clock-tree slew and trunk checks would read as above, since the step leaves clock cells alone. No whole run has
judged it.

What is left
------------

* Setup: 107 ps of skew between the ``sq_out`` data registers and the port budget's reference costs 19.8 ps of
  setup. The output gate's copies and their buffers are RVT now; a later clock needs a delay buffer on their branch
  (a route), or a shorter path from the pin.
* Port skew: two ``sq_out.stage`` registers, whose own branch the late-clock step does not touch (their setup passes).
* Slew: 237 pins with the slew step; the rest are drivers that are SLVT already or long nets that need a buffer.
* The swap stage should read the constraints again after the late clock, so that its later rounds see the budgets
  that sign-off sees.
