RTL mend after freeze: tag of issue, merger admission, ring reads met by a core reset
=====================================================================================

Three defects were seen at the ports of the frozen RTL (e57c680), at every engine count. The mend is one change of
the RTL, 95189c3, laid out by a new run of the flow from synthesis. This record gives the tests that found them,
the figures before and after, and how far the new layout got.

Defects and mends
-----------------

**Completions dropped after a CID_TAG change.** The merger compared CID bits 15:10 of each completion with the live
``CID_TAG`` register, and the CID entry kept only the context index, so a tag change with commands outstanding
dropped all of their completions and left their contexts, chunks and CIDs allocated. The CID entry now holds the
tag with which the split engine built the CID (bits 14:9 of the 32-bit word), and S1 compares it with the
completion's. An index that an engine holds, or that is queued for its entry write, counts as unallocated in S0,
since its entry is still the previous owner's. A completion that fails either check goes on to S2, is counted there
and frees nothing.

**Merger rate across requests.** The S2 admission counted every distinct context in S2 to S5 against a two-entry
response queue, so completions of different requests entered S3 at most one in two cycles, and fewer while a response
waited. The response queue now has three entries, and a write-queue head that drains in the same cycle counts as room
unless S2, S3 or S4 holds its context. The CID free list's refill then still claimed an empty word in 2,441 of 6,434
claims, because the summary shows a claim two cycles late; the pools without rotation (contexts and CIDs) now skip
the groups of the two claims in flight (39 empty claims in 4,035 after).

**A ring read met by a core reset answered OK with data 0.** The core reset cleared ``access_read_data`` and
``access_error`` at the edge that cleared the acknowledge, and the ring node, having caught the acknowledge but not
yet ``core_in_reset``, answered with the cleared values. The two registers are now left out of the core reset and
change only when an access is acknowledged, which also keeps the qualified crossing of the sign-off configuration true.

The protocol models were brought to the same rules (``make model``, all runs pass, 17 of 17 faults detected).

Tests
-----

New runs of the testbench, written from the specification: ``cid_tag`` (ten requests under tag 5 with their
completions held, ENABLE cleared, tag 9 written, completions released with their tag of issue), table reads with a
data check in ``reset_both`` (a core reset placed 2 to 10 ns after the node takes each of 81 reads), and the workload
with each completion a uniformly random 60 to 200 cycles after its entry, 8,000 requests, measured from the 1,000th to
the 7,400th response on the requests taken in and the entries issued. ``signoff run --only lock,design,bench``:

===============================  ==============================  ==============================
check                            RTL e57c680 (before)            RTL 95189c3 (after)
===============================  ==============================  ==============================
workload, cycles a request       4.807 (fails)                   4.000
workload, cycles a fragment      2.403 (fails)                   2.000
req_ready low in the window      5,180 of 30,852 cycles          0 of 25,619 cycles
cid_tag                          no response, DROPPED 25         pass
reset_both table reads           OK with data 0 from 6.2 ns      ERROR or the stored word
bench runs                       9 of 12 pass                    12 of 12 pass
coverage, lines / branches       99.877% / 99.447% (old bench)   99.959% / 99.562%
mutants                          26 of 30 (old bench)            26 of 30, see below
synthesis, cells                 179,286 (22,088.9 um2)          180,208 (22,189.5 um2)
===============================  ==============================  ==============================

``signoff run --only gatesim`` on the new RTL's synthesized netlist passed all 12 runs from all four starts, with the
engine-bound stream of the cuts run too (447 s at one job); the check failed on the final netlist, which did not
exist yet.

The old workload run (completions 24 plus or minus 6 cycles after the list fetch) read 3.998 and 1.999 on the old RTL
and 4.004 and 2.002 on the new. With the new RTL and the workload runs alone, an inverted ``walk_hold`` in split engine 0
survived (25 of 30): the old workload's rate check had caught it only because the block then had no rate to spare
(4.036), and both workloads now read about 4.002 with it. The cuts run therefore ends with a stream at which the split
engines bind (four inline fragments a request, completions of a request back to back), held to two engines at one
entry in three cycles each, 1.5 cycles a fragment: the design reads 1.431 (1.422 to 1.440 over seeds 1 to 12), the
mutant 1.510 (1.509 to 1.517), so the margin is thin, and longer requests of this kind miss the bound on the design
too (1.515 at seven fragments), which is why the stream keeps to four.

Layout
------

The flow of cc9b7b6 (unchanged since) from synthesis on this machine, eight threads to global route. The same flow on the RTL before the
mend (83341ab, six threads) is the reference. Both have their worst setup paths at the ports, where the slack depends
on the clock tree's insertion at the port registers rather than on the logic that changed.

===========================================  ==========================  ==========================
stage                                        RTL e57c680                 RTL 95189c3
===========================================  ==========================  ==========================
placed, setup WNS / TNS                      -51.4 ps / -0.74 ns         -125.7 ps / -101.5 ns
placed, worst endpoints                      ``scan_out[12]``,           ``rsp_ready`` to the ring
                                             ``dsr_address`` to the      counters, ``dsr_address``
                                             store's write queues        to the store's write queues
global route, setup WNS / TNS                -31.3 ps / -1.50 ns         -84.2 ps / -10.0 ns
global route, hold                           +2.9 ps                     -18.4 ps (``cq_data`` inputs)
global route, overflow                       0                           0
clock arrival, port reference / ``sq_out``   532.1 / 379.8 ps            599.9 / 415.2 ps
===========================================  ==========================  ==========================

At global route the worst path of the new layout runs from ``sq_ready`` into the ``sq_out`` data registers, as on
every layout before it, now with their clock 185 ps ahead of the port budget's reference (152 ps on the old RTL's
layout of this machine), and the hold misses are input paths from ``cq_data`` into the completion FIFO's write
register, which the global route stage's repair left at its margin (RSZ-0064).

The detailed route (ten threads, 1 h 40 min) ended clean after ten iterations, 2,053,538 um of wire. On its extracted
parasitics the repair stage read setup -80.9 ps at SS (TNS -6.73 ns), worst from ``parity_buffer[1]`` of split engine
0 into the enables of its load gate's clock-gate copies, and hold -3.6 ps (``sq_out`` pointers into a FIFO bank).
Its repair resized 3,877 cells and added 5,511 buffers and 3,352 clones for slew (6,101 pins over the limit before),
127 hold buffers (hold +1.9 ps in its own estimate, RSZ-0064 at the margin), and left setup at -41.7 ps on 44
endpoints, the worst from ``rsp_ready`` into the ring counters (RSZ-0062).

The route after repair (``make eco``, ten threads, from the repair stage's database) ended clean after 13 iterations
in 1 h 43 min, 2,087,163 um of wire, peak 30.5 GB. On its extracted parasitics the swap stage (``make swap``, ten
threads, the first run of the stage with the typical corner loaded for its hold guards and hold step) read setup
-60.91 ps at SS (TNS -9.37 ns) and hold -6.87 ps before its steps. Its steps, in order: setup, 1,915 cells on failing
paths to SLVT flavours (-31.34 ps); the late clock, nine clock cells of the ``sq_out`` output gate's branch to RVT
(-23.30 ps, TNS -214.2 ps); port skew, mean insertion at the port registers 571.5 ps, earliest 538.6 ps
(``sq_data[369]``), none beyond the limit, so nothing swapped; the constraints read again (TNS -166.6 ps, hold
-13.40 ps); slew, 725 pins over the limit, 230 drivers to SLVT (536 pins left); hold, 281 cells to slower flavours
(hold -11.26 ps). Its own STA after the steps: setup -23.30 ps at SS, TNS -166.56 ps, worst from
``u_desc_store.dsr_address[5]`` into ``write_data_queue[1][445]`` through a chain of five wire buffers; hold
-11.26 ps at FF on ten input paths from ``cq_data`` into the completion FIFO's write register
(``u_cq_in.bank_write_data``). ``make final`` wrote fill and the GDS (234 cells) and the picture
``runs/sntl_final_95189c3.png``, at 62% utilization.

Sign-off of that layout was started as three check-group runs beside each other (``--only timing`` at eight jobs,
``--only drc`` at two, and ``make signoff`` with the remaining groups at four threads, which also runs the project's
own checks). Of those, only four own checks had ended when the machine stopped: utilization 61.69% (255,799 cells),
SLVT share 11.94%, scan chains (24 chains of 1,193 to 1,194 flops) and the shift through all chains passed. No
sign-off check of this layout ended, and the databases were lost with the machine.

===========================================  ==========================
stage (RTL 95189c3)                          figure
===========================================  ==========================
detailed route, markers                      0 after 10 iterations
routed and extracted, setup WNS / TNS        -80.9 ps / -6.73 ns
routed and extracted, hold                   -3.6 ps
after the repair stage's repair (its STA)    setup -41.7 ps, hold +1.9 ps
route after repair, markers                  0 after 13 iterations
route after repair, setup WNS / TNS          -60.9 ps / -9.37 ns
route after repair, hold                     -6.9 ps
swap stage (its STA), setup WNS / TNS        -23.3 ps / -0.17 ns
swap stage (its STA), hold                   -11.3 ps (FF, ``cq_data`` inputs)
utilization (check_utilization)              61.69%
SLVT share (check_vt_share)                  11.94%
===========================================  ==========================

Second build, on a new machine
------------------------------

The machine that held the first build was replaced before its sign-off ended, so the flow of the same commit ran
again from synthesis on an empty build folder: ``make grt`` at eight threads, then ``make route`` and ``make eco`` at
14, since nothing else ran beside them.

===========================================  ==========================  ==========================
stage (RTL 95189c3)                          first build                 second build
===========================================  ==========================  ==========================
placed, setup WNS / TNS, hold                -125.7 ps / -101.5 ns,      -125.71 ps / -101.46 ns,
                                             +9.3 ps                     +9.33 ps
global route, setup WNS / TNS                -84.2 ps / -10.0 ns         -86.5 ps / -9.84 ns
global route, hold                           -18.4 ps                    -18.35 ps
detailed route                               0 markers, 10 iterations,   0 markers, 13 iterations,
                                             ten threads, 1 h 40 min,    14 threads, 1 h 30 min,
                                             2,053,538 um                2,054,025 um, peak 30.9 GB
routed and extracted, setup WNS / TNS        -80.9 ps / -6.73 ns         -96.2 ps / -6.85 ns
routed and extracted, hold                   -3.6 ps                     -4.7 ps
repair stage: slew repair                    5,511 buffers, 3,877        5,424 buffers on 3,323 nets,
                                             resized                     3,927 resized
repair stage: hold buffers (its estimate)    127 (+1.9 ps)               284 (+1.5 ps)
repair stage: setup left (its estimate)      -41.7 ps, 44 endpoints      -41.2 ps, 43 endpoints
===========================================  ==========================  ==========================

The placed figures repeat the first build's to the digit; from the global route stage on the figures differ a little,
and the stages from the detailed route on ran at another thread count.

The route after repair (``make eco``, 14 threads) ended clean after 13 iterations in 1 h 15 min (100,673 markers after
the first, then 26,680, 24,392, 2,023, 438, 147, 45, 9, 7, 7, 5, 5, 0), 2,088,152 um of wire, peak 31.0 GB. Its
parasitics were extracted (the swap stage's first step), and an STA outside the flow, at SS and FF only, in mode func with
the crossings timed for hold as the swap stage times them, read setup -54.2 ps at SS (TNS -6.27 ns), worst into
``u_desc_store.write_data_queue[1][416]``, and hold -1.1 ps at FF on ``u_cq_in.bank_write_data[3]``, the only miss
among the five worst hold paths.

The hold misses at the ``cq_data`` inputs, worst at the global route stage of both builds, after the route after
repair of the second and after the swap stage of the first (-11.3 ps), were traced on this build's global route database (placement parasitics, FF): the
capture clock of ``u_cq_in.bank_write_data[12]`` arrives at 413.5 ps against a mean of 354.6 ps over all registers,
through the leaf buffer ``clkbuf_leaf_368_clk_regs`` (54.0 ps), whose parent ``clkbuf_6_61__f_clk_regs`` sits at
x = 116.5 um, 54 to 78 um west of its eight leaves (x = 170.7 to 194.9 um), with the merger's two context bank macros (x = 123.0 to 161.4 um) between them. The
hold repair has put eight hold buffers on that input path already. The cause lies in where the clock tree stage places
that branch buffer, which no later stage moves; the flow was not changed for it in this build. Over the 1,004 port
registers of ``clk`` on the same database, four ``dsr_address`` registers are clocked later than the mean by more than
5% of the period at SS, and 30 ``sq_out`` registers earlier (worst -91.4 ps), which the swap stage's clock steps
address for the early ones only.

Swap stage, GDS and sign-off of the second build
------------------------------------------------

The next session on the same machine ran ``make swap`` and ``make final`` at 14 threads on the databases of the second
build (the swap stage 57 min, single-threaded in practice; fill and GDS 5 min). The swap stage read setup -29.00 ps
at SS (TNS -689.4 ps) after its setup step, 1,433 cells to SLVT flavours (13 undone for hold); the late clock, nine
clock cells of the ``sq_out`` output gate's branch to RVT (-16.43 ps, TNS -60.5 ps); port skew, mean insertion at the
1,004 port registers 576.9 ps, earliest 553.6 ps (``sq_data[369]``), none beyond the limit, and the one leaf buffer
that it tried went back for hold (-22.28 ps); the constraints read again (-9.43 ps, TNS -18.5 ps, hold -10.94 ps);
slew, 706 pins over the limit, 235 drivers to SLVT (511 left); hold, 46 cells to slower flavours (hold -8.80 ps).
``make final`` wrote fill and the GDS (231 cells); its picture is byte for byte the first build's,
``runs/sntl_final_95189c3.png``.

The sign-off ran as three check-group runs beside each other on that layout, both modes at all three corners:
``--only timing`` at eight jobs (1 h 36 min), ``--only drc`` at two (1 h 06 min), and ``make signoff THREADS=4`` with
``--only lock,design,gatesim,logic,layout,lvs,project`` (1 h 04 min for its ``signoff`` run, beside which the
project's own checks ran). The function groups (lock, design, bench, coverage, mutants) ran at ten jobs on the same
commit while the swap stage ran. No single ``signoff run`` covered every check of this layout.

===========================================  ================================================================
check (RTL 95189c3, second build)            result
===========================================  ================================================================
bench, coverage, mutants                     pass: 12 runs; 99.96% lines, 99.56% branches; 26 of 30 and
                                             20 of 20 mutants; 4.000 cycles a request, 2.000 a fragment
gatesim                                      pass: 24 of 24, all twelve runs on the synthesized and the
                                             final netlist from four starts
equiv, rtl, structure, crossings             pass
placement, macros, grid, routing, lvs        pass
drc                                          pass (183 of the die's 912 windows, as the check samples)
power, ir                                    pass: 154.02 mW at TT on the workload run (40.1 us, clock
                                             40.4 mW, SRAMs 71.9 mW); drop VDD 1.82% (12.7 mV), VSS 2.39%
                                             (16.7 mV)
corners, parasitics, clocks, sdc,            pass; port skew 45.5 ps at SS against 55.6 ps (the latest
constrained, exceptions                      port register is ``u_desc_store.dsr_address[4]``)
slack                                        open: setup -9.43 ps at SS in func, 6 of 60,554 endpoints
                                             (18.5 ps in all), ``u_desc_store.dsr_address[5]`` into
                                             ``write_data_queue[1][445]``; hold -9.36 ps at FF in both
                                             modes, 20 endpoints (78.9 ps in all), ``cq_data[99]`` into
                                             ``u_cq_in.bank_write_data[3]``; met at TT, at SS for hold and
                                             in shift for setup
electrical                                   open: 511 pins over the slew limit at SS, 301 at TT, 258 at
                                             FF in each mode, worst 746.5 ps at ``wire22787/A``;
                                             capacitance met
size                                         open: 167,028 cells without buffers and ties (at most 150,000)
goals                                        error in the ``make signoff`` run, which left the bench out;
                                             the function run measured both goals (4 and 2)
record                                       fail: power 154.02 mW against the recorded 127.86 mW (of RTL
                                             e57c680 and its older workload run); renewed below
frozen, antenna, rebuilt, levels, faults     n/a
check_utilization, check_vt_share            pass: 61.68% (255,697 cells); SLVT 11.76%
check_scan_chains, check_scan_shift          pass: 24 chains of 1,193 to 1,194 flops; shift through all
views, xcheck                                pass
check_clock_slew                             fail: 51 pins over 70 ps (29 at SS, 22 at FF in each mode),
                                             worst 101.7 ps at SS at ``clkbuf_leaf_13_clk/A``
report_clock_trunks                          fail: 88.03% of 23,861.2 um of trunk wire on M5 to M7
===========================================  ================================================================

The worst slew pins are inputs of wire buffers at the far end of nets that the detailed router took far around: the
net into ``wire22787`` has one load 45.1 um from its driver and 302.2 um of wire, the one into ``wire18256`` 39.1 um
and 286.0 um, the one into ``wire6400`` 23.2 um and 246.1 um, each driven by an SLVT buffer already, so the swap
stage's slew step has nothing left to give them; each needs a buffer and a route (read from ``final.odb`` with a
short OpenDB script outside the flow). The clock-tree slew misses are nearly all inputs of leaf buffers 54 to 80 um from
their branch buffer: the worst, ``clkbuf_leaf_12_clk`` and ``clkbuf_leaf_13_clk`` (clock-gate copies of split engine
0's load gate), lie 67 to 72 um west of ``clkbuf_5_5_0_clk``, and eight leaves of ``clkbuf_6_61__f_clk_regs``
(``clkbuf_leaf_368`` to ``377_clk_regs``, up to 95.4 ps), among them the ``cq_in`` capture registers' leaf, hang on the
branch buffer placed west of the merger's context bank macros as traced above, the same cause as the ``cq_data`` hold
misses (read from ``final.odb`` with a short OpenDB script outside the flow). The power figure is 20% above the e57c680 layout's 127.86 mW, but the workload run that
the power check simulates changed with the mend (completions out of order 60 to 200 cycles after their entries, at
the full rate, 40.1 us of it simulated now), so the two figures are not of the same stimulus; no run separated the
share of the stimulus from that of the layout.

A whole ``signoff run signoff/sntl.toml`` (twelve jobs) on the same layout was started after the group runs and
stopped after 2 h 11 min, before its ir, routing, goals and record checks ended, so that the work could land
between runs. The 25 checks that had ended repeat the group runs' results: lock, design, bench, coverage, mutants,
structure, placement, equiv, grid, gatesim, drc, rtl, parasitics, corners, crossings, lvs, power, exceptions,
constrained, clocks, sdc and macros pass; size, electrical and slack are open with the same figures. It gave no
verdict.

