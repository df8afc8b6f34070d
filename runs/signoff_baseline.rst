First full sign-off run
=======================

The routed C7 layout (RTL cb77732, second route of ``routing.rst``) was finished without the repair stage after routing, to give the baseline: ``6_2_routed.odb`` taken as the repaired database, then fill (872,330 filler instances), the final views and the GDS merge (222 cells). ``signoff run signoff/sntl.toml -j 9 -D out=build/c7r --out build/signoff/sntl --record`` judged it, and the project's own checks of ``make signoff`` ran beside it, one command at a time, on the same files.

Checks of ``signoff``
---------------------

=========== ========= =====================================================================================================
check       verdict   figure or reason
=========== ========= =====================================================================================================
lock        pass      the limits equal the locked copy
design      pass      14 of 14
bench       pass      15 of 15 runs; 3.998 cycles a request, 1.999 a fragment
coverage    pass      99.9% of lines, 99.4% of branches
mutants     open      25 of 30 (26 needed), 20 of 20 in control logic
gatesim     pass      22 of 22, both netlists from four starts
size        fail      166,450 cells without buffers and ties, at most 150,000
equiv       pass      final netlist equal to the synthesized one (scan_en = 0)
rtl         fail      2 outputs, 2,112 registers and 1,088 macro inputs not matched; 516 RTL registers and 588 netlist registers found no partner
structure   pass      with the zero and ignored interface fields listed
crossings   pass      with the ring access crossings listed
placement   pass      4 of 4
antenna     n/a       the kit has no antenna rules
drc         pass      3 of 3
lvs         pass      metal and vias traced to the cells' pins; the kit has no LVS deck, and the SRAMs are black boxes
corners     pass      SS, TT and FF, one RC rule set
parasitics  pass      every loaded net extracted
slack       fail      setup func SS -357.2 ps (2,821 endpoints, TNS -147.4 ns), TT -13.2 ps (1); hold func SS -182.7 ps, TT -159.2, FF -147.2; hold shift SS -429.5 ps, TT -352.0, FF -314.5
electrical  fail      slew: 13,900 pins over at SS, 926 at TT, 582 at FF in each mode; worst scan_out[12] 848 ps
grid        pass      7 of 7
power       pass      4 of 4; activity from the workload run without cell delays, SRAMs at 1.0 mW each
ir          fail      VDD 3.11% (21.8 mV at the core's centre) against 3%, fed over 11 M9 pin shapes; VSS within the limit
clocks      fail      clock-pin slew at TT 231.6 ps against 60 (328 pins); 8 of 1,146 port registers up to 98.2 ps from the mean arrival against 55.6
constrained pass      19 of 19
sdc         pass      23 of 23
macros      pass      19 of 19
routing     pass      5 of 5; nets with the trunk's rule were held to the LEF's spacing, not to the rule's
exceptions  pass      10 exceptions, 1,058 endpoints excepted
goals       pass      3.998 cycles a request, 1.999 a fragment
=========== ========= =====================================================================================================

The run ended after 7,042 seconds with SIGNOFF FAIL: 21 checks passed, size, rtl, ir, slack, clocks and electrical failed, mutants stayed open, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Each failure now stands in ``signoff/pending`` with its figure, so a run of the same layout should read OPEN; that was not run again. The run's power is 122.8 mW at the typical corner (``power_mw``), and ``--record`` wrote its main figures to ``runs/signoff.csv``.

Own checks
----------

=================================== ====== ==============================================================
script                              result figure
=================================== ====== ==============================================================
``check_utilization.py``            pass   58.99% (cells 30,318.5 um2, macros 21,201.0 um2), within 50 to 65%
``check_vt_share.py``               pass   SLVT 11.43% of 235,010 cells (LVT 76.07%, RVT 12.50%)
``check_scan_chains.py``            pass   24 chains of 1,188 to 1,189 flops (0.08%), 28,529 scan flops
``check_scan_shift.py``             pass   2,431 bits through all 24 chains in 1,289 cycles, 3.5 minutes
``check_clock_slew.tcl``, func      fail   315 pins over 70 ps at SS and 278 at FF, worst 232.3 ps and 234.9 ps
``check_clock_slew.tcl``, shift     fail   the same pins and figures as in func
``report_clock_trunks.py``          pass   92.44% of 22,031 um of trunk wire on M5 to M7
``tests/xcheck/run.sh``             pass   no control output unknown after reset
=================================== ====== ==============================================================

The worst clock pins are the clock pins of the store's engine pair registers, behind their clock-gate copies (``u_desc_store.g_read_data[1].g_pair[1].captured[*]``).

Causes and next steps
---------------------

* Setup is set by the clock-gate copies' enables, whose gates are clocked up to 280 ps before the registers that launch the enables, and hold mostly by scan-in paths between gated and ungated neighbours (``clock_tree.rst``). Both need a tree that balances the gated trees against each other.
* Hold in mode shift is set by the ring handshake's synchronizer inputs, such as ``u_ring_node.access_request`` into ``u_regs.u_request_sync.stage[0]``. The shift constraints time both clocks as one, while the two trees differ by about 500 ps of insertion delay, and the synchronizers' first stages are not scan flops. An exception for those inputs in mode shift, with its reason, is the next constraint change.
* Slew is set by port nets whose buffer stands far from the pin (``scan_out[12]`` 848 ps) and by the clock pins behind the gate copies. The repair stage after routing adds a buffer at each port pin that rows reach and repairs slew and hold on extracted parasitics. It was running when this record was written.
* The rtl check's unmatched registers were not investigated. The equivalence of the final and the synthesized netlists passes, and so does gate-level simulation of every run on both.
