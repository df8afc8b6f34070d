# The grid's via stacks from M2 to M5 leave an M3 pad 34 nm tall across 90 nm at each rail under an M5 strap.
# Its two short sides face the signal wires on the next M3 tracks at 21 nm, where the design rule manual asks
# 25 nm of a side of at most 36 nm facing a longer one (tip-to-side, M1 to M3 section), and the router, whose
# technology LEF gives 18 nm, keeps only that. Each such pad is made as tall as the height given (38 nm in flow/finish.tcl) about its centre,
# so that its sides count as long ones, for which 18 nm holds. Sourced by flow/finish.tcl on the routed database.
proc grow_grid_pads {height_nm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {int(round($height_nm * $dbu / 1000.0))}]
    set layer [[[ord::get_db] getTech] findLayer M3]
    set grown 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            set pads {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
                set tall [expr {[$box yMax] - [$box yMin]}]
                if {$tall < $height && [$box xMax] - [$box xMin] > $tall} { lappend pads $box }
            }
            foreach box $pads {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set low [expr {$centre - $height / 2}]
                odb::dbSBox_create $swire $layer [$box xMin] $low [$box xMax] [expr {$low + $height}] [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr grown
            }
        }
    }
    puts "finish: $grown grid pads on M3 made [expr {$height * 1000.0 / $dbu}] nm tall"
    return $grown
}
