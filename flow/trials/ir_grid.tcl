# IR trial: OpenROAD's own static drop analysis (psm, not signoff) of a routed layout with its grid rebuilt at
# other strap pitches. Relative figures only: psm takes its default activity and the M8 and M9 resistances set below.
# Usage, from the project root: make -f flow/trials/ir_grid.mk LAYOUT=build/c7r/final.odb PITCH5=5.4 PITCH6=10.8 \
#     PITCH8=21.6 PITCH9=21.6 LOG=build/ir_trial.log   (PITCH8=base keeps the layout's own grid)
source flow/kit_corners.tcl
read_db $::env(LAYOUT)
read_sdc constraints/func.sdc
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set pitch8 $::env(PITCH8)
set pitch9 $::env(PITCH9)
if {$pitch8 ne "base"} {
  pdngen -ripup
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PITCH5) -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PITCH6) -offset 1.08
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.16
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $pitch8 -offset 5.4
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pitch9 -offset 5.4
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  define_pdn_grid -name sram -macro -cells $::env(SRAM_CELLS) -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PITCH6) -offset 1.08
  add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid sram -layers {M7 M8}
  pdngen
}
set n 0
foreach b [[ord::get_db_block] getBTerms] { if {[$b getSigType] eq "POWER"} { foreach p [$b getBPins] { incr n [llength [$p getBoxes]] } } }
puts "irexp: VDD pin shapes $n"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
