# Global route, repair on its parasitics, antenna check.
source flow/kit_corners.tcl
read_db $::env(OUT)/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source flow/rc.tcl
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# The router gives every net of clock type the clock range, so the leaf nets route as signals and only the
# trunk, which carries the non-default rule, stays on M5 to M7. Their type is restored before the database is saved.
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
        $net setSigType SIGNAL
        lappend leaf_nets $net
    }
}
puts "route: [llength $leaf_nets] clock leaf nets routed with the signals"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/6_1_slack_before_repair.rpt
report_worst_slack -min >> $reports/6_1_slack_before_repair.rpt
report_tns >> $reports/6_1_slack_before_repair.rpt

# repair on global-route parasitics, each followed by an incremental route of the moved nets
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt
set_placement_padding -global -left 0 -right 0
global_connect

# The kit's technology LEF has no antenna rules, so the check has nothing to find and no diode is inserted.
check_antennas -report_file $reports/6_1_antennas.rpt

foreach net $leaf_nets {
    $net setSigType CLOCK
}
estimate_parasitics -global_routing
report_worst_slack -max > $reports/6_1_slack.rpt
report_worst_slack -min >> $reports/6_1_slack.rpt
report_tns >> $reports/6_1_slack.rpt
report_design_area >> $reports/6_1_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_electrical.rpt
report_clock_skew > $reports/6_1_skew.rpt

write_guides $::env(OUT)/6_1_route.guide
write_db $::env(OUT)/6_1_grt.odb
