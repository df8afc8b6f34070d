Make signoff with the hold repair unbounded
==========================================

``make signoff THREADS=12`` ran in a fresh clone of 0350def, with its own empty ``build/``, from 06:02. It is the
first clean build whose tree stage repairs hold without the pass bound (``runs/hold_repair_passes.rst``). At 07:08,
between the tree stage and global routing, make was stopped and started again on b6834fb, which bounds the route
after repair at 10 iterations (``ECO_ROUTE_ITERATIONS``) and changes the testbench. Neither change is an input of a
stage before the route after repair, so every stage up to the tree was kept by its content hash.

Stages
------

========================== ======== =================================================================================
stage                      ended    result
========================== ======== =================================================================================
synthesis, scan            06:06    28,529 flops replaced by scan flops
floorplan, grid            06:09    cells 24,198.9 um2, macros 21,201.0 um2, core 233.712 x 373.680 um, 52.0%
placement                  06:41    setup -51.40 ps, TNS -1.78 ns, hold +9.48 ps (ideal clocks)
gate copies, tree, repair  07:08    823 gate copies, ring chain of 25 stages, 29,604 hold buffers; setup -333.94 ps,
                                    TNS -120.22 ns, hold -15.54 ps
global route               07:17    no overflow on any layer (M3 at 58.4%), 1,808 trunk nets under CLK_2S
detailed route             08:43    12 iterations, 93,112 markers down to 0, in 81 minutes (peak 30.0 GB)
extraction                 08:45    ``6_2_routed.spef``
repair after routing       09:08    see below
route after repair         see below
========================== ======== =================================================================================

Up to the tree's repair, the figures equal those of the earlier clean build (``runs/make_signoff_route_again.rst``)
except for hold, which the unbounded repair took from -140.15 to -15.54 ps.

The routed stage
----------------

On the extracted parasitics before repair, setup is -377.37 ps with TNS -817.6 ns over 4,437 endpoints, and hold
-79.11 ps (the earlier build had -371.18 ps, -293.8 ns and -128.81 ps). Most of the TNS lies in the descriptor
store's write side, from ``report_checks -format end`` at SS in mode func on ``6_2_routed.odb``:

=========================================================== ========= ============ ===========
endpoints                                                   failing   TNS          worst
=========================================================== ========= ============ ===========
``u_desc_store.write_data_queue[*][*]/D``                   2,047     -517.0 ns    -344.3 ps
``u_desc_store.u_ds_bank[*].u_macro/wd_in[*]``              1,018     -140.8 ns    -351.9 ps
split engines' pipe gate copies, ``ENA``                    151       -31.9 ns     -377.4 ps
``u_desc_store.write_row_queue[*][*]/D``                    128       -29.5 ns     -306.6 ps
``u_desc_store.write_bank_queue[*][*]/D``                   128       -23.3 ns     -334.9 ps
split engines' load gate copies, ``ENA``                    134       -15.2 ns     -235.0 ps
``u_desc_store.u_ds_bank[*].u_macro/addr_in[*]``            64        -11.3 ns     -333.0 ps
split engines' ``buffer_prefix[*]/D``                       181       -8.7 ns      -138.3 ps
=========================================================== ========= ============ ===========

The store's worst path starts at ``u_desc_store.dsr_address[1]``, one of the read port's capture registers behind
the east pins. Its clock arrives at 665.5 ps, against 443.3 ps at the capturing queue register, and the leaf buffer
``clkbuf_leaf_430_clk_regs`` alone takes 175.8 ps including the wire from its parent. The data then crosses about
180 ps of wire into the store before the bank decode and arbitration (about 930 ps of logic and buffers). The
earlier build had the same path at -180.2 ps, with the launching clock at 597.7 ps.

::

     5   51.0   15.5   23.9  487.5 ^ clkbuf_6_29__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     7   19.8   48.7  175.8  663.3 ^ clkbuf_leaf_430_clk_regs/Y (BUFx8_ASAP7_75t_SL)
                49.1    2.3  665.5 ^ u_desc_store.dsr_address[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     2    2.4   35.5   84.1  749.6 v u_desc_store.dsr_address[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     1   35.5   91.1   35.6  785.2 v wire22938/Y (BUFx3_ASAP7_75t_SL)
     2    3.9   31.9  180.3  965.5 v wire22937/Y (BUFx3_ASAP7_75t_SL)

The split engines' worst path is unchanged: ``g_engine[1].u_split.result_multiple`` through about 1.2 ns of enable
logic into a pipe gate copy clocked 146 ps before the launching register.

The repair after routing
------------------------

::

    eco: 165 port buffers added at their pins, 558 ports beside macros left as they were
    [INFO RSZ-0038] Inserted 2555 buffers in 1833 nets.
    [INFO RSZ-0046] Found 1688 endpoints with hold violations.
        final |       0 |    2646 |            0 |    +0.4% |   4.774 |   0.000 | u_cq_in.bank_write_data[21]$_DFF_P_/D
    [INFO RSZ-0094] Found 4481 endpoints with setup violations.
    eco: 6486 new or resized cells

Hold was repaired with 2,646 buffers (10,122 in the earlier build), and setup reached -330.8 ps after 495 swaps to
faster cells. The stage changed 6,486 cells, against 13,926 in the earlier build.

The route after repair
----------------------

The route on the guides started at 09:11 with every signal net unrouted. At 09:22 the kernel's out-of-memory killer
stopped it in its first iteration (``Out of memory: Killed process 4328 (openroad.bin)``, 24.1 GB resident), while
a timing session on the routed database and a sign-off run started by ``make -n signoff`` held the rest of the
memory. ``make -n`` runs every recipe line that names ``$(MAKE)``, and the sign-off recipe is one such line. make
was started again at 09:38 and resumed at this stage, whose inputs had not changed.

It is bounded at 10 iterations. Against the two earlier routes of this block:

=========== ============ ========= ==================== ===========================
iteration   markers      minutes   routed stage         earlier route after repair
=========== ============ ========= ==================== ===========================
0           103,230      23.2      93,112               105,871
1           27,920       24.5      20,385               31,464
2           25,586       17.0      18,226               28,054
3           7,503        12.9      1,343                10,672
4           4,645        4.9       208                  8,631
5           4,155        4.2       71                   7,688
6           3,996        3.8       27                   6,946
7           3,755        4.9       14                   6,627
8           3,275        7.0       14                   5,742
9           2,613        12.1      0                    5,062
=========== ============ ========= ==================== ===========================

With half the changed cells, the route converges faster than the earlier one, but it stopped at its bound with
2,613 markers after 121 minutes, where the routed stage reached none. Every marker lies in one window of 20 x 40 um,
x 160 to 180 um and y 220 to 260 um (``reports/6_3_route_drc.rpt``): 1,310 end-of-line keep-outs, 550 shorts, 317
end-of-line spacings, 267 metal spacings and 142 cut spacings, mostly on M2 to M4. What the repair put into that
window has not been read yet; it is the next step for this stage.

The stage wrote ``6_3_eco.odb`` with the markers, and make went on to fill (822,292 filler instances) and the GDS
merge (221 cells), which ended at 11:49. This is the first ``make signoff`` to reach GDS through the repair stage,
with its markers still in the layout.

.. image:: sntl_final.png

The sign-off step then started and was stopped at 11:51 to end the session. In the seconds it ran, ``design``
failed on ``tb/vectors``, which a clean checkout lacks: the ``signoff`` target did not generate the vectors, and now
depends on ``vectors``.

Sign-off of this layout
-----------------------

The next session ran the sign-off step on the same build folder, at b6834fb as built: ``make vectors``, then
``make signoff THREADS=8`` from 12:13, which found every stage up to the GDS current and ran ``signoff run`` and the
project's own checks. The sign-off run took 9,573 seconds and ended with SIGNOFF FAIL. Its ``lock`` item found no locked
copy beside that clone and was not applicable there. Run from the project's own checkout in the same session, lock
passed (2 of 2).

=========== ========= ==================================================================================================
check       verdict   figure or reason
=========== ========= ==================================================================================================
size        open      166,450 cells without buffers and ties, at most 150,000
bench       pass      15 of 15; 3.998 cycles a request, 1.999 a fragment
design      pass      14 of 14
structure   pass      7 of 7
coverage    pass      3 of 3
crossings   pass      7 of 7
placement   pass      4 of 4
equiv       pass      6 of 6 (scan_en = 0)
mutants     pass      2 of 2
gatesim     fail      21 of 22: the synthesized netlist's workload runs measured 4.025 cycles a request (limit 4.01)
rtl         open      2 outputs (``rsp_data[6]``, ``sq_data[317]``), 2,112 registers and 1,088 macro inputs not matched
drc         fail      3 of 11, all markers in the window of the route after repair (94 M4.S.2, 56 M5.S.2, 25 V4.S, ...)
lvs         fail      6 of 7: 112 shorts in the same window
electrical  open      slew: 2,637 pins over at SS, 494 at TT, 364 at FF in each mode; worst the input of a port buffer
                      added by the repair (814 ps)
parasitics  pass      3 of 3
slack       open      setup func SS -266.1 ps (3,511 of 60,330 endpoints, TNS -326.5 ns), TT -22.6 ps (2); hold in
                      func met at SS, TT and FF; hold shift SS -50.2 ps (1), TT -22.9 ps (2), FF -30.9 ps (2)
corners     pass      11 of 11
power       pass      4 of 4; 128.0 mW at TT
grid        pass      7 of 7
exceptions  pass      3 of 3 (1,062 endpoints excepted)
constrained pass      19 of 19
clocks      open      port skew 128.6 ps at SS (``u_desc_store.dsr_address[10]`` at 617.6 ps against a mean of
                      489.1, 14 of 1,146 port registers over 55.6 ps); clock-pin slew at TT 196.8 ps (48 pins)
sdc         pass      23 of 23
ir          open      VDD 3.27% (22.9 mV), VSS 3.25% (22.7 mV), against 3%
macros      pass      19 of 19
routing     fail      3 of 39: cut shorts and spacing in the same window
goals       pass      2 of 2
record      fail      the main figures moved from ``runs/signoff.csv`` (setup, hold, cell area, power, excepted
                      endpoints), which this run did not renew
=========== ========= ==================================================================================================

Against the baseline (``runs/signoff_baseline.rst``), the repair stage took setup at SS from -357.2 to -266.1 ps,
hold in func from -182.7 ps to met at every corner, hold in shift from -429.5 to -50.2 ps, and the pins over their
slew limit at SS from 13,900 to 2,637. What it broke is the window of the route after repair, which fails drc, lvs
and routing.

* The worst setup path is the split engine's pipe-gate enable, ``g_engine[0].u_split.result_multiple`` to
  ``u_pipe_gate.u_icg_copy29/ENA``. At TT only ``sq_ready`` into the output gate copies of ``u_sq_out`` misses.
* The hold misses in shift are the ring handshake's synchronizer inputs (``u_regs.core_in_reset`` to
  ``u_ring_node.u_core_sync.stage[0]``, ``u_ring_node.access_request`` to ``u_regs.u_request_sync.stage[0]``).
* The slew misses start at the port buffers that the repair puts at the pins. Their input nets are new, have no
  extracted parasitics, and the repair judged them without wires (EST-0027), so it left them unbuffered.
* The port skew and the clock slew come from the store region's late leaves, whose taps stood at the store's west
  edge (``runs/clock_tree_halos.rst``, where the tree stage now avoids it).
* The gatesim miss is a race in the testbench, not in the netlist: two processes shared the descriptor-read queue,
  and the simulator ordered them differently for the synthesized netlist. The testbench now runs them from one
  process, and every view measures 3.998 (1f7ad8f); gatesim has not run again since.

The project's own checks, in the same ``make signoff``:

=================================== ====== ==============================================================
script                              result figure
=================================== ====== ==============================================================
``check_utilization.py``            pass   60.67% (cells 31,784.0 um2, macros 21,201.0 um2), within 50 to 65%
``check_vt_share.py``               pass   SLVT 11.82% of 249,011 cells (LVT 72.24%, RVT 15.95%)
``check_scan_chains.py``            pass   24 chains of 1,188 to 1,189 flops (0.08%), 28,529 scan flops
``check_scan_shift.py``             pass   2,431 bits through all 24 chains in 1,289 cycles, 6.3 minutes
``check_clock_slew.tcl``, func      fail   92 pins over 70 ps at SS and 79 at FF, worst 342.7 ps at the input of
                                           ``clkbuf_leaf_434_clk_regs``, a store leaf fed from the west edge
``check_clock_slew.tcl``, shift     fail   the same pins and figures as in func
``report_clock_trunks.py``          fail   88.42% of 25,256.6 um of trunk wire on M5 to M7 (2,228 trunk nets)
``tests/xcheck/run.sh``             pass   1,425 core and 158 ring cycles, no control output unknown
=================================== ====== ==============================================================

The shallower gate enables
--------------------------

The split engines' worst paths end at their gate copies' enables, through terms such as ``start_pass`` and
``accept``. Commit cee9c23 gave the load and pipe gates enables from shallow terms (``command_valid``, a loading or
waiting buffer, ``restart``), wider than before, and proved that the extra gated edges change no output (superset
and hold by pdr, a one-edge check of each stage group, and three fault tasks that fail as they must). Bench,
coverage and mutants passed on it. ``make cts THREADS=3`` in a clean clone of cee9c23 then judged it at the tree:

=========================================== ==================== ====================
tree stage                                  cb77732 (this run)   cee9c23
=========================================== ==================== ====================
placement: setup, TNS                       -51.40 ps, -1.78 ns  -108.75 ps, -56.43 ns
after the tree, before repair: setup, hold  -588.55, -161.34 ps  -408.10, -199.08 ps
after repair: setup                         -333.94 ps           -363.18 ps
after repair: setup TNS                     -120.22 ns           -399.42 ns
after repair: hold                          -15.54 ps            -27.38 ps
hold buffers                                29,604               30,207
=========================================== ==================== ====================

The engines' own paths improved, and no split endpoint is among the worst after repair. The netlist change moved the
placement, though: the descriptor store failed 1,140 endpoints at placement (worst -106.9 ps at
``read_bank_queue``), and the ``sq_out`` output gate's enable became the worst endpoint after the tree (-363.2 ps).
The change was taken out again, and stays in cee9c23 until the store's read port is fixed. The first attempt of
this trial stopped with DPL-0036, one of the 30,207 hold buffers finding no site within the legalizer's default
reach of 27 um; the tree stage now lets it search 100 um each way, and the trial's figures above come from that
second attempt.
