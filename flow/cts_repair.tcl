# Legal placement of the tree, port budgets after the tree, setup and hold repair.
source flow/kit_corners.tcl
read_db $::env(OUT)/5_1_tree.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]
set reports $::env(OUT)/reports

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
# Setup repair here had not finished its first pass after 12 minutes, with 2,630 failing endpoints and most of
# them on the clock gates' enables, so setup waits for the repair on extracted parasitics after routing.
# The func constraints take the crossings between clk and ring_clk out of hold, but the shift mode times both clocks
# as one shift clock, and sign-off there found the ring handshake's synchronizer inputs short of hold (-50.2 ps at SS
# in runs/make_signoff_full.rst). Hold repair therefore sees the crossings too; a buffer or two on an asynchronous
# input changes nothing in func.
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# repair_timing -hold counts each failing endpoint that it visits as a pass and stops at 10,000 passes by
# default: after the tree, with 17,520 failing endpoints, that was one sweep of one buffer an endpoint, which
# left -140 ps. The bound is lifted; buffer count and area still bound the repair.
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}] -max_passes 100000000
# About 30,000 hold buffers fill some rows: with the placer's default reach of about 27 um, one of them found no
# site on the RTL of cee9c23 (DPL-0036), so the search may go 100 um each way.
detailed_placement -max_displacement {100 100}
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement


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
