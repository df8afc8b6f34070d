# Detailed route on the global guides stored in the database: the routed stage (6_1_grt.odb to 6_2_routed.odb)
# and the route after the repair (6_3_repaired.odb to 6_3_eco.odb) name their databases and report prefix.
source flow/kit_corners.tcl
read_db $::env(OUT)/$::env(ROUTE_DB_IN)
set prefix $::env(ROUTE_REPORTS)
set reports $::env(OUT)/reports

# the guides keep the trunk on its layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/${prefix}_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/${prefix}_antennas.rpt
report_design_area

write_db $::env(OUT)/$::env(ROUTE_DB_OUT)
