# sntl

`sntl` is the virtio-scsi to NVMe request translator of a DPU's storage-emulation tile, one hardened block in ASAP7 for 900 MHz at the SS corner with end-of-life aging. It takes virtio-scsi command requests with their data or UNMAP descriptors on a 256-bit stream, checks them against a 64-entry namespace table, cuts each transfer at the namespace's transfer size and I/O boundary, and issues 64-byte NVMe submission entries with SGL lists held in its own descriptor store, which the SSD side reads back through a port of its own. Out-of-order NVMe completions are merged per request, their status is mapped to SCSI status and sense, and one virtio-scsi response with its used-ring element leaves for each request. It holds 20 SRAM macros and two split engines. The interface is specified in [doc/interface.rst](doc/interface.rst) and the design in [doc/specification.rst](doc/specification.rst).

![final layout of RTL 95189c3 (runs/grid_vias_short_gaps.rst; the third build draws the same picture as the second, runs/rtl_mend_95189c3.rst): hold, slew and the M3 gaps at the grid pads open](runs/sntl_final_95189c3.png)

The block is **not signed off**. RTL freeze is declared (RTL of cb77732), with three changes since: 2bfbf0e writes the split engine's pipe-gate enable without its redundant terms, e57c680 lets `sq_ready` reach the `sq_out` output register through its flops' load select instead of its clock gate's enable and writes the request FIFO's reserved field as zero, as the specification defines it, and 95189c3 mends three defects seen at the ports (runs/rtl_mend_95189c3.rst): completions are matched against the CID tag that their command was issued with, so a CID_TAG change no longer loses them; the merger admits completions of different requests one a cycle (a three-entry response queue and drain room in the admission test) and the CID and context free lists no longer claim empty words, so out-of-order completions no longer slow the block; and a ring access met by a core reset is answered as performed or with ERROR, never with cleared data. The core is fixed at 233.712 x 373.680 um and the die at 238.032 x 378.000 um, **89,976.1 um2**. The flow's stages go from synthesis through the clock tree, a global route stage that repairs slew, hold and setup on its own parasitics, the detailed route, a repair stage on the routed database, a second route of the whole block, threshold-voltage swaps for the setup, hold and slew misses left and a later clock for the early `sq_out` registers and for the port registers clocked too early (which need no route, since the kit's flavours of a cell share one abstract), fill and GDS; `make signoff` judges the result with `signoff` in both modes at all three corners and with the project's own checks, and writes the hand-off views (`make views`).

The layout of the current commit (RTL 95189c3, third build, flow of c196551, whose stages from the grid on ran again after the grid stage changed) was built from synthesis to GDS and judged by a whole `make signoff` in both modes at all three corners (runs/grid_vias_short_gaps.rst): **SIGNOFF OPEN**, 25 checks passed, size, slack and electrical open on their pending rows. It is **not signed off**: size is open (167,028 cells against at most 150,000); slack is open with hold -10.4 ps at FF in both modes on 18 `cq_data` input paths (99.2 ps in all), whose capture clock arrives late through a branch buffer that the clock tree stage placed west of the merger's context bank macros, while setup is met at every corner in both modes (worst +2.6 ps at SS); and electrical is open with 499 pins over the slew limit at SS, 243 at TT and 203 at FF, worst 427.2 ps. Of that run's checks, lock, design, bench, coverage, mutants, gatesim (all twelve runs on the synthesized and the final netlist from four starts), equiv, rtl, structure, crossings, placement, grid, lvs, drc, parasitics, corners, power (153.96 mW at TT), ir (VDD 1.85%, VSS 2.39%), macros, clocks, sdc, constrained, exceptions, routing and goals pass, and the run wrote its figures to runs/signoff.csv (2 h 44 min of signoff run). The project's own checks pass utilization (61.72%), SLVT share (11.48%), scan chains, scan shift, the views and the four-state reset check, and fail the clock-tree slew (62 pins over 70 ps, worst 111.7 ps), the clock trunk share (88.19%) and the gaps at short edges: 10,612 gaps of 21.0 nm on M3 between signal wires and the 34 nm sides of the grid's M3 pads at its via stacks from M2 to M5, where the design rule manual asks 25 nm of a side of at most 36 nm facing a longer one and the router's technology LEF asks 18 nm. The kit's deck, which the sign-off runs on a fifth of the die's 10 um windows, does not see these gaps; `scripts/check_short_gaps.py` measures them over the whole die. Drawing those pads 37 nm tall or more at the grid stage, before the route, is the change left; growing them after the route breaks the LEF's end-of-line keep-out at the wire ends above and below them, so the flow does not.

The grid stage removes every via array of the grid whose cuts stand outside their metal: on this floorplan four V7 arrays (28 cuts) where core M7 straps end 20 nm inside an M8 strap, short of the context bank macros' halo (rule V7.AUX.1 asks each V7 cut inside M7 and M8). On the third build's final GDS no via cut of V1 to V8 lies outside the metal below or above it, by a count over the whole die made outside the flow, and the sign-off's drc passes on its windows of the default draw and of seeds 2 and 114 (`make drc-seed SEED=N`), seed 114 holding the first of the former V7 places; seeds 3 and 4 passed on the trial GDS with grown pads, which differs only in the M3 pads of the grid.

The swap stage's port skew step (a86821d) gives the leaf buffer above early port registers an RVT flavour under a hold guard and reads the constraints again after the clock steps (runs/swap_port_skew.rst), and the stage loads the typical corner beside the slow and fast ones for its hold guards and hold step (cc9b7b6). In the third build of 95189c3 the port skew step found no port register beyond its limit, and hold is met at TT.

What moved the figures since the `make signoff` of 0350def ( setup -266.1 ps, runs/make_signoff_full.rst): the route after repair ends clean once the repair stage routes every net globally again (runs/route_after_repair_e57c680.rst); setup repair at global route and after routing is no longer bounded at ten moves (runs/setup_repair_bound.rst); the repair stage replaces each constant's buffer tree by a tie cell at each load, buffers the ports beside macros outside the halos, gives SRAM clock pins far from their tree a buffer beside them, and repairs slew with a 20% margin for the second route (runs/repair_sources_and_swaps.rst); and the swap stage gives SLVT flavours to the cells on failing setup paths, RVT flavours to the clock cells that feed only the capture registers left failing (the `sq_out` output gate's branch), slower flavours on failing hold paths, and SLVT drivers to nets over the slew limit, none of which needs a route since the kit's flavours of a cell share one abstract (runs/make_signoff_late_clock.rst). Balancing each clock gate's registers against the ungated ones brought nothing once the repair was unbounded and stays off (runs/gate_balance.rst).

## Targets and results

Figures are from the runs named; runs/runs.csv and the records beside it hold the details. "Placed" means after detailed placement and setup repair at SS with ideal clocks, derates and uncertainty, before the clock tree.

| target | limit | measured | run, RTL commit | status |
|---|---|---|---|---|
| setup at SS, 900 MHz (1111 ps), 5% OCV plus aging | slack at least 0 at sign-off; at least -55 ps placed | sign-off timing checks: met at SS, TT and FF in both modes, worst +2.6 ps at SS in func (`u_parser.sum_length[1]` to `u_parser.end_value[62]`); +2.6 ps in the swap stage's own STA, -80.7 ps before it; -125.7 ps placed, which misses the placed bar | grid_vias_short_gaps.rst, 95189c3 (third build) | met at sign-off |
| hold at SS and FF | slack at least 0 | sign-off timing checks: -10.4 ps at FF in both modes, 18 endpoints (99.2 ps in all), all `cq_data` inputs into the completion FIFO's write register, whose capture clock arrives late; met at SS and TT | grid_vias_short_gaps.rst, 95189c3 (third build) | open |
| maximum transition | 100 ps signals, 70 ps clocks | sign-off electrical: 499 pins over 100 ps at SS, 243 at TT, 203 at FF, worst 427.2 ps (682 at SS before the swap stage's slew step); check_clock_slew: 62 pins over 70 ps (33 at SS, 29 at FF), worst 111.7 ps at a leaf buffer's input | grid_vias_short_gaps.rst, 95189c3 (third build) | open |
| SLVT share | at most 32% of cells | 11.48% (29,408 of 256,159 cells) | check_vt_share in make signoff, grid_vias_short_gaps.rst, 95189c3 (third build) | met |
| sustained requests | at most 4 cycles a request | 4.000, workload with completions a random 60 to 200 cycles after their entries (4.807 before the mend) | signoff bench, rtl_mend_95189c3.rst, 95189c3 | met |
| sustained fragments | at most 2 cycles a fragment | 2.000 (2.403 before the mend) | signoff bench, rtl_mend_95189c3.rst, 95189c3 | met |
| east-port bound with a cut inside a descriptor | 5 cycles a request | 5.000 (testbench allows 10%) | signoff bench, rtl_mend_95189c3.rst, 95189c3 | met |
| testbench runs | all pass | 16 of 16 bench items (12 runs); the 11 runs of the time also at seeds 1 to 12 (132 runs, outside the bench's list, f929d3e) | signoff bench, rtl_mend_95189c3.rst, 95189c3 | met |
| coverage | 90% of lines and of branches | 99.96% of lines, 99.56% of branches | signoff coverage, rtl_mend_95189c3.rst, 95189c3 | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% (20 of 20); the engine-bound stream of the cuts run catches the mutant that the mended RTL's spare rate hid from the workload | signoff mutants, rtl_mend_95189c3.rst, 95189c3 | met |
| gate-level simulation | every run on both netlists, four starts | all 12 runs pass on the synthesized and the final netlist from all four starts (24 of 24) | signoff gatesim, grid_vias_short_gaps.rst, 95189c3 (third build) | met |
| cells | 100,000 planned, 150,000 in the size check (buffers and ties aside) | 167,028 | signoff size, grid_vias_short_gaps.rst, 95189c3 (third build) | open |
| outline | 52% utilization, 1.6 times as tall as wide, at freeze | core 233.712 x 373.680 um, die 238.032 x 378.000 um (89,976.1 um2) | placed_c7_engine_reads, cb77732 | frozen |
| scan chains | 24, lengths within 2%, shift through all | 24 of 1,193 to 1,194 flops (0.08%); shift through all chains passes | check_scan_chains and check_scan_shift on the final layout, grid_vias_short_gaps.rst, 95189c3 (third build) | met |
| clock trunk on M5 to M7 | at least 90% of trunk length | 88.19% of 23,983.1 um on the final layout (92.44% on the baseline layout) | report_clock_trunks, grid_vias_short_gaps.rst, 95189c3 (third build); signoff_baseline.rst | open |
| static IR drop | within 3% per rail | VDD 1.85% (13.0 mV), VSS 2.39% (16.7 mV), over the 11 M9 pin shapes, at 0.154 W | signoff ir, grid_vias_short_gaps.rst, 95189c3 (third build) | met |
| routing, DRC, LVS, GDS | signals on M2 to M7, no marker; the design rule manual's spacings | GDS of the final layout; the route after repair ended clean; routing and lvs pass, and drc on the windows of the default draw and of seeds 2 and 114; every via cut of V1 to V8 inside its metal over the whole die (a count outside the flow); check_short_gaps: 10,612 M3 tip-to-side gaps of 21.0 nm against 25 nm at the grid's M3 pads, the other classes on M2, M3, M8 and M9 pass | signoff routing, drc, lvs, check_short_gaps, grid_vias_short_gaps.rst, 95189c3 (third build) | open |

What is closed: the specification, interface and review table; the reference model and the Murphi models (`make model`); the proof of the decoder's range check (`make formal`); the RTL, frozen with `N_ENGINES` = 2; the self-checking testbench, whose twelve runs pass at 99.96% line and 99.56% branch coverage; constraints for both modes; and the flow from synthesis to a clean route, fill and GDS, whose final layout of the current RTL meets setup at every corner and passes routing, lvs, drc (on the windows drawn), grid, power, ir, clocks and gate-level simulation. What is open is listed in `signoff/pending` with its figures: hold (-10.4 ps at FF), the pins over the slew limit (499 at SS), the cell count, the clock-tree slew at 62 pins, the clock trunk share and the 10,612 M3 gaps at the grid pads.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It generates the testbench's expected results from the reference model (`make vectors`), runs the self-test of the short-gap check (`scripts/check_short_gaps.py --self-test`), runs `signoff run signoff/sntl.toml --only lock,design,bench,coverage,mutants`, runs the four-state reset check (`make xcheck`), takes the flow through global placement with scan stitched (`make ci-flow`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed design to the floorplan and scan targets (`make check-floorplan`), and runs `signoff run --early` on the placed database (`make early`).

The whole level, from a clean checkout to GDS and its judgement:

    make signoff

It runs every stage (`synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `swap`, `final`), each of which saves a database under `build/sntl/` and reruns only when the content of its inputs changes, then `signoff run signoff/sntl.toml` on both modes and both corners, and the project's own checks: utilization, SLVT share, scan chains, a shift simulation through all 24 chains, the clock-tree slew at every tree pin against 70 ps at each corner and mode, the clock trunk's share on M5 to M7, the gaps at short edges on M2, M3, M8 and M9 of the whole die (`scripts/check_short_gaps.py`, which the kit's deck, run by the sign-off on a fifth of the die's windows, misses in part), and the four-state reset check. The own checks run beside the sign-off run, whose output goes to `build/signoff/sntl.log` and whose last lines are printed when it ends. Every check runs after a failure too, and the target fails if any did. Other targets: `make short-gaps` (that check alone on the final GDS), `make drc-seed SEED=N` (the sign-off's drc on the windows that seed N draws, in `build/signoff/drc_seed_N`), `make bench`, `make model` (the Murphi models), `make formal` (the proof of the decoder's range check). `build/` is created by the flow and never committed.

`make views` writes the hand-off views of the final database to `build/sntl/views/` (GDS, netlist, abstract LEF, SPEF, Liberty models at both corners, SDC of both modes and the clock-trunk table) and checks them against the netlist. `make signoff` runs it as well. The Liberty models fold the constraints' derates into their delays and leave out the driving cells and port loads. On the routed database of the last full build they agreed with flat timing within 5 ps at the inputs, but they hold one clock-to-output value, the late one, so hold at the outputs reads 50 to 119 ps optimistic and setup at `scan_out` up to 29 ps optimistic. A parent must time hold at this block's outputs flat, and must not derate the model again.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges the block; only its SIGNOFF PASS counts as signed off), OpenROAD with its Python, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3 for `make formal`, and `rumur` (Debian package) for `make model`. The ASAP7 kit is read where it is installed under `$FLOW_HOME/platforms/asap7`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench, vector generator, simulation models of the SRAM macros and the clock gate |
| `model/` | Python reference model; `model/murphi/` the protocol models |
| `tests/` | test inputs (`cases/`), unit testbenches (`unit/`), formal proof (`formal/`) |
| `constraints/` | SDC for modes `func` and `shift`, and the script that writes the derates and limits from the kit |
| `flow/` | OpenROAD and OpenDB stages with their settings |
| `flow/trials/` | trial and ECO scripts run on earlier layouts, outside the build and CI (below) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, protocol models, review table |
| `runs/` | the run table, a record of each deciding run, and layout pictures |

The scripts under `flow/trials/` judged or patched layouts that the current flow no longer builds, so no stage or check calls them. Each runs on the tree of the commit named here, whose record gives the database it read.

| script | commit | record |
|---|---|---|
| `cell_density.py` | 3443ab7 | runs/make_signoff_route_again.rst |
| `clock_flavour.tcl` | c1bf33c | runs/repair_sources_and_swaps.rst |
| `eco_front.py` | d0d4912 | runs/repair_sources_and_swaps.rst |
| `eco_vt_swap.tcl` | 85fba7f | runs/route_after_grt_repair.rst |
| `endpoint_families.py`, `gate_offsets.py`, `gate_offsets.tcl`, `grt_endpoints.tcl` | 934d60e | runs/gate_balance.rst |
| `grid_swap.tcl` | 1c7ada3 | runs/routed_trial_halos_grid.rst |
| `grt_setup_repair.tcl` | 5fd31c2 | runs/setup_repair_bound.rst |
| `ir_grid.mk`, `ir_grid.tcl` | b2549aa | runs/ir_grid_pitch.rst |
| `lef_vt_compare.py` | 3c0905e | runs/repair_sources_and_swaps.rst |
| `slew_sources.py` | 33ffdde | runs/repair_sources_and_swaps.rst |
| `slew_vt.tcl` | 341184b | runs/make_signoff_late_clock.rst |
| `port_skew_rvt.tcl` | a86821d | runs/swap_port_skew.rst |
