# Kit views at both sign-off corners: slow (SS) for setup and fast (FF) for hold. A stage that sets kit_typical
# loads the typical (TT) corner as well, where hold can be worse than at FF once clock cells change flavour.
# The SRAMs have one typical view, which serves every corner under the derates of the constraints.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
if {[info exists ::kit_typical]} {
    define_corners slow fast typ
    foreach lib [concat $::env(TT_LIBS) $::env(SRAM_LIBS)] {
        read_liberty -corner typ $lib
    }
} else {
    define_corners slow fast
}
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(SRAM_LIBS)] {
    read_liberty -corner fast $lib
}
