# Fill, supply connections and the final views.
source flow/kit_corners.tcl
read_db $::env(OUT)/6_4_swapped.odb
set reports $::env(OUT)/reports

# A net that shares an instance's name makes the Verilog netlist illegal, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/7_grid_$net.rpt
}
report_design_area

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT)/final.v
