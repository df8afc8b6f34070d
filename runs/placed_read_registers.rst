Placed timing with the store's read registers
=============================================

The descriptor store's read data set the placed slack twice. First the east port's eight-way gather into ``dsr_rdata`` (C6 of the design review), then, once that was registered per facing pair, the same gather into each split engine's data register (C7). Both now capture the bank's data in a register per facing pair and gather the four pair registers a cycle later. The flow was run with ``make OUT=build/sntl THREADS=6 place`` on the RTL of c94e941 (C6), and with ``make OUT=build/c7 THREADS=6 place`` on the RTL of cb77732 (C7), resumed from the legal placement after the floorplan and legalization fixes of 86da319 and 9ec834c.

The C7 run also has 25 um store channels. At 24 um the channel rows came to 13.96 um on the site grid and were cut under the 14 um minimum, so the C6 run, like every earlier one, had no rows between the facing macros, and its pair registers sat outside the store. Its legalization later failed on a port buffer left above the submission FIFO, outside the core, which the halo escape now handles.

Results
-------

=============================== ===================== ===================== =====================
placed, SS, ideal clocks        RTL 0b8b307           C6, c94e941           C7, cb77732
=============================== ===================== ===================== =====================
worst setup slack, ps           -249.2                -155.3                -51.4
total negative slack, ps        -59,609               -6,071                -1,783
worst hold slack, ps            +9.6                  +9.8                  +9.5
scan flops in 24 chains         1,134 to 1,135        1,156 to 1,157        1,188 to 1,189
core, um                        231.98 x 371.52       232.42 x 371.52       233.71 x 373.68
SLVT share of cells             11.8%                 11.4%                 11.0%
=============================== ===================== ===================== =====================

Worst endpoint by unit of the C7 run (``4_placed_units.rpt``):

::

   unit                  wns ps   failing  worst endpoint
   u_cq_in                 -5.3         1  u_cq_in.returned_credits[8]$_SDFF_PP0_/D
   u_desc_store            -7.7         7  u_desc_store.write_bank_queue[2][28]$_DFFE_PP_/D
   u_parser               -23.4         3  u_parser.end_value[127]$_SDFF_PN0_/D
   u_split[0]             -51.4        34  g_engine[0].u_split.buffer_prefix[489]$_DFF_P_/D
   u_split[1]             -51.4        50  g_engine[1].u_split.buffer_prefix[454]$_DFF_P_/D

The C7 placement meets the placement target of -55 ps, and no unit's worst path calls for another RTL change, so RTL freeze was declared on cb77732 and the outline fixed from its scan netlist: 24,198.9 um2 of cells and 21,201.0 um2 of macros at 52% give a core of 233.712 x 373.680 um and a die of 238.032 x 378.000 um (89,976.1 um2). The chain reversal of d6c5db1, which ends each chain at the end nearer its ``scan_out`` pin, took ``scan_out[12]`` from -131.5 ps to -10.2 ps in the C6 run and off the list in the C7 run.

Not checked here: hold at the fast corner, transition, and anything after the clock tree.
