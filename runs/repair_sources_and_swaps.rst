Sources of slew after the repair stage, and threshold-voltage swaps after the route
=====================================================================================

The build of ``runs/setup_repair_bound.rst`` (RTL e57c680, flow of 5fd31c2, stages up to the global route stage in
the clone ``sntl-n``) was taken through the detailed route, the repair stage, the route after repair, a new stage of
threshold-voltage swaps, fill and GDS. Before its repair stage ran, that stage was changed for the slew that the
final layout of e57c680 had left (d0d4912), and the swap stage was added before the fill (3c0905e).

Where the slew misses of the last final layout came from
--------------------------------------------------------

The own-extraction STA of the final layout of e57c680 (``runs/route_after_repair_e57c680.rst``) listed 2,262 pins
over the 100 ps signal limit at SS. ``flow/trials/slew_sources.py`` traced each pin's net back through buffers and
inverters to its source, on that ``final.odb`` and the STA's listing:

======================== ====== ==================================================================================
source of the net        pins   what was found
======================== ====== ==================================================================================
a tie cell               488    synthesis maps each constant to one tie cell for the whole block (``hilomap
                                -singleton``), and the placement's fanout trees buffer it to every load; the
                                worst, 396 ps, drives 23 write-data pins of the merger's CID banks (bits that the
                                RTL writes as zero). ``repair_design`` leaves a net driven by a constant alone: on
                                the global route stage's database, 473 of the 663 pins that it left over the limit
                                lay on such nets
an input port            136    nets from input ports, through their buffers
a logic cell             1,638
======================== ====== ==================================================================================

By pin, 209 of the 2,262 were output ports and 2,053 inner pins, of which 1,347 lay within 10% of the limit. The
repair stage put a buffer at an output port's pin only where the pin's point inside the core lay outside every macro
halo, and left the 547 ports beside macros without one; the worst pin was ``scan_out[21]``, 749.9 ps.

The clock-tree slew check's worst pins were SRAM clock pins (CID bank 0, 113.8 ps at SS against 70): the SRAMs'
clock pins sit on their top edges, inside the halos, and the tree's last buffer stood up to 80 um away.

The repair stage's new steps (d0d4912)
--------------------------------------

* Each constant's buffer tree is taken apart (``remove_buffers`` on the tree's buffers, except those that drive a
  port), and ``repair_tie_fanout`` gives every load a tie cell of its own beside it.
* A port whose pin lies beside a macro gets its buffer at the nearest point outside the macro's halo.
* An SRAM clock pin farther than 20 um from its driver gets a clock buffer (the tree's root buffer cell) at the
  nearest point outside the halo.
* ``repair_design -slew_margin 20`` (``ECO_SLEW_MARGIN_PERCENT``), since the route after repair routes every net
  again.

``flow/trials/eco_front.py`` writes these steps, as ``flow/eco.tcl`` has them, into a trial on the global route
stage's database of this build with placement estimates (no extracted SPEF exists for it), without the timing
repair, and ends with ``check_placement``. It was run once at two threads: pins over the slew limit went from 673 to
0 (the CID bank 0 SRAM clock pin, 123 ps before, included); 250 tree buffers removed and 940 tie cells made (938 low,
2 high); 670 port buffers (547 beside a halo; 46 ports had no free point nearer their pin than their driver); 7 SRAM
clock buffers; 8,194 new or resized cells, legalized with at most 42.5 um and on average 0.1 um of displacement.

Threshold-voltage swaps after the route (3c0905e)
-------------------------------------------------

The kit's L, R and SL variants of each of its 212 standard cells have the same LEF abstract except for their
implant layers: ``flow/trials/lef_vt_compare.py`` compares them with flavour names and implant layers taken out,
passes on the kit's three files, and fails on a copy with one pin rectangle moved by 1 nm. A swap between variants
therefore leaves every routed wire valid and needs no route after it. The new stage ``swap`` (``flow/eco_vt.tcl``)
reads the routed database after the route after repair with its extracted SPEF, and in rounds swaps every cell on the
failing setup paths (mode func) to its SLVT variant, where each of the cell's signal pins keeps 10 ps of hold slack
(``VT_SWAP_HOLD_GUARD_PS``; hold with the scan enable free and the crossings between clk and ring_clk timed, as the
flow's hold repairs judge it). Clock-tree cells are left alone, and a swap that ends with a hold miss on its cell is
undone.

Trial on the routed database of this build before its repair (``6_2_routed.odb`` with its extracted SPEF, at three
threads): the first round swapped 373 cells and took setup from -64.55 to -12.89 ps and TNS from -1,790.8 to -211.0
ps, with hold at +3.52 ps before and after; the second round found no cell left to swap on the 26 failing endpoints.
All of them run from the input ``sq_ready`` into the ``sq_out`` data registers, whose clock arrives at 353.8 ps
against the 499.4 ps of the clock latency that the port budget follows, so 145 ps of the path's budget go to skew.

The build
---------

``make route``, ``make eco`` and ``make final`` at 12 to 14 threads in the clone ``sntl-n`` (the stages up to the
global route stage were current and were not run again), on a machine that ran the trials above at two to three
threads beside them. The repair stage and the swap stage ran with the flow of 3c0905e; the first route with that of
5fd31c2, whose route stage is the same.

============================ ======= ============================================================================
stage                        end     result
============================ ======= ============================================================================
detailed route               18:28   8 iterations, 96,270 markers to 0, 1 h 07 min, peak 30.0 GB; 2,021,363 um
extraction and STA           18:30   setup -64.55 ps, TNS -1,790.8 ps, hold +3.52 ps; 7,634 pins over the slew
                                     limit (the repair stage's report before its repair)
repair stage                 18:54   250 tie-tree buffers removed, 940 tie cells; 670 port buffers (547 beside a
                                     halo, 46 ports with no nearer point); 7 SRAM clock buffers; slew with a 20%
                                     margin: 6,068 nets found, 3,981 cells resized, 5,482 buffers on 3,240 nets;
                                     hold: 635 buffers on 672 endpoints; setup: 324 endpoints, -45.7 ps after its
                                     repair (35 endpoints); 11,782 new or resized cells; global route of every net,
                                     no overflow
route after repair           20:04   9 iterations, 98,449 markers to 0, 1 h 08 min, peak 31.1 GB; 2,056,873 um
extraction and swap stage    20:20   before: setup -67.61 ps, TNS -11,521.2 ps, hold -2.57 ps; round 1 took 2,210
                                     cells on 763 failing endpoints to SLVT (33 kept for hold), rounds 2 and 3 six
                                     more: setup -62.64 ps, TNS -1,891.8 ps over 36 endpoints, hold -2.57 ps (three
                                     endpoints in the descriptor store, -2.6, -1.8 and -0.1 ps); no swap undone
fill, GDS, picture           20:26   805,617 fill cells; GDS of 224 cells
============================ ======= ============================================================================

Markers after each iteration, against the first route of the same build:

=================== ====== ====== ====== ===== === == == == == ==
iteration           0      1      2      3     4   5  6  7  8  9
=================== ====== ====== ====== ===== === == == == == ==
first route         96,270 24,073 21,256 1,805 399 45 17 17 0
route after repair  98,449 25,306 22,427 1,691 269 51 17 12 12 0
=================== ====== ====== ====== ===== === == == == == ==

The figures of the extraction and swap stage are the flow's own STA (one extracted SPEF for both corners, hold with
the scan enable free and the crossings timed). Every failing setup endpoint after the swaps runs from the input
``sq_ready`` into the ``sq_out`` data registers: the port's budget follows the clock latency of the port registers
(528.5 ps), while those registers are clocked at 378.8 ps, and the path itself takes 417.6 ps through six buffers
from the pin, one of them the repair stage's new port buffer (27.0 ps). The swap stage had nothing left to swap on
those paths, whose cells were SLVT already.

.. image:: sntl_final_5fd31c2.png

Sign-off of this layout, in groups of checks
--------------------------------------------

A whole sign-off run takes about 2 h 40 min here, one check after another, which did not fit in the session with
the build before it. The checks therefore ran as seven runs beside each other, each a group with its own ``--out``,
``signoff run signoff/sntl.toml -D out=build/sntl --only GROUP``: drc (``-j 4``), lvs with routing and antenna
(``-j 2``), timing (``-j 3``), function (``-j 2``), logic (``-j 2``), the other layout checks (``-j 1``) and project
(``-j 1``). Together they ran every check of a whole run, but they are not a sign-off: each run ends in SIGNOFF
PARTIAL, and ``goals`` and ``record``, which read figures that other checks measure, had none in the project group
(``goals``: "this run measured no figure bench_cycles_per_request"; ``record``: "the checks that ran gave no figure").
``lock`` was not applicable in the clone, which has no locked copy beside it; it passes in the project's checkout
(``signoff lock``, this session).

=========== ========= ====== ==============================================================================
check       verdict   s      figure or reason
=========== ========= ====== ==============================================================================
design      pass      60     14 of 14
bench       pass      545    15 of 15
coverage    pass      536    3 of 3
mutants     pass      1,898  2 of 2
gatesim     pass      1,211  22 of 22
size        open      37     166,260 cells without buffers and ties, at most 150,000
equiv       pass      167    6 of 6 (scan_en = 0)
rtl         pass      1,184  7 of 7; 300 of 88,619 compare points on 20,000 random cycles, not proof
structure   pass      67     7 of 7
crossings   pass      212    7 of 7
frozen      n/a              the configuration freezes nothing
placement   pass      448    4 of 4
macros      pass      2,163  19 of 19
grid        pass      1,274  7 of 7
routing     pass      2,330  5 of 5
antenna     n/a              the kit has no antenna rules
power       pass      1,794  4 of 4
ir          pass      2,168  2 of 2
drc         pass      2,117  3 of 3 (on the windows that the check samples)
lvs         pass      550    7 of 7 (metal and vias traced to the cells' pins; the SRAMs as their LEF pins)
corners     pass      2,456  11 of 11
parasitics  pass      2,453  3 of 3
slack       open      2,456  setup in func at SS -47.4 ps, 35 of 60,288 endpoints (TNS -1.351 ns), all from
                             ``sq_ready`` into ``u_sq_out.sq_data``; met at TT and FF, and in shift; hold at FF
                             -2.6 ps in func and in shift, 3 endpoints in the descriptor store (4.5 ps in all);
                             hold met at SS and TT
electrical  open      2,445  slew: 452 pins over at SS, 138 at TT, 99 at FF in each mode, worst 416 ps at
                             ``_274146_/A2``; 7 of its 13 items pass. By ``flow/trials/slew_sources.py``
                             on the SS listing: 427 of the 452 on nets from logic cells, 15 from input
                             ports, 10 from tie cells; 5 are output ports
clocks      open      4,999  port skew at SS in func 59.5 ps against 55.6: ``u_sq_out.stage[410]`` clocked at
                             413 ps against a mean of 472.5 ps, 32 of 1,145 port registers over, the
                             ``sq_out`` registers again; 15 of 16 items pass, among them the clock-pin slew
sdc         pass      5,000  23 of 23
constrained pass      4,999  19 of 19
exceptions  pass      4,999  3 of 3
lock        n/a              no locked copy beside the clone
rebuilt     n/a              no view is listed
levels      n/a              no hardened block inside
faults      n/a              no fault is listed
goals       error            no figure in the project group's run (the bench figures come from ``bench``)
record      open             no figure in the project group's run
=========== ========= ====== ==============================================================================

Of the checks that judge the layout, four are open on the pending list (size, slack, electrical, clocks); every
other check passes or has nothing to judge. The slack and clocks misses have one cause, the early clock of the
``sq_out`` registers; the gate balance of ``runs/gate_balance.rst`` (off by default) or slower flavours on that
branch's clock cells in the swap stage, which need no route, are the candidates. The timing group took 83 minutes,
most of it in the exception audit of each mode at SS (about 20 minutes each).

The project's own checks on the same layout, run as ``make signoff`` runs them (the clock-tree slew through make, so
that it finds the kit's Liberty files; a first call outside make failed for want of them):

=============================== ====== ========================================================================
check                           result figure
=============================== ====== ========================================================================
``check_utilization.py``        pass   61.23% (32,269.9 um2 of cells and 21,201.0 um2 of macros in the core)
``check_vt_share.py``           pass   SLVT 12.12% (30,443 of 251,202 cells), LVT 72.95%, RVT 14.93%
``check_scan_chains.py``        pass   24 chains of 1,187 to 1,188 flops (0.08%)
``check_scan_shift.py``         pass   shift through all 24 chains
``check_clock_slew.tcl``        fail   19 pins over 70 ps in each mode (13 at SS, 6 at FF), worst 86.6 ps at
                                       ``clkbuf_leaf_68_clk/Y``, which drives the two CQ bank SRAMs' clock
                                       pins from within the 20 um that the repair stage leaves alone (78.7 ps
                                       at them), then the inputs of leaf buffers on long trunk nets (up to
                                       85.9 ps); the merger's SRAM clock pins, up to 113.8 ps on the last final
                                       layout, are under the limit
``report_clock_trunks.py``      fail   88.35% of 23,420.3 um on M5 to M7
``make xcheck``                 pass
=============================== ====== ========================================================================

A hold step for the swap stage (8ebc1c2)
----------------------------------------

The three hold misses at FF came after the repair stage's hold repair had ended with no endpoint left under its
margin: the route after repair routes every net again. The swap stage now ends with a hold step, in which the cells on failing
hold paths take their next slower flavour (SLVT to LVT, LVT to RVT) where each of their signal pins keeps 20 ps of
setup slack (``VT_SWAP_SETUP_GUARD_PS``). A trial of the stage of 8ebc1c2 on this build's routed database after the
route after repair (``6_3_eco.odb`` with its extracted SPEF, two threads, in a scratch folder) repeated the setup
swaps above to the digit and then swapped 6 cells: hold went from -2.57 to +1.03 ps in the flow's own STA, with setup
unchanged at -62.64 ps. The judged layout above is of the stage without this step; no sign-off check has judged a
layout with it.

Trial: a later clock for the sq_out registers by slower flavours
----------------------------------------------------------------

``flow/trials/clock_flavour.tcl`` walks the clock path back from the capture registers of the failing setup
endpoints and gives every clock cell whose registers are all among them its RVT flavour, which needs no route. On
this build's database after the swap stage (``6_4_swapped.odb`` with the SPEF of the route after repair, three
threads), the 36 failing endpoints' registers had 14 such cells: the ``sq_out`` output gate's copies 11 to 13, their
buffers and three delay buffers. Setup went from -62.64 to -36.08 ps and TNS from -1,891.8 to -934.5 ps, but hold
from -2.57 to -15.46 ps, in the flow's own STA; its listing of pins over the signal slew limit after the swaps held 452 entries (the
trial took no count before), and the clock-tree slew at the swapped cells was not measured. So a later clock there recovers about 26 ps of setup at a cost in hold
that the swap stage's hold step would have to carry; it is not in the flow.
