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

# every supply reached
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(OUT)/pdn_$net.rpt
}

write_db $::env(OUT)/3_pdn.odb
