# Repair on the routed database with extracted parasitics, then a new global route of the whole block for the route
# after repair.
source flow/kit_corners.tcl
read_db $::env(OUT)/6_2_routed.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source flow/rc.tcl
# Nets that the repair creates have no extracted parasitics and would be judged without wires (EST-0027), so
# every net gets a placement estimate first, and the extracted values then replace it wherever they exist.
estimate_parasitics -placement
read_spef -corner slow $::env(OUT)/6_2_routed.spef
read_spef -corner fast $::env(OUT)/6_2_routed.spef
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# reports in mode func
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $reports/6_3_slack_before_eco.rpt
report_worst_slack -min >> $reports/6_3_slack_before_eco.rpt
report_tns >> $reports/6_3_slack_before_eco.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_3_setup_before_eco.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_3_hold_before_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_electrical_before_eco.rpt
unset_case_analysis [get_ports scan_en]

# Cells that the repair leaves alone stay where they are, so only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Synthesis maps each constant to one tie cell for the whole block, and the placement's fanout trees buffer it to
# every load; repair_design leaves nets driven by a constant alone, so those trees kept their slew: on the final
# layout of e57c680, 488 of the 2,262 pins over the slew limit lay on them, up to 396 ps at the merger's CID bank
# write data (bits that the RTL writes as zero) (runs/route_after_repair_e57c680.rst). The trees' buffers are
# removed, except where they drive a port, and every load gets a tie cell of its own beside it.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}
set tie_buffers {}
set pending $tie_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]]} { continue }
        foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
                if {[llength [[$out getNet] getBTerms]] == 0} {
                    lappend tie_buffers [$load getName]
                }
            }
        }
    }
}
puts "eco: [llength $tie_nets] tie nets, [llength $tie_buffers] buffers in their trees"
if {[llength $tie_buffers] > 0} {
    # remove_buffers with an empty or unmatched list removes every buffer of the block
    set cells [get_cells $tie_buffers]
    if {[llength $cells] != [llength $tie_buffers]} {
        error "eco: [llength $cells] cells found for [llength $tie_buffers] tie-tree buffers"
    }
    remove_buffers {*}$cells
}
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
    repair_tie_fanout -separation 0.5 [lindex $tie 0]/[lindex $tie 1]
}
set tie_loads 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { incr tie_loads }
}
puts "eco: $tie_loads tie cells after the repair of tie fanout"

# Scan stitching moved some port buffers next to their chain ends, and others stand beyond a macro from their
# pin, and repair leaves the net between a port and its buffer alone. Each such port gets a buffer of its own
# at its pin, or where its pin lies beside a macro at the nearest point outside the macro's halo, so that the long
# wire becomes an inner net that repair can split. On the e57c680 build the 547 ports beside macros were left
# without one, and the scan outputs among them read up to 750 ps of slew on the final layout
# (runs/route_after_repair_e57c680.rst).
set halos {}
foreach blockage [$block getBlockages] {
    lappend halos [$blockage getBBox]
}
set core [$block getCoreArea]
# A point inside a macro's halo moves to the nearest point just outside that halo, within the core, and again if
# that lands in another halo; a port whose pin reaches no free point within three moves keeps its net as it is.
proc free_point {px py halos core} {
    set points [list [list $px $py]]
    for {set round 0} {$round < 3} {incr round} {
        set next {}
        foreach point $points {
            lassign $point x y
            set inside {}
            foreach box $halos {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set inside $box
                    break
                }
            }
            if {$inside eq ""} {
                return $point
            }
            foreach candidate [list [list [expr {[$inside xMin] - 1000}] $y] [list [expr {[$inside xMax] + 1000}] $y]                     [list $x [expr {[$inside yMin] - 1000}]] [list $x [expr {[$inside yMax] + 1000}]]] {
                lassign $candidate cx cy
                if {$cx > [$core xMin] && $cx < [$core xMax] && $cy > [$core yMin] && $cy < [$core yMax]} {
                    lappend next $candidate
                }
            }
        }
        # nearest first, so that the first free point found in a round is the nearest of that round
        set points [lsort -command [list apply {{px py a b} {
            lassign $a ax ay
            lassign $b bx by
            expr {(abs($ax - $px) + abs($ay - $py)) - (abs($bx - $px) + abs($by - $py))}
        }} $px $py] $next]
    }
    foreach point $points {
        lassign $point x y
        set inside 0
        foreach box $halos {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
        }
        if {!$inside} {
            return $point
        }
    }
    return {}
}
set port_buffers 0
set beside_macros 0
set unreached 0
set failed_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
    set pin [$bterm getBBox]
    set iterm [lindex [$net getITerms] 0]
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) < 20000} { continue }
    set px [expr {min(max([$pin xMin], [$core xMin] + 1000), [$core xMax] - 1000)}]
    set py [expr {min(max([$pin yMin], [$core yMin] + 1000), [$core yMax] - 1000)}]
    set point [free_point $px $py $halos $core]
    if {$point eq ""} {
        incr unreached
        continue
    }
    if {$point ne [list $px $py]} {
        incr beside_macros
    }
    lassign $point px py
    # a buffer no nearer its pin than the cell that drives the port gains nothing
    if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) <= abs($px - [$pin xMin]) + abs($py - [$pin yMin])} {
        incr unreached
        continue
    }
    if {[catch {insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
            -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
            -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers} message]} {
        puts "eco: no buffer at [$bterm getName]: $message"
        incr failed_ports
        continue
    }
    incr port_buffers
}
puts "eco: $port_buffers port buffers added at their pins ($beside_macros of them beside a macro's halo),\
    $unreached ports with no free point nearer their pin than their driver"
if {$failed_ports > 0} {
    puts "eco: $failed_ports port buffers could not be inserted"
}
# The SRAMs' clock pins sit on their top edges, inside the macros' halos, and the tree's last buffer stands outside
# the halo, up to 80 um away on the final layout of e57c680, whose CID bank 0 clock pin read 113.8 ps of slew at SS
# against 70 (runs/route_after_repair_e57c680.rst). repair_design leaves clock nets alone, so each SRAM clock pin
# farther than SRAM_CLOCK_REACH_UM from its driver gets a clock buffer of its own at the nearest point outside the
# halo. Its delay moves the SRAM's clock later by a buffer's delay; the timing repair below sees that.
set sram_clock_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { continue }
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [$driver getBBox]
        set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$reach <= $::env(SRAM_CLOCK_REACH_UM) * 1000} { continue }
        set point [free_point $px $py $halos $core]
        if {$point eq ""} {
            puts "eco: no free point beside the clock pin of [$inst getName]"
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set load ""
        foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_full_name $candidate] eq [string map {\\ {}} $name]} { set load $candidate }
        }
        if {$load eq ""} {
            error "eco: no timing pin for $name"
        }
        insert_buffer -load_pins $load -buffer_cell $::env(CTS_ROOT_BUFFER) \
            -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]] \
            -buffer_name eco_sram_clock_buffer_$sram_clock_buffers -net_name eco_sram_clock_net_$sram_clock_buffers
        puts "eco: clock buffer for $name, [expr {$reach / 1000.0}] um from its driver"
        incr sram_clock_buffers
    }
}
puts "eco: $sram_clock_buffers SRAM clock pins got a clock buffer beside them"

# Slew is repaired with a margin, since the route after repair takes new routes for every net: on the final layout
# of e57c680, 1,347 of the 1,638 pins over the limit on nets driven by logic lay within 10% of it
# (runs/route_after_repair_e57c680.rst).
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PERCENT)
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
# setup is repaired in mode func, where the scan enable is low
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
puts "eco: $changed new or resized cells"
# a site of padding keeps the new cells off their neighbours' pins, as in the tree's legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Every signal wire is removed, and the next stage routes the whole block again. An incremental detailed route of
# the changed nets alone stopped with DRT-1231 (no access point) at the scan inputs of unchanged flops, three times
# on the C7 layout and the clean build (runs/make_signoff_clean.rst) and once more after the repair at global route
# (runs/grt_repair.rst).
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco: wires of all $unrouted routed signal nets removed, to be routed again"

# New guides for every net, from a global route with the global route stage's layers and capacity derating. The
# incremental global route that this stage ran before started in a session without those settings: in the window
# where the route after repair twice stopped with markers, the 898 nets whose guides it changed there went from
# 5,470 to 2,919 guide boxes on M4 to M7, onto M2 and M3, which the window's own cells already crowd
# (runs/route_after_grt_repair.rst). The commands repeat those of flow/route_global.tcl; the trunk rule stays on
# its nets in the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/6_3_congestion.rpt -allow_congestion -verbose
write_db $::env(OUT)/6_3_repaired.odb
