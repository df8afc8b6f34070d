Whole sign-off run of d1f8b67
=============================

The flow of d1f8b67 (the swap stage with its late-clock and slew steps) had been judged on its final layout only by
check groups (``runs/make_signoff_late_clock.rst``). This record covers one ``make signoff`` of that layout, with
``signoff run`` in full and the project's own checks beside it.

The run
-------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in the clone ``sntl-o`` at d1f8b67, from 04:17 to 06:46. Every
stage was current (the stamps are content hashes, and the swap stage of d1f8b67 had run in that clone the session
before), so only the layout picture, the test vectors, the own checks and ``signoff run signoff/sntl.toml -j 10`` ran.
The sign-off run took 2 h 28 min; its last check, routing, ended at 8,864 s. This time the clone had the locked limits
beside it, so the lock check compared them.

Verdict: **SIGNOFF OPEN** (not signed off; exit 0): 24 passed; open: size, slack, clocks, electrical, each on its
pending row; not applicable: frozen, antenna, rebuilt, levels, faults, record.

================ ======= ===============================================================================================
check            result  figure or reason
================ ======= ===============================================================================================
size             open    166,260 cells without buffers and ties against at most 150,000
slack            open    setup -19.8 ps at SS in func, 34 of 60,288 endpoints, 372.3 ps in all, all ``sq_ready`` to
                         ``u_sq_out.sq_data``; 35 of 36 items pass: setup at TT and FF and in shift, and hold at every
                         corner in both modes (worst +1.0 ps at FF)
electrical       open    slew: 237 pins over 100 ps at SS, 122 at TT and 96 at FF, in each mode; worst 406 ps at
                         ``_274146_/A2``; capacitance and port buffers pass
clocks           open    port skew 59.6 ps at SS in func against 55.6: ``u_sq_out.stage[410]`` clocked at 413 ps against
                         a mean of 472.6; 2 of 1,145 port registers over; 15 of 16 items pass
lock             pass    2 of 2 items
record           n/a     "22 figures were written to runs/signoff.csv, not compared"; of those only ``power_mw`` moved
                         (127.85 to 127.856)
bench, design,   pass    bench 3.998 cycles a request, 1.999 a fragment, 5.013 with cuts; coverage; mutants; gatesim 22
coverage,                of 22; equiv; rtl
mutants,
gatesim, equiv,
rtl
structure,       pass
crossings
drc, lvs,        pass    drc on the windows that the check samples; lvs by tracing metal to the cells' pins
routing
placement, grid, pass    power 127.86 mW at TT; ir static over the 11 M9 pin shapes of each rail
macros, power,
ir
parasitics,      pass
corners, sdc,
constrained,
exceptions,
goals
================ ======= ===============================================================================================

Worst slack of each mode and corner, from the run's ``timing/MODE/CORNER`` reports (ns), the same as the check groups'
reading of this layout:

====== ====== ======== ======= ========================================================================================
mode   corner setup    hold    worst setup path; worst hold path
====== ====== ======== ======= ========================================================================================
func   SS     -0.0198  0.0135  ``sq_ready`` to ``u_sq_out.sq_data[347]``; ``u_sq_out.push_record[3]`` to
                               ``u_sq_out.sq_data[338]``
func   TT     0.0927   0.0075  ``sq_ready`` to ``u_sq_out.sq_data[347]``; ``u_sq_out.stage[426]`` to ``u_sq_out.sq_data[351]``
func   FF     0.1547   0.0010  ``sq_ready`` to ``u_sq_out.sq_data[347]``; ``u_desc_store.write_data_queue[1][414]`` to the
                               descriptor store's bank 0 macro
shift  SS     0.4371   0.0135  ``ring_rst_n`` to ``u_ring_reset.sample``; as in func
shift  TT     0.6059   0.0075  ``rst_n`` to ``u_core_reset.sample``; as in func
shift  FF     0.6856   0.0010  ``rst_n`` to ``u_core_reset.sample``; as in func
====== ====== ======== ======= ========================================================================================

The project's own checks beside it: utilization 61.23% (pass), SLVT share 12.18% (30,588 of 251,202 cells, pass), 24
scan chains of 1,187 to 1,188 flops (pass), shift through every chain (pass, 5.0 min), clock-tree slew 19 pins over
70 ps in each mode, worst 86.6 ps at SS and 80.7 ps at FF (fail), clock trunk share 88.35% of 23,420.3 um on M5 to M7
(fail), the hand-off views (pass) and the four-state reset check (pass). ``make signoff`` therefore ended with an
error (exit 2).

The layout picture that this run wrote is byte for byte ``sntl_final_5fd31c2.png`` (same MD5): the swap stage changes
only cell flavours.
