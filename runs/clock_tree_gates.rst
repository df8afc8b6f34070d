Gate copies bounded in span, and delay chains after the tree
============================================================

Trials on the C7 placement (RTL cb77732, ``4_placed.odb`` of ``build/c7``), run as ``make -o BUILD/4_placed.odb OUT=BUILD cts`` at four threads, with the settings named in each row. Figures come from placement parasitics at SS (FF where named): the tree stage's database after legalization, read with the func constraints and ``::clock_tree_built`` set, and ``scripts/check_clock_slew.tcl`` on the same database, before the tree's repair unless the row says after. The layouts were not routed; the first full run with these settings is still to come.

Why the baseline's clock pins were slow
---------------------------------------

The baseline's worst clock pins (232 ps on the routed layout) are the store's engine pair registers, ``u_desc_store.g_read_data[1].g_pair[1].captured[*]``. Their gate copy drives a three-level tree whose leaf net holds 16 registers over a 62 x 62 um box with 713 um of wire (BUFx16f driver). The 64 registers of a gate copy were grouped by count alone, and the pair registers of one copy lie wherever their data goes. The copies are now split until each holds at most 32 registers within 25 um (``GATE_GROUP``, ``GATE_SPAN``).

============================================ ========== ============ ======= ============= ============== =========== ==========
tree                                         gate        setup before hold    clock pins    worst clock    setup after hold after
                                             copies      repair, ps   before  over 70 ps    pin, ps        repair, ps  repair, ps
============================================ ========== ============ ======= ============= ============== =========== ==========
baseline: 64 registers a copy, ICGx3         265         -443.8       -217.8  779           211.8          -328.4      -192.9
32 registers within 25 um, ICGx3 (kept)      823         -588.6       -161.3  168           146.2          -334.1      -140.2
16 within 15 um, ICGx5, gated nets unbuffered 1,439      -793.1       -132.4  238           384.9          not run     not run
============================================ ========== ============ ======= ============= ============== =========== ==========

Setup before repair is not comparable across rows: each copy adds a load to its enable net, which only the repair buffers. After repair the kept row has TNS -120.3 ns against -112.4 ns and 21,087 hold buffers against 22,472. Its remaining slow pins are inputs of the macro tree's leaf buffers, such as ``clkbuf_leaf_6_clk`` (146 ps), on a BUFx12f net with six loads over 124 x 35 um; no register clock pin is over 70 ps.

The third row gave the tree builder only ``clk`` and ``ring_clk`` (``CTS_CLK_NETS``), so that each ICGx5 copy drives its 16 registers directly. It cut the gate's own insertion delay, but the macro tree then carried 1,459 sinks, and its leaves left SRAM clock pins at up to 385 ps (``u_merger.u_ctx_bank[1]``). It was not kept.

Where the enables lose their time
---------------------------------

The mean arrivals of gated and ungated registers agree (495.9 and 504.7 ps at SS in the kept tree; p5 to p95 of 515 to 554 ps ungated and 499 to 537 ps gated, midway between early and late). The enables still lose about 280 ps (``u_desc_store.dsr_gather_pair[3]`` launching at 669 ps late-derated into ``u_dsr_data_gate.u_icg_copy7`` at 392 ps early-derated), from the gate's own insertion delay (the copy and its buffer level), the launching register's place in the spread, and the derates on the paths that are not shared. The tree stage now adds a delay chain ahead of the macro tree's root when the gated registers' mean falls more than 10 ps behind the ungated one; on this placement it added no stage. Moving the gates later as a whole helps only enables launched by ungated registers. What is left is the enable logic itself (a data path of about 1.1 ns into the split engines' pipeline gates) and its fanout to the copies.

ring_clk brought up to clk
--------------------------

Mode shift times ``clk`` and ``ring_clk`` as one tester clock, and the ring tree (215 sinks) arrived about 400 ps before the clk tree, which set shift hold at the ring handshake (-429.5 ps at SS in the baseline sign-off run). ``flow/tree_delay.tcl`` now puts a chain of buffers between the ``ring_clk`` port and its tree until the ring tree's mean arrival is within 20 ps of clk's. Hold from ring_clk to clk in mode shift, from ``constraints/shift.sdc`` on the tree stage's database:

============================ ================= ================= =====================
chain                        SS, ps            FF, ps            clk to ring_clk, SS
============================ ================= ================= =====================
none                         -380.2            -283.5            +413.9
15 x BUFx2, RVT              -36.7             -113.5            +4.5
25 x BUFx2, SLVT (kept)      -29.7             -71.1             -1.4
============================ ================= ================= =====================

The SLVT buffers scale across corners like the tree's own SLVT buffers, which the RVT ones did not. The worst endpoint left is ``u_regs.u_request_sync.stage[0]``, whose clk arrival (581 ps) is above the mean. In mode func the clocks are asynchronous, the crossings are bounded by a max delay that ignores latency, and the ring ports' budgets follow the ring tree's mean arrival, so the chain changes no func check. The flow's hold repair runs in mode func only, so the last tens of picoseconds in shift stay until a repair in mode shift is added.
