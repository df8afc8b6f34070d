The sq_out output register's load select, through placement, the tree and global route
======================================================================================

RTL change e57c680 (after freeze, for a reason from the reports): the ``sq_out`` output register's clock gate opens
on staged data alone, and ``sq_ready`` reaches the register only through its flops' load select. On the routed
layout of 2bfbf0e (``runs/grt_repair.rst``, before the repair after routing) the worst setup path was ``sq_ready``
into that gate's copies at -196.0 ps: the copies were clocked at 334.1 ps, the register's own flops at 392.4 ps and
the port registers' mean, from which the port budget counts, at 599.8 ps, and the gate's setup time was 44.6 ps
against 28.9 ps at a flop. The same commit writes the request FIFO's record with its reserved field zero.

The run: a clone of e57c680 with its own empty ``build/``, ``make place THREADS=3`` and then ``make grt THREADS=3``,
beside other runs on the machine. The figures of 2bfbf0e are those of the builds behind ``runs/pipe_gate_enable.rst``
and ``runs/grt_repair.rst`` (flow of 0d1ce25 from the tree stage on, as here).

================================================== ================================ ================================
figure (func, SS)                                  2bfbf0e                          e57c680
================================================== ================================ ================================
standard-cell area at the floorplan, um2           24,198.9                         24,167.1
placed: WNS, TNS, hold                             -75.85 ps, -9.95 ns, +10.03 ps   -51.38 ps, -0.74 ns, +9.88 ps
tree stage after repair: WNS, TNS, hold            -339.43 ps, -174.9 ns, -2.29 ps  -179.67 ps, -164.5 ns, -66.71 ps
global route before its repair: WNS, TNS, hold     -330.05 ps, -201.1 ns, -18.86 ps -203.10 ps, -290.5 ns, -61.67 ps
global route after its repair: WNS, TNS, hold      -212.53 ps, -59.1 ns, -2.40 ps   -96.06 ps, -73.2 ns, +11.63 ps
cells added by the global route stage's repair     3,399                            4,509
overflow after global route                        0                                0
================================================== ================================ ================================

Sources: ``reports/4_placed_slack.rpt``, ``5_cts_slack.rpt``, ``6_1_slack_before_repair.rpt`` and
``6_1_slack.rpt`` of each build, the floorplan line of ``make place``, and ``6_1_grt.log``.

What moved
----------

* The gate is no longer an endpoint of ``sq_ready``. At the tree stage the worst path is ``sq_ready`` into
  ``u_sq_out.sq_data[365]`` at -179.7 ps (was -339.4 ps into the gate copies): the input's external delay ends at 1,081.6 ps
  (the port's clock network delay of 526.6 ps plus 555 ps), the path takes 520 ps through the port's buffers, the
  load logic and the select's fanout tree, and meets a flop clocked at 372.0 ps, 155 ps ahead of that reference. The clock tree still clocks
  the gated output register early; the path closes only when its leaves come nearer the mean or the select's
  fanout tree gets shorter.
* After the global route stage's repair the worst path is -96.1 ps, an enable of a split engine's load gate copy,
  with ``req_valid`` into the chunk list (-93.1 ps), ``sq_ready`` into ``sq_data`` (-92.5 ps) and the store's
  read-queue registers behind ``dsr_address`` (-91.7 ps) within 5 ps of it (``6_1_setup.rpt``).
* TNS is not better: -73.2 against -59.1 ns after the global route stage. The placement differs throughout, and no
  breakdown by endpoint was run on this build, so the change is not separated from the new placement.
* Hold at the tree stage: the repair left -66.7 ps, on scan inputs of ``u_sq_out.push_record`` behind the
  ``u_sq_out.stage`` register, whose gated leaves run 127 ps ahead of the capturing ones at FF
  (``5_cts_hold.rpt``), and stopped with RSZ-0064 (16,789 failing endpoints found). The global route stage's
  hold repair then met hold (+11.6 ps, 2,321 buffers). Why the tree stage's repair stopped there was not found.

A detailed route of this build (``make route THREADS=13``) ended its first iteration with 96,101 markers after 30
minutes (the build of 2bfbf0e had 105,046) and was then killed by the kernel's out-of-memory handler in its second
iteration, when runs beside it had taken the memory; it was not started again.

Not yet run on this RTL: a whole detailed route, the repair after routing, the route after it, fill, GDS and
sign-off.

The rtl check, run alone on the global route stage's database as the final layout (``signoff run signoff/sntl.toml
--only rtl`` with ``out`` pointing at a folder that links ``final.odb`` to ``6_1_grt.odb``), passed 7 of its 8 items
in 29 minutes; the eighth failed only because the pending row ``sntl:rtl`` names nothing that fails any more. 300 of
88,619 compare points rest on 20,000 random cycles rather than on the proof (``u_merger.context_queue``,
``u_parser.write_address`` and others), the scan outputs are not compared, and the comparison holds ``scan_en`` at 0.
On a tree-stage netlist of 2bfbf0e the same check had differed in its random simulation at the request FIFO's
reserved bits in the first cycle (that run has no record of its own; its result stood in the README). The pending row is removed; a final layout of this RTL has not been judged.
