# Repair on the routed database with extracted parasitics, then an incremental route of the changed nets.
source flow/kit_corners.tcl
read_db $::env(OUT)/6_2_routed.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source flow/rc.tcl
read_spef -corner slow $::env(OUT)/6_2_routed.spef
read_spef -corner fast $::env(OUT)/6_2_routed.spef
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# reports in mode func
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $reports/6_3_slack_before_eco.rpt
report_worst_slack -min >> $reports/6_3_slack_before_eco.rpt
report_tns >> $reports/6_3_slack_before_eco.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_3_setup_before_eco.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_3_hold_before_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_electrical_before_eco.rpt
unset_case_analysis [get_ports scan_en]

# Cells that the repair leaves alone stay where they are, so only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
# setup is repaired in mode func, where the scan enable is low
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_PASSES) \
    -max_iterations $::env(REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
puts "eco: $changed new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# nets on new, resized or moved cells lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: wires of $touched nets removed"
global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt
detailed_route -output_drc $reports/6_3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/6_3_antennas.rpt

write_db $::env(OUT)/6_3_eco.odb
