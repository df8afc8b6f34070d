Clock tree of the frozen netlist
================================

The tree was built on the C7 placement (RTL cb77732) with ``make OUT=build/c7 THREADS=8 cts`` at commit 7d922bf, which runs the clock-gate copies, the tree stage and the repair stage. Each attempt below was judged on the repair stage's report before repair (``5_cts_skew_before_repair.rpt``, ``5_cts_slack_before_repair.rpt``), with placement parasitics at SS.

Gates and SRAMs
---------------

Synthesis gives each enable one gate, so the split engines' pipeline, load and buffer enables each drove more than 1,500 registers. With one gate each, the gate's clock pin sat near the root (270 ps) and its registers at the end of a deep tree (589 ps), and the enable paths lost the difference. The gates are now copied once for every 64 nearby registers and sized to ICGx3 (29 gates became 265).

The SRAMs first left the tree builder and were hung on a buffer of their own beside the nearest register leaf. Two faults followed: the nearest leaf was at first a gated one (fixed by tracing the ungated tree), and the legalizer then moved the SRAM buffers up to 95 um, which left a store bank's clock 300 ps late. The cause was the floorplan: the store channels had no rows (the 24 um channel left 13.96 um of rows, under the 14 um minimum), so every cell near a store pin was pushed out of the channel. The channel is now 25 um (86da319). The SRAMs now stay on the builder's macro tree with the gates. The default macro cluster diameter of 168 um joined banks across the store (bank 3 at 726 ps against 436 ps at the registers), so it is limited to 30 um. A macro cluster size of 1 stopped the builder with ORD-2008.

Balance of gated and ungated registers
--------------------------------------

================================================= =========== =========== ==================================================
tree                                              setup, ps   hold, ps    largest skew seen
================================================= =========== =========== ==================================================
gate copies, builder's balance (used)             -443.8      -217.8      ungated 720 ps, gated 444 ps
gate copies, ``-no_insertion_delay``              -365.7      -213.8      gated 673 ps, ungated 368 ps
gate copies, register root delay chain removed    -443.8      -284.4      gated 704 ps, ungated 357 ps
================================================= =========== =========== ==================================================

The builder counts each gate's own tree as insertion delay and held the whole register tree back behind eleven delay buffers (about 200 ps). Balancing the gates as plain sinks, or removing that delay chain, turned the skew round rather than closing it, because the gated trees themselves differ by up to 260 ps between gates. Neither was kept, and the builder's own balance went on to repair and routing.

After slew and hold repair (``5_cts_slack.rpt``): setup -328.4 ps, TNS -112.4 ns, hold -192.9 ps. Hold repair found 17,974 endpoints, inserted 22,472 buffers (3.3% of the area) and stopped with RSZ-0064, mostly on scan-in paths between gated and ungated neighbours in a chain. Setup repair after the tree had not finished its first pass after 12 minutes, with 2,630 failing endpoints, most on the gate copies' enables, so it was left to the repair after routing.

What is still wrong
-------------------

* The skew between gated and ungated registers (up to about 280 ps) sets both the setup figure, through the gates' enables, and the hold figure. A tree that balances the gated trees against each other before the register tree is balanced to them, for example one built gate by gate with the top levels by hand, is the next step.
* 948 pins are over their slew limit at SS after repair: the clock pins of the store's engine pair registers (up to 216 ps), where the gate copies drive their registers with too few buffers, and the output ports ``sq_data``, ``rsp_data``, ``dsr_rdata``, ``scan_out`` and ``ring_out_frame``, whose nets repair did not buffer (``scan_out[12]`` at 1,438 ps).
* The clock enters at the south centre and reaches the root buffer through four repair buffers (about 150 ps of insertion delay).
