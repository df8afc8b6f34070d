# Kit views at both sign-off corners: slow (SS) for setup and fast (FF) for hold.
# The SRAMs have one typical view, which serves both corners under the derates of the constraints.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(SRAM_LIBS)] {
    read_liberty -corner fast $lib
}
