make signoff from a clean checkout
==================================

``make signoff THREADS=10`` ran in a fresh clone of commit 37bd24d (RTL cb77732), with its own empty ``build/``, from 17:56 to 20:40. It stopped in the repair stage after routing, so it reached neither the final views, the GDS nor ``signoff run``.

Stages
------

========================== ======== =================================================================================
stage                      ended    result
========================== ======== =================================================================================
synthesis, scan            17:58    28,529 flops replaced by scan flops
floorplan, grid            18:00    cells 24,198.9 um2, macros 21,201.0 um2, core 233.712 x 373.680 um, 52.0%
placement                  18:19    setup -51.40 ps, TNS -1.78 ns, hold +9.5 ps (ideal clocks)
gate copies, tree, repair  18:31    265 gate copies; setup -328.42 ps, TNS -112.40 ns, hold -192.93 ps
global route               18:38    no overflow on any layer, 235,446 nets, 716 trunk nets under CLK_2S
detailed route             19:46    13 iterations, 90,831 markers down to 0, in 65 minutes (peak 28.9 GB)
extraction                 19:48    ``6_2_routed.spef``
repair after routing       20:40    stopped with DRT-1231 in the incremental detailed route
========================== ======== =================================================================================

Every figure up to the tree's repair equals that of the C7 build (``runs/clock_tree.rst``) to the last digit shown, except the tree's TNS (-112,395.19 ps against -112,394.80 ps), so the stages rebuild from the committed files.

The repair stage
----------------

On the extracted parasitics before repair: setup -360.65 ps, TNS -146.82 ns, hold -181.48 ps. The stage then

* added 168 port buffers at their pins and left the 558 ports beside macros as they were,
* repaired 1,774 slew violations with 2,478 buffers and 665 resizes,
* repaired hold from -181.5 ps to -12.5 ps with 12,972 buffers (RSZ-0064 on the rest),
* brought setup to -163.9 ps on 2,810 failing endpoints, the worst at ``g_engine[1].u_split.u_pipe_gate.u_icg_copy35/ENA``, within its bound of moves,
* removed the wires of 13,001 nets on new, resized or moved cells, and routed them again.

The detailed route went from 53,249 markers to 9,882 in two iterations (13 minutes each, 36.2 GB peak). In the third it stopped with DRT-1231 at ``u_ring_node.ring_out_frame[54]$_SDFFE_PP0P_/SI`` and ``g_engine[0].u_split.result_bytes[19]$_DFFE_PP_/SI``. Neither cell had changed, but their neighbours had, and the router gives access points only to the pins of the nets that it routes. When it ripped up those flops' nets, it found no access point for them.

Two changes were then tried on the C7 build's routed database (``make -o build/c7/6_2_routed.odb -o build/c7/6_2_routed.spef OUT=build/c7 THREADS=14 eco``). Neither reached a routed result.

* 8b9e4ce padded the new cells while they were legalized. It also removed the wires of the signal nets of every cell within 2 um of a changed cell in its row, before the incremental global route: 110,191 nets. FastRoute's maze routing then ran for more than 35 minutes without finishing, and the run was stopped.
* 08f2fda removed the neighbours' wires only after the global route, within 0.5 um, so that they kept the guides of the first global route. That was 12,966 nets of changed cells and 45,184 more of 35,609 neighbours. The repair gave the same figures as before: hold -12.2 ps with 12,937 buffers, setup -162.8 ps on 1,584 endpoints. The global route took about 13 minutes. The detailed route went from 117,499 markers to 16,188 in two iterations (14 and 13 minutes, 37.7 GB peak). It then stopped again with DRT-1231, at the scan inputs of two other unchanged flops, ``g_engine[0].u_split.buffer_transfer[37]`` and ``g_engine[0].u_split.buffer_address[1513]``.

So the neighbours are not the cause. Both stops are at scan inputs, where hold repair put most of its buffers. The flop itself is unchanged, but the net on its scan input is new, and the router found no access point for that pin. The neighbour rerouting was taken out again. The padding stays: it is the same as in the tree's legalization, and it did not cause the fault.

The next steps, in order:

1. Run ``pin_access`` on the whole design ahead of the incremental detailed route.
2. Failing that, route in a session of its own that reads the repaired database, and repeat it with the failing pins' nets unrouted, as often as the log names new ones.
