# sntl

`sntl` is the virtio-scsi to NVMe request translator of a DPU's storage-emulation tile, one hardened block in ASAP7 for 900 MHz at the SS corner with end-of-life aging. It takes virtio-scsi command requests with their data or UNMAP descriptors on a 256-bit stream, checks them against a 64-entry namespace table, cuts each transfer at the namespace's transfer size and I/O boundary, and issues 64-byte NVMe submission entries with SGL lists held in its own descriptor store, which the SSD side reads back through a port of its own. Out-of-order NVMe completions are merged per request, their status is mapped to SCSI status and sense, and one virtio-scsi response with its used-ring element leaves for each request. It holds 20 SRAM macros and two split engines. The interface is specified in [doc/interface.rst](doc/interface.rst) and the design in [doc/specification.rst](doc/specification.rst).

![final layout of runs/route_after_repair_e57c680.rst](runs/sntl_final_e57c680.png)

The block is **not signed off**. RTL freeze is declared (RTL of cb77732), with two changes since, each for a reason from the reports: 2bfbf0e writes the split engine's pipe-gate enable without its redundant terms, and e57c680 lets `sq_ready` reach the `sq_out` output register through its flops' load select instead of its clock gate's enable and writes the request FIFO's reserved field as zero, as the specification defines it. The core is fixed at 233.712 x 373.680 um and the die at 238.032 x 378.000 um, **89,976.1 um2**. The flow's stages go from synthesis through the clock tree, a global route stage that repairs slew, hold and setup on its own parasitics, the detailed route, a repair stage on the routed database, a second route of the whole block, fill and GDS; `make signoff` judges the result with `signoff` in both modes at all three corners and with the project's own checks, and writes the hand-off views (`make views`).

The latest sign-off judgement is still that of the `make signoff` of 0350def, restarted at b6834fb (runs/make_signoff_full.rst): SIGNOFF FAIL, with setup at SS in func at -266.1 ps (3,511 endpoints), hold met in func at every corner and -50.2 ps in shift, and drc, lvs and routing failing in the one 20 x 40 um window where the route after repair stopped with 2,613 markers. Every miss of it stands in `signoff/pending` with its figure and cause, except the rtl check's, which a later netlist passes (below). A sign-off run of a later routed trial, before its repair, passed gatesim, routing, drc, lvs and ir (VDD 1.50%, VSS 2.39% with the denser M5 straps) and left 29 clock pins over 70 ps (runs/signoff_trial_halos_grid.rst).

Since then, on RTL e57c680 (runs/route_after_repair_e57c680.rst), the flow of fee64e9 went from the global route stage through the detailed route, the repair stage on the routed database and the route after repair to fill and GDS. The route after repair ended clean (96,500 markers to 0 in 10 iterations), like the first route: the repair stage now routes every net globally with the global route stage's layers and derating, where its incremental global route had moved the guides of 898 nets in one window down onto M2 and M3, and the route after repair had twice stopped there with about 2,900 markers (runs/route_after_grt_repair.rst). On that final layout, in sign-off runs of single checks, drc (on the 183 windows it samples), lvs and routing pass, each failing only on its now removed pending row; the project's own checks pass utilization (60.66%), SLVT share (11.58%), scan chains and scan shift, and fail the clock trunk share (88.33%) and the clock-tree slew (27 pins over 70 ps, worst 113.8 ps). That layout's setup repairs were still bounded at ten moves. Reading its failing paths showed that bound, not the tree, to be what set the figure: without it, the global route stage of e57c680 ends at -34.7 ps, TNS -1.7 ns, hold +3.0 ps, against -96.1 ps and -73.2 ns (runs/setup_repair_bound.rst), and the flow now repairs setup so. Balancing each clock gate's registers against the ungated ones, which the trees leave up to 140 ps apart, brought nothing once the repair was unbounded and stays off (runs/gate_balance.rst). No sign-off run has judged a layout of the new flow yet; a whole `make signoff` takes longer than a working session on this machine (about 6 hours to GDS and 2 h 40 min of sign-off), so a clean build is carried from one session to the next by the stages' content hashes. The rtl check, run alone on the global-route-stage netlist of e57c680 (`signoff run --only rtl`), passed every item (300 of 88,619 compare points on 20,000 random cycles rather than proof, with scan_en held at 0). A repair by threshold-voltage swaps alone, which would need no route after it, left 5,107 of 9,093 slew violations and crashed in its setup step (runs/route_after_grt_repair.rst).

## Targets and results

Figures are from the runs named; runs/runs.csv and the records beside it hold the details. "Placed" means after detailed placement and setup repair at SS with ideal clocks, derates and uncertainty, before the clock tree.

| target | limit | measured | run, RTL commit | status |
|---|---|---|---|---|
| setup at SS, 900 MHz (1111 ps), 5% OCV plus aging | slack at least 0 at sign-off; at least -55 ps placed | -51.4 ps placed; at sign-off -266.1 ps at SS in func (3,511 endpoints, TNS -326.5 ns), set by the split engines' clock-gate enables, and -22.6 ps at TT (2 endpoints). The flow's own STA read -377.4 ps (TNS -817.6 ns) on the extracted routed layout before the repair, most of it at the store's write queues behind late-clocked read-port registers. At the tree stage with the store's taps fixed: -346.8 ps, TNS -71.8 ns (placement parasitics, not routed), and -407.1 ps with TNS -204.0 ns on the extracted routed trial before repair; on the final layout of the global route stage's repair (own extraction, not sign-off): -170.1 ps, TNS -45.6 ns over 1,459 endpoints; at the global route stage of e57c680 -96.1 ps; with the setup repair unbounded, the global route stage of e57c680 ends at -34.7 ps, TNS -1.7 ns; on the final layout of e57c680 with the bounded repairs (own extraction, not sign-off) -86.6 ps, TNS -40.7 ns | make_signoff_full.rst, cb77732; clock_tree_halos.rst; routed_trial_halos_grid.rst; route_after_grt_repair.rst, 2bfbf0e; sq_out_load_select.rst, e57c680; setup_repair_bound.rst, route_after_repair_e57c680.rst, e57c680 | open |
| hold at SS and FF | slack at least 0 | at sign-off: func met at SS, TT and FF; shift -50.2 ps SS, -22.9 ps TT, -30.9 ps FF (1 or 2 endpoints each, at the ring handshake's synchronizer inputs). The flow's hold repair now sees those crossings: shift hold at the tree stage -59.1 to +5.5 ps (not yet through routing and sign-off); on the final layout of the global route stage's repair (own extraction, func, SS and FF): +10.1 ps; on the final layout of e57c680 (own extraction, func): +0.75 ps | make_signoff_full.rst, cb77732; shift_hold_crossings.rst, 2bfbf0e; route_after_grt_repair.rst, 2bfbf0e; route_after_repair_e57c680.rst, e57c680 | open |
| maximum transition | 100 ps signals, 70 ps clocks | at sign-off 2,637 pins over at SS, worst 814 ps at the input of a port buffer added by the repair; check_clock_slew: 92 clock pins over 70 ps at SS, worst 342.7 ps at store leaves fed from the west edge; on the routed trial of the new tree, 29 pins, worst 105.1 ps at leaf buffer inputs; on the final layout of the global route stage's repair (own extraction): 1,954 pins over, worst 781.3 ps at scan_out[21]; on the final layout of e57c680 (own extraction): 2,262 pins over, worst 749.9 ps at scan_out[21]; check_clock_slew 27 pins, worst 113.8 ps at an SRAM clock pin | make_signoff_full.rst, cb77732; signoff_trial_halos_grid.rst; route_after_grt_repair.rst, 2bfbf0e; route_after_repair_e57c680.rst, e57c680 | open |
| SLVT share | at most 32% of cells | 11.82% | check_vt_share on the final layout, make_signoff_full.rst, cb77732 | met |
| sustained requests | at most 4 cycles a request | 3.998 | signoff bench, cb77732 | met |
| sustained fragments | at most 2 cycles a fragment | 1.999 | signoff bench, cb77732 | met |
| east-port bound with a cut inside a descriptor | 5 cycles a request | 5.013 (testbench allows 10%) | signoff bench, cb77732 | met |
| testbench runs | all pass | 11 of 11; all 11 also at seeds 1 to 12 (132 runs, outside the bench's list) | signoff bench, cb77732; f929d3e | met |
| coverage | 90% of lines and of branches | 99.9% of lines, 99.4% of branches | signoff coverage in CI, fd54aa2 (RTL of cb77732) | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% (20 of 20) | signoff mutants in CI, 4e49738 (RTL of cb77732) | met |
| gate-level simulation | every run on both netlists, four starts | all pass with the testbench race fixed (1f7ad8f), on the routed trial's netlists; the last full build read 4.025 cycles a request on the synthesized netlist before the fix | signoff_trial_halos_grid.rst, cb77732 | met |
| cells | 100,000 planned, 150,000 in the size check (buffers and ties aside) | 166,450 (179,632 with buffers) | signoff size, cb77732 | open |
| outline | 52% utilization, 1.6 times as tall as wide, at freeze | core 233.712 x 373.680 um, die 238.032 x 378.000 um (89,976.1 um2) | placed_c7_engine_reads, cb77732 | frozen |
| scan chains | 24, lengths within 2%, shift through all | 24 of 1,188 to 1,189 flops; 2,431 bits shifted through all chains | check_scan_chains and check_scan_shift on the final layout, make_signoff_full.rst, cb77732 | met |
| clock trunk on M5 to M7 | at least 90% of trunk length | 88.42% of 25,256.6 um on the final layout (the baseline layout had 92.44% of 22,031 um); 85.85% of 24,839.6 um on the final layout of the global route stage's repair; 88.33% of 23,033.7 um on the final layout of e57c680 | report_clock_trunks, make_signoff_full.rst, cb77732; route_after_grt_repair.rst, 2bfbf0e; route_after_repair_e57c680.rst, e57c680 | open |
| static IR drop | within 3% per rail | VDD 1.50% (10.5 mV), VSS 2.39% (16.7 mV), over the 11 M9 pin shapes, with the core M5 straps at 5.4 um, on the routed trial of the new tree and grid (127 mW); the last full build, with straps at 10.8 um, read VDD 3.27% and VSS 3.25% | signoff_trial_halos_grid.rst, cb77732 | met |
| routing, DRC, LVS, GDS | signals on M2 to M7, no marker | GDS reached; the route after repair stopped at its 10-iteration bound with 2,613 markers in one 20 x 40 um window, where drc (8 of 11 items), lvs (112 shorts) and routing fail. The routed stage before the repair was clean; the route after repair of the global route stage's layout stopped at its bound with 2,911 markers, all but ten in the same window, where the first route had none. On e57c680, with the repair stage routing every net globally, the route after repair ended clean, and drc, lvs and routing pass on that GDS in sign-off runs of single checks | make_signoff_full.rst, cb77732; route_after_grt_repair.rst, 2bfbf0e; route_after_repair_e57c680.rst, e57c680 | open |

What is closed: the specification, interface and review table; the reference model and the Murphi models (`make model`); the proof of the decoder's range check (`make formal`); the RTL, frozen with `N_ENGINES` = 2; the self-checking testbench, whose eleven runs pass at 99.9% line and 99.4% branch coverage; constraints for both modes; and the flow from synthesis to a clean detailed route, fill and GDS, with drc and lvs passing on the GDS of the baseline, which had no repair stage after routing. What is open is listed in `signoff/pending` with its figures. It covers timing, which the flow's setup repair left short while it was bounded at ten moves (runs/setup_repair_bound.rst; the skew between gated and ungated registers, runs/clock_tree.rst and runs/gate_balance.rst, turned out to be the smaller part), slew, the cell count, and the clock trunk share. The drc, lvs and routing misses of the last full sign-off run, in the window of its route after repair, are gone on the final layout of e57c680, which no full sign-off run has judged yet. The repair stage after routing produced a routed result without markers for the first time on e57c680, once it routed every net globally again (runs/route_after_repair_e57c680.rst; earlier attempts: runs/eco_after_route.rst, runs/make_signoff_clean.rst, runs/make_signoff_route_again.rst, runs/route_after_grt_repair.rst). A trial of the grid's strap pitches puts the VDD drop in the M1 and M2 rails between M5 straps (runs/ir_grid_pitch.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It generates the testbench's expected results from the reference model (`make vectors`), runs `signoff run signoff/sntl.toml --only lock,design,bench,coverage,mutants`, runs the four-state reset check (`make xcheck`), takes the flow through global placement with scan stitched (`make ci-flow`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed design to the floorplan and scan targets (`make check-floorplan`), and runs `signoff run --early` on the placed database (`make early`).

The whole level, from a clean checkout to GDS and its judgement:

    make signoff

It runs every stage (`synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `swap`, `final`), each of which saves a database under `build/sntl/` and reruns only when the content of its inputs changes, then `signoff run signoff/sntl.toml` on both modes and both corners, and the project's own checks: utilization, SLVT share, scan chains, a shift simulation through all 24 chains, the clock-tree slew at every tree pin against 70 ps at each corner and mode, the clock trunk's share on M5 to M7, and the four-state reset check. The own checks run beside the sign-off run, whose output goes to `build/signoff/sntl.log` and whose last lines are printed when it ends. Every check runs after a failure too, and the target fails if any did. Other targets: `make bench`, `make model` (the Murphi models), `make formal` (the proof of the decoder's range check). `build/` is created by the flow and never committed.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, protocol models, review table |
| `runs/` | the run table, a record of each deciding run, and layout pictures |
