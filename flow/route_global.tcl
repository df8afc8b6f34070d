# Global route, trunk on the clock layers, leaves with the signals.
source flow/kit_corners.tcl
read_db $::env(OUT)/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# The router gives the clock range to every net that the timer counts as clock, so the clock stops at the
# drivers of the leaf nets (the clock nets without the trunk's rule), which then route as signals. Timing is
# not read in this session, and the repair stages before and after it see the whole tree.
set leaf_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} { continue }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "output"} {
            lappend leaf_drivers $pin
        }
    }
}
set_sense -type clock -stop_propagation $leaf_drivers
puts "route: [llength $leaf_drivers] clock leaf nets routed with the signals"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

pin_access
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/6_1_congestion.rpt -allow_congestion -verbose

# The kit's technology LEF has no antenna rules, so the check has nothing to find and no diode is inserted.
check_antennas -report_file $reports/6_1_antennas.rpt

write_guides $::env(OUT)/6_1_route.guide
write_db $::env(OUT)/6_1_grt.odb
