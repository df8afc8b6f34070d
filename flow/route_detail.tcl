# Detailed route on the global guides stored in the database.
source flow/kit_corners.tcl
read_db $::env(OUT)/6_1_grt.odb
set reports $::env(OUT)/reports

detailed_route -output_drc $reports/6_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/6_2_antennas.rpt
report_design_area

write_db $::env(OUT)/6_2_routed.odb
