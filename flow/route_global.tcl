# Global route, trunk on the clock layers.
source flow/kit_corners.tcl
read_db $::env(OUT)/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# The trunk, the clock nets whose loads are all clock buffers or gates, gets double spacing on M5 to M7. A double
# width as well broke the kit's rect-only rule at the trunk's joins, 2,319 times on M5 and 12 on M6 after six
# detailed-route iterations, so the trunk keeps the default width.
create_ndr -name $::env(CLOCK_NDR) -spacing {M5 *2 M6 *2 M7 *2}
set rule [$block findNonDefaultRule $::env(CLOCK_NDR)]
set trunk 0
set leaf 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set to_buffers 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set load [$iterm getInst]
        if {![string match clkbuf_* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} {
            set to_buffers 0
            break
        }
    }
    if {$to_buffers} {
        $net setNonDefaultRule $rule
        incr trunk
    } else {
        $net setNonDefaultRule NULL
        incr leaf
    }
}
puts "route: $trunk trunk nets under $::env(CLOCK_NDR), $leaf leaf nets"

# The clock range binds the nets above the leaves, and the leaf nets into register clock pins take the signal
# range, so the trunk alone is held to M5 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

pin_access
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/6_1_congestion.rpt -allow_congestion -verbose

# The kit's technology LEF has no antenna rules, so the check has nothing to find and no diode is inserted.
check_antennas -report_file $reports/6_1_antennas.rpt

write_guides $::env(OUT)/6_1_route.guide
write_db $::env(OUT)/6_1_grt.odb
