source flow/kit.tcl
read_db $::env(OUT)/4_4_repaired.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set reports $::env(OUT)/reports
file mkdir $reports

# The legalizer takes a partial blockage as a hard one, so the channel caps of global placement are removed
# first.
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
        odb::dbBlockage_destroy $blockage
    } else {
        lappend hard [$blockage getBBox]
    }
}

# Buffers that repair_design put on nets across the descriptor store lie inside its macros, out of reach of
# the legalizer's window. Each cell inside a macro's halo is moved in the shortest of the four directions that
# clears every halo, since the halos of stacked macros overlap.
set core [$block getCoreArea]
set far [expr {1 << 30}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc inside {x y} {
    foreach box $::hard {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return $box
        }
    }
    return ""
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x0 y0
    set width [[$inst getMaster] getWidth]
    # port buffers can sit on the pin, beyond the core edge
    set x0 [expr {min(max($x0, [$core xMin]), [$core xMax] - $width)}]
    set y0 [expr {min(max($y0, [$core yMin]), [$core yMax] - $row_height)}]
    if {[inside $x0 $y0] eq ""} {
        $inst setLocation $x0 $y0
        continue
    }
    set best ""
    set best_step $far
    foreach direction {left right down up} {
        set x $x0
        set y $y0
        while {[set box [inside $x $y]] ne ""} {
            switch $direction {
                left { set x [expr {[$box xMin] - $width}] }
                right { set x [expr {[$box xMax] + 1}] }
                down { set y [expr {[$box yMin] - $row_height}] }
                up { set y [expr {[$box yMax] + 1}] }
            }
        }
        if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $row_height > [$core yMax]} continue
        set step [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$step < $best_step} {
            set best_step $step
            set best [list $x $y]
        }
    }
    if {$best eq ""} {
        error "legal: no way out of the halos for [$inst getName]"
    }
    $inst setLocation {*}$best
    incr moved
}
puts "legal: $moved cells moved out of macro halos"

# legalize
detailed_placement
check_placement -verbose

# timing before setup repair
estimate_parasitics -placement
report_worst_slack -max > $reports/4_5_legal_slack.rpt
report_tns >> $reports/4_5_legal_slack.rpt
report_design_area >> $reports/4_5_legal_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_5_legal_setup.rpt

write_db $::env(OUT)/4_5_legal.odb
