# Detailed route on the global guides stored in the database.
source flow/kit_corners.tcl
read_db $::env(OUT)/6_1_grt.odb
set reports $::env(OUT)/reports

# the guides keep the trunk on its layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/6_2_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/6_2_antennas.rpt
report_design_area

write_db $::env(OUT)/6_2_routed.odb
