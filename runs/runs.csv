run,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
first_synthesis,not recorded,synthesis,,,,,,15806,first_synthesis.rst
global_place_density_0.62,not recorded,global placement,,,,,,17514,placement_density.rst
global_place_density_0.72,not recorded,global placement,,,,,,17514,placement_density.rst
repair_without_trees,not recorded,repair_design (stopped),,,,,,,fanout_trees.rst
detail_place_default,not recorded,detailed placement (failed),,,,,,,detailed_placement.rst
detail_place_60_40,not recorded,detailed placement (failed),,,,,,,detailed_placement.rst
ci_flow,not recorded,global placement,,,,,,20968,ci_flow.rst
early_first,not recorded,early sign-off (failed),,,,,,,ci_flow.rst
early_second,not recorded,early sign-off (partial pass),,,,,,,ci_flow.rst
detail_place_150_80,not recorded,detailed placement (stopped after 18 min in legalization),,,,,,,detailed_placement.rst
synth_default_script,aa71b664,synthesis,,,,,,19554,synthesis_for_delay.rst
synth_delay_all_flavours,aa71b664,synthesis,,,,,,21072,synthesis_for_delay.rst
synth_delay_lvt_slvt,aa71b664,synthesis,,,,,,21068,synthesis_for_delay.rst
ci_delay_mapping,aa71b664,early sign-off (partial pass),,,,,,,ci_flow_delay_mapping.rst
legal_caps_kept,aa71b664,detailed placement (stopped after 22 min),,,,,,,legal_placement.rst
legal_caps_removed,aa71b664,detailed placement (failed on 9 cells),,,,,,,legal_placement.rst
legal_halo_move,aa71b664,detailed placement,-745.6,-52079,,,,26468,legal_placement.rst
placed_setup_repair,aa71b664,placement with setup repair,-530.6,-6052,9.3,,,26474,placed_timing.rst
placed_slew_setup_repair,aa71b664,placement with slew and setup repair,-501.0,-6041,9.3,541,,26681,placed_timing.rst
ci_delay_mapping_8_threads,17b3a202 with uncommitted changes,early sign-off (partial pass),,,,,,21180,ci_flow_delay_mapping.rst
placed_port_fixes,0b8b307,placement with slew and setup repair,-249.2,-59609,9.6,133,,27251,placed_timing_port_fixes.rst
placed_c6_read_port,c94e941,placement with slew and setup repair,-155.3,-6071,9.8,,,,placed_read_registers.rst
placed_c7_engine_reads,cb77732,placement with slew and setup repair,-51.4,-1783,9.5,,,,placed_read_registers.rst
clock_tree_c7,cb77732,clock tree with slew and hold repair,-328.4,-112395,-192.9,,,,clock_tree.rst
clock_tree_no_insertion_delay,cb77732,clock tree before repair (not kept),-365.7,,-213.8,,,,clock_tree.rst
clock_tree_root_chain_removed,cb77732,clock tree before repair (not kept),-443.8,,-284.4,,,,clock_tree.rst
global_route_2w2s,cb77732,global route,,,,0,,,routing.rst
detail_route_2w2s,cb77732,detailed route (stopped after 6 iterations),,,,,2350,,routing.rst
global_route_2s,cb77732,global route,,,,0,,,routing.rst
detail_route_2s,cb77732,detailed route,,,,0,0,,routing.rst
gate_copies_span_25um,cb77732,clock tree after repair,-334.1,-120273,-140.2,,,,clock_tree_gates.rst
make_signoff_clean,cb77732,repair after routing (stopped: DRT-1231),-163.9,,-12.5,0,9882,,make_signoff_clean.rst
eco_neighbours_after_grt,cb77732,repair after routing (stopped: DRT-1231),-162.8,,-12.2,,16188,,make_signoff_clean.rst
make_signoff_route_again_routed,cb77732,detailed route (extracted; before repair),-371.2,-293812,-128.8,0,0,,make_signoff_route_again.rst
make_signoff_route_again,cb77732,route after repair (not finished: 2941 markers after iteration 13),-204.8,-161227,-2.7,0,2941,,make_signoff_route_again.rst
hold_repair_passes,cb77732,clock tree with slew and hold repair,-333.9,-120218,-15.5,,,,hold_repair_passes.rst
make_signoff_full_routed,cb77732,detailed route (extracted; before repair),-377.4,-817633,-79.1,0,0,,make_signoff_full.rst
make_signoff_full,cb77732,route after repair (stopped at its bound of 10 iterations),-330.8,,4.8,,2613,,make_signoff_full.rst
split_gate_enables_trial,cee9c23,clock tree with slew and hold repair,-363.2,-399420,-27.4,,,,make_signoff_full.rst
clock_tree_halos,cb77732,clock tree with slew and hold repair,-346.8,-71766,-1.7,,,,clock_tree_halos.rst
split_gate_enables_halos,cee9c23,clock tree with slew and hold repair,-377.4,-258189,-0.4,,,,clock_tree_halos.rst
make_signoff_full_signoff,cb77732,sign-off of the final layout (signoff run; func SS setup; shift SS hold),-266.1,-326500,-50.2,,,31784,make_signoff_full.rst
eco_parasitics,cb77732,repair after routing (before its route),-208.9,-249000,4.8,,,,eco_parasitics.rst
routed_trial_halos_grid,cb77732,detailed route (extracted; before repair),-407.1,-203978,-7.9,0,0,,routed_trial_halos_grid.rst
eco_route_kept_wires_halos_grid,cb77732,route after repair keeping untouched wires (stopped with DRT-1231 twice),-194.5,-154187,5.7,,,,eco_parasitics.rst
pipe_gate_enable_tree,2bfbf0e,clock tree with slew and hold repair,-339.4,-174901,-2.3,,,,pipe_gate_enable.rst
grt_repair,2bfbf0e,global route with repair (flow of 7e9a745),-217.5,-80763,-0.8,0,,,grt_repair.rst
grt_repair_locked,2bfbf0e,global route with repair (flow of 0d1ce25),-212.5,-59104,-2.4,0,,,grt_repair.rst
grt_repair_routed,2bfbf0e,detailed route (extracted; before repair; flow of 7e9a745),-196.0,-101296,-2.5,0,0,,grt_repair.rst
grt_repair_eco_route,2bfbf0e,route after repair of the changed nets only (stopped: DRT-1231 once; second attempt stopped by hand after iteration 0),-174.5,,11.2,,49917,,grt_repair.rst
sq_out_load_select_placed,e57c680,placement with slew and setup repair,-51.4,-741,9.9,,,,sq_out_load_select.rst
sq_out_load_select_tree,e57c680,clock tree with slew and hold repair,-179.7,-164478,-66.7,,,,sq_out_load_select.rst
sq_out_load_select_grt,e57c680,global route with repair (flow of 0d1ce25),-96.1,-73191,11.6,0,,,sq_out_load_select.rst
route_after_grt_repair,2bfbf0e,route after repair of the whole block (stopped at its bound of 10 iterations; flow of 7e9a745),-170.1,-45618,10.1,,2911,,route_after_grt_repair.rst
sq_out_load_select_route,e57c680,detailed route (killed by the out-of-memory handler in iteration 1),,,,,96101,,sq_out_load_select.rst
gate_balance_tree,e57c680,clock tree with slew and hold repair (trial: gate balance at 10 ps),-135.2,-167779,-34.5,,,,gate_balance.rst
gate_balance_grt,e57c680,global route with repair (trial: gate balance at 10 ps),-104.6,-106155,14.6,0,,,gate_balance.rst
setup_repair_bound_grt,e57c680,global route with repair (setup repair unbounded; flow of setup_repair_bound.rst),-34.7,-1694,3.0,0,,,setup_repair_bound.rst
route_after_repair_e57c680_routed,e57c680,detailed route (extracted; before repair; flow of fee64e9),-151.4,-53402,6.5,,0,,route_after_repair_e57c680.rst
route_after_repair_e57c680_final,e57c680,route after repair of the whole block and final layout (own extraction; flow of fee64e9),-86.6,-40659,0.8,,0,31780,route_after_repair_e57c680.rst
repair_sources_routed,e57c680,detailed route (extracted; before repair; flow of 5fd31c2),-64.6,-1791,3.5,,0,,repair_sources_and_swaps.rst
repair_sources_swapped,e57c680,route after repair and swap stage (own extraction; flow of 3c0905e),-62.6,-1892,-2.6,,0,,repair_sources_and_swaps.rst
repair_sources_signoff,e57c680,final layout (sign-off check groups; flow of 3c0905e),-47.4,-1351,-2.6,,0,32270,repair_sources_and_swaps.rst
late_clock_swapped,e57c680,route after repair and swap stage with late clock (own STA; flow of 5937e36),-36.1,-944,1.0,,0,,make_signoff_late_clock.rst
late_clock_signoff,e57c680,final layout (whole sign-off run; flow of 5937e36),-19.8,-372,1.0,,0,32270,make_signoff_late_clock.rst
slew_step_signoff,e57c680,final layout (sign-off timing checks; flow of 341184b),-19.8,-372,1.0,,0,32270,make_signoff_late_clock.rst
d1f8b67_signoff,e57c680,final layout (whole sign-off run; flow of d1f8b67),-19.8,-372,1.0,,0,32270,make_signoff_d1f8b67.rst
port_skew_swapped,e57c680,route after repair and swap stage with port skew step (own STA; flow of a86821d),-5.5,-19,0.4,,0,,swap_port_skew.rst
port_skew_signoff,e57c680,final layout (sign-off timing checks; flow of a86821d),-4.9,-15,-0.4,,0,32270,swap_port_skew.rst
e57c680_placed_rebuilt,e57c680,placed (flow of 83341ab; rebuilt from synthesis),-51.4,-741,9.9,,,,rtl_mend_95189c3.rst
e57c680_grt_rebuilt,e57c680,global route with repair (flow of 83341ab; rebuilt from synthesis),-31.3,-1502,2.9,0,,,rtl_mend_95189c3.rst
rtl_mend_placed,95189c3,placed (flow of cc9b7b6),-125.7,-101460,9.3,,,,rtl_mend_95189c3.rst
rtl_mend_grt,95189c3,global route with repair (flow of cc9b7b6),-84.2,-10013,-18.4,0,,,rtl_mend_95189c3.rst
rtl_mend_routed,95189c3,detailed route (extracted; before repair; flow of cc9b7b6),-80.9,-6729,-3.6,,0,,rtl_mend_95189c3.rst
rtl_mend_eco_route,95189c3,route after repair (extracted; 13 iterations from the repair stage's database; flow of cc9b7b6),-60.9,-9371,-6.9,,0,,rtl_mend_95189c3.rst
rtl_mend_swap,95189c3,swap stage (its own STA at SS/TT/FF; flow of cc9b7b6),-23.3,-167,-11.3,,,,rtl_mend_95189c3.rst
rtl_mend_placed_2,95189c3,placed (flow of cc9b7b6; second build from synthesis),-125.7,-101460,9.3,,,,rtl_mend_95189c3.rst
rtl_mend_grt_2,95189c3,global route with repair (flow of cc9b7b6; second build),-86.5,-9838,-18.4,0,,,rtl_mend_95189c3.rst
rtl_mend_routed_2,95189c3,detailed route at 14 threads (extracted; before repair; flow of cc9b7b6; second build),-96.2,-6854,-4.7,,0,,rtl_mend_95189c3.rst
rtl_mend_eco_route_2,95189c3,route after repair at 14 threads (extracted; SS and FF only; flow of cc9b7b6; second build),-54.2,-6270,-1.1,,0,,rtl_mend_95189c3.rst
rtl_mend_swap_2,95189c3,swap stage (its own STA at SS/TT/FF; flow of cc9b7b6; second build),-9.4,-19,-8.8,,,,rtl_mend_95189c3.rst
rtl_mend_signoff_2,95189c3,final layout (sign-off as check-group runs: timing; drc; make signoff with the rest; flow of cc9b7b6; second build),-9.4,-19,-9.4,,0,32669,rtl_mend_95189c3.rst
grid_vias_routed_3,95189c3,detailed route at 14 threads (flow of f02bbbc; third build),,,,,0,,grid_vias_short_gaps.rst
grid_vias_eco_route_3,95189c3,route after repair at 14 threads (swap stage's first STA at SS/TT/FF; flow of f02bbbc; third build),-80.7,-3971,-5.6,,0,,grid_vias_short_gaps.rst
grid_vias_swap_3,95189c3,swap stage (its own STA at SS/TT/FF; flow of f02bbbc; third build),2.6,0,-10.1,,,,grid_vias_short_gaps.rst
grid_vias_signoff_3,95189c3,final layout (make signoff; flow of c196551; third build),2.6,0,-10.4,,0,32703,grid_vias_short_gaps.rst
