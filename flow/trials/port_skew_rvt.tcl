# Trial for the swap stage's port skew step: gives the clock cells named in SWAP_CELLS their RVT variant on the swap
# stage's database ($OUT/6_4_swapped.odb with $OUT/6_3_eco.spef) and prints setup (func), hold and the clock arrival
# at four sq_out stage registers before and after, then the worst hold paths and the worst hold path into the stage
# registers. Run from the project's root, e.g.
#   SWAP_CELLS="clkbuf_0_u_sq_out.stage_clk_copy25 clkbuf_0_u_sq_out.stage_clk_copy26" OUT=build/sntl THREADS=4 \
#   openroad -no_init -exit flow/trials/port_skew_rvt.tcl   (with the flow's environment, as make sets it)
source flow/kit_corners.tcl
read_db $::env(OUT)/6_4_swapped.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
read_spef -corner slow $::env(OUT)/6_3_eco.spef
read_spef -corner fast $::env(OUT)/6_3_eco.spef
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
proc figures {tag} {
  set_case_analysis 0 [get_ports scan_en]
  set ws [sta::format_time [sta::worst_slack_cmd max] 2]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  unset_case_analysis [get_ports scan_en]
  set wh [sta::format_time [sta::worst_slack_cmd min] 2]
  set a {}
  foreach r {u_sq_out.stage[410]$_DFFE_PP_ u_sq_out.stage[406]$_DFFE_PP_ u_sq_out.stage[150]$_DFFE_PP_ u_sq_out.stage[163]$_DFFE_PP_} {
    lappend a [format %.1f [get_property [get_pins "$r/CLK"] arrival_max_rise]]
  }
  puts "trial $tag: setup $ws tns $tns hold $wh arrivals $a"
}
figures before
foreach c [get_cells {clkbuf_0_u_sq_out.stage_clk_copy25 clkbuf_0_u_sq_out.stage_clk_copy26}] {
  puts "cell [get_full_name $c] [get_property $c ref_name]"
}
foreach name $::env(SWAP_CELLS) {
  set inst [[ord::get_db_block] findInst $name]
  set m [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L)$} $m {_ASAP7_75t_R} t
  replace_cell [get_cells $name] [lindex [get_lib_cells */$t] 0]
  puts "swap $name $m -> $t"
}
figures after
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -to [get_cells u_sq_out.stage*] -format full_clock_expanded -digits 1
