# Clock tree, port budgets after the tree, setup and hold repair.
source flow/kit_corners.tcl
read_db $::env(OUT)/5_0_gates.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]
set reports $::env(OUT)/reports
file mkdir $reports

# Clusters of at most CTS_CLUSTER_SIZE sinks within CTS_CLUSTER_DIAMETER um keep every leaf's slew under the
# 70 ps clock limit at SS. The SRAMs and the clock gates share the macro tree, which the builder balances
# against the register tree. Their clusters are kept small, because the default diameter of 168 um left an
# SRAM 290 ps behind the registers. The non-default rule goes on the trunk after repair (ODB-0445 otherwise).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_DIAMETER) -apply_ndr none \
    -repair_clock_nets
write_db $::env(OUT)/5_cts_tree.odb

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The scan enable is left free in the flow so that its trees get slew repair and the shift paths hold repair;
# sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set_case_analysis 0 [get_ports scan_en]
report_clock_skew > $reports/5_cts_skew_before_repair.rpt
report_worst_slack -max > $reports/5_cts_slack_before_repair.rpt
report_worst_slack -min >> $reports/5_cts_slack_before_repair.rpt
unset_case_analysis [get_ports scan_en]

repair_design
detailed_placement
estimate_parasitics -placement
# setup is repaired in mode func, where the scan enable is low
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_PASSES)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# trunk nets under the non-default rule; leaf nets are told apart by their sinks
create_ndr -name $::env(CLOCK_NDR) -spacing {M5 *2 M6 *2 M7 *2} -width {M5 *2 M6 *2 M7 *2}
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
        $net setNonDefaultRule [$block findNonDefaultRule $::env(CLOCK_NDR)]
        incr trunk
    } else {
        incr leaf
    }
}
puts "cts: $trunk trunk nets under $::env(CLOCK_NDR), $leaf leaf nets"

# reports in mode func
set_case_analysis 0 [get_ports scan_en]
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_skew >> $reports/5_cts_skew.rpt
report_worst_slack -max > $reports/5_cts_slack.rpt
report_worst_slack -min >> $reports/5_cts_slack.rpt
report_tns >> $reports/5_cts_slack.rpt
report_design_area >> $reports/5_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

write_db $::env(OUT)/5_cts.odb
