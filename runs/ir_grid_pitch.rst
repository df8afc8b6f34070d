Supply grid pitch trial for the VDD drop
========================================

The baseline sign-off run (``runs/signoff_baseline.rst``) read a static drop of 3.11% on VDD against the
specification's 3%, 21.8 mV at the core's centre, fed over the grid's M9 pin shapes. This trial asks which straps
carry that drop, before the grid is changed in the flow.

Method
------

``flow/trials/ir_grid.tcl`` reads the routed layout of the baseline build (``build/c7r/final.odb``), removes the
supply grid with ``pdngen -ripup``, builds it again with the flow's own rules at other strap pitches, and runs
OpenROAD's static drop analysis (``analyze_power_grid``, corner slow, supply 0.63 V) on VDD and VSS. That
analysis is not sign-off's: it takes OpenSTA's default activity (0.304 W in all), gives M8 and M9 the resistance
of the extraction rules, and places its sources on the M9 pins. Its figures are compared with each other only. Signal
wires stay as they were; the trial does not route, check spacing or run sign-off on the new grids.

Results
-------

========================================= =========== ========== ========== =========== ===========
grid, strap pitch in um                   VDD M9 pins VDD worst  VDD mean   VDD worst % VSS worst %
========================================= =========== ========== ========== =========== ===========
flow's grid: M5, M6 10.8; M8, M9 21.6     11          43.3 mV    18.3 mV    6.88        6.06
M8 and M9 at 10.8                         21          41.5 mV    13.6 mV    6.59        5.95
M5 at 5.4                                 11          28.5 mV    14.6 mV    4.53        3.50
M5 and M6 at 5.4                          11          19.6 mV    9.4 mV     3.11        2.25
========================================= =========== ========== ========== =========== ===========

In the last row the M6 straps over the SRAMs are at 5.4 um too.

Reading
-------

* The top mesh is not where the drop is. Twice as many M8 and M9 straps, and nearly twice the M9 pins, lower the
  worst point by 4% and the mean by 26%.
* The drop is in the M1 and M2 rails between M5 straps and in the stacks down to them. Halving the M5 pitch lowers
  the worst point by 34%, and halving M5 and M6 together lowers it by 55%.
* Scaled to sign-off's 3.11%, these would give about 2.0% and 1.4%. That estimate assumes that sign-off's drop
  falls in the same proportion, which was not run.
* A denser M5 costs routing tracks on the layer that carries the clock trunk. To see how much, a clone of 17f3f12
  with only the core grid's M5 pitch in ``flow/pdn.tcl`` set to 5.4 um ran ``make grt THREADS=8``. It reused the
  synthesis, scan and floorplan databases of the clean build in ``runs/make_signoff_route_again.rst``. Placement
  and the tree gave that build's figures to the digit, since neither reads the straps. Global route had no overflow on
  any layer. M5's capacity fell from 2,041,211 to 1,990,065 (2.5%), and its use rose from 24.46% to 25.74%. M3
  lost 2.1% of its capacity to the new stacks down to M2.
* That trial stopped at global route. The stacks from M2 to M5, now twice as many, also take pin-access room on M2
  to M4, where detailed routing is hardest. So the change is not in the flow until a detailed route and sign-off's
  ``ir`` and ``grid`` checks have judged it.

The core grid's M5 straps are now at 5.4 um. A routed trial with them (``runs/routed_trial_halos_grid.rst``) routed
clean in the same 12 iterations as the old grid, with 10% more processor time; sign-off's ``ir`` check had not yet
judged a layout with them.

The ir check of sign-off judged the 5.4 um straps on the routed trial of the new tree (runs/signoff_trial_halos_grid.rst):
VDD 1.50% (10.5 mV) and VSS 2.39% (16.7 mV) at 127 mW, against 3.27% and 3.25% on the last full build with straps at
10.8 um.
