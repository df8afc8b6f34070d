set_thread_count $::env(THREADS)
read_db $::env(OUT)/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid, block pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules, so their
# cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# sram grid, M5 straps across the M4 supply pins
# Each macro gets its own M7 straps at a pitch below the narrowest macro, so that every one reaches the M8 mesh.
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELLS) -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Where a strap of one grid ends a few nanometres inside a crossing strap (a core M7 strap cut at a macro's
# halo, under an M8 strap), pdngen still places a via array on the sliver, with a pad thinner than its cut,
# so that the cut stands outside both metals (V7.AUX.1). Such a via joins nothing that the strap's other
# crossings do not join, and is removed; check_power_grid below proves that every shape is still reached.
proc pdn_inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
                  [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}
set removed [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { continue }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set cuts {}
            set pads {}
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} { lappend cuts $shape } else { lappend pads $shape }
            }
            set sliver 0
            foreach cut $cuts {
                # each cut within a pad on the layer below and on the layer above
                set within 0
                foreach pad $pads {
                    incr within [pdn_inside $cut $pad]
                }
                if {$within < 2} { set sliver 1 }
            }
            if {$sliver} {
                dict incr removed "[[[lindex $cuts 0] getTechLayer] getName] [$via getName]"
                odb::dbSBox_destroy $box
            }
        }
    }
}
set total 0
dict for {kind count} $removed {
    puts "pdn: removed $count via arrays $kind, each with a cut outside its pads"
    incr total $count
}
puts "pdn: $total via arrays removed whose cuts stand outside their metal"

# every supply reached
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(OUT)/pdn_$net.rpt
}

write_db $::env(OUT)/3_pdn.odb
