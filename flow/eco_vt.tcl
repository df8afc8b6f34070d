# Threshold-voltage swaps on the routed database, for the setup misses that the route after repair leaves. The kit's
# L, R and SL variants of each of its 212 cells have one LEF abstract but for their implant layers (compared by
# flow/trials/lef_vt_compare.py), so a swap leaves every wire as it was routed and needs no route after it.
# Each round swaps the cells on the failing setup paths, in mode func, to their SLVT variant where every signal pin
# of the cell keeps at least VT_SWAP_HOLD_GUARD_PS of hold slack; hold is judged as the flow's hold repairs judge it,
# with the scan enable free and the crossings between clk and ring_clk timed, which covers shift. Clock-tree cells
# are left alone. A swap that leaves a hold miss at the end is undone. The clock cells that feed only the capture
# registers of the setup misses left then take their RVT variant (VT_SWAP_LATE_CLOCK), and the swaps run again.
# The drivers of nets over the transition limit take their SLVT variant (VT_SWAP_SLEW).
# Last, the cells on failing hold paths take a slower variant where setup allows.
source flow/kit_corners.tcl
read_db $::env(OUT)/$::env(SWAP_DB_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
read_spef -corner slow $::env(OUT)/$::env(SWAP_SPEF)
read_spef -corner fast $::env(OUT)/$::env(SWAP_SPEF)
set block [ord::get_db_block]
set reports $::env(OUT)/reports
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]

proc setup_figures {} {
    set_case_analysis 0 [get_ports scan_en]
    set figures [list [sta::format_time [sta::worst_slack_cmd max] 2] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
    unset_case_analysis [get_ports scan_en]
    return $figures
}

proc hold_figure {} {
    unset_case_analysis [get_ports scan_en]
    return [sta::format_time [sta::worst_slack_cmd min] 2]
}

# the least slack over a cell's signal pins, in ps, of hold (slack_min) or setup (slack_max)
proc cell_slack {property cell} {
    set least 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ni {input output}} { continue }
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF"} { continue }
        set least [expr {min($least, $slack)}]
    }
    return $least
}

proc cell_hold_slack {cell} {
    return [cell_slack slack_min $cell]
}

proc cell_setup_slack {cell} {
    return [cell_slack slack_max $cell]
}

proc slvt_variant {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} { return "" }
    set cells [get_lib_cells -quiet */$target]
    if {$cells eq ""} { return "" }
    return [lindex $cells 0]
}

proc is_clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# the cells on the paths that find_timing_paths lists with negative slack, ports aside; returns the count of endpoints
# and the cells by name
proc failing_path_cells {delay} {
    set cells [dict create]
    set ends 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0] {
        incr ends
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_port]} { continue }
            set cell [get_cells -of_objects $pin]
            dict set cells [get_full_name $cell] $cell
        }
    }
    return [list $ends $cells]
}

# Gives each of the cells, clock-tree cells aside, the variant that the proc named by variant returns for its master,
# where the proc named by slack returns at least guard for the cell; with record, the global dict of that name keeps
# each swapped cell's first master. Returns the counts of cells swapped and of cells kept for the guard.
proc swap_cells {cells variant slack guard {record ""}} {
    set count 0
    set held 0
    dict for {name cell} $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [is_clock_cell $inst]} { continue }
        set master [[$inst getMaster] getName]
        set target [$variant $master]
        if {$target eq ""} { continue }
        if {[$slack $cell] < $guard} {
            incr held
            continue
        }
        if {$record ne ""} {
            upvar #0 $record kept
            if {![dict exists $kept $name]} {
                dict set kept $name [list $cell $master]
            }
        }
        replace_cell $cell $target
        incr count
    }
    return [list $count $held]
}

lassign [setup_figures] wns tns
puts "swap: before, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
set guard [expr {$::env(VT_SWAP_HOLD_GUARD_PS) * 1.0}]
set swapped [dict create]
# setup swaps in rounds, then the undo of those that end with a hold miss
proc setup_swaps {} {
    global guard swapped
    for {set round 1} {$round <= $::env(VT_SWAP_ROUNDS)} {incr round} {
        set_case_analysis 0 [get_ports scan_en]
        lassign [failing_path_cells max] ends candidates
        unset_case_analysis [get_ports scan_en]
        lassign [swap_cells $candidates slvt_variant cell_hold_slack $guard swapped] count held
        lassign [setup_figures] wns tns
        puts "swap: round $round, $ends failing endpoints, $count cells to SLVT, $held kept for hold,\
            setup $wns ps, TNS $tns ps"
        if {$count == 0} { break }
    }

    # swaps that end with a hold miss on one of their cell's pins are undone
    set undone 0
    for {set round 1} {$round <= 3} {incr round} {
        unset_case_analysis [get_ports scan_en]
        set back 0
        dict for {name entry} $swapped {
            lassign $entry cell master
            if {[cell_hold_slack $cell] >= 0} { continue }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            dict unset swapped $name
            incr back
        }
        incr undone $back
        if {$back == 0} { break }
    }
    lassign [setup_figures] wns tns
    puts "swap: after, [dict size $swapped] cells swapped to SLVT ($undone undone for hold), setup $wns ps, TNS $tns ps,\
        hold [hold_figure] ps"
}
setup_swaps

# Late clock: the setup misses that the swaps leave are input paths into registers that are clocked earlier than the
# clock latency that the port budgets follow (the sq_out data registers, runs/repair_sources_and_swaps.rst). Each
# clock cell whose registers are all capture registers of failing setup endpoints takes its RVT variant, which
# delays their clock without a route, and the setup swaps then run again on what still fails. The hold misses that
# this may bring go to the hold step below. VT_SWAP_LATE_CLOCK = 0 leaves the step out.

# registers downstream of a clock cell, through clock buffers, inverters and gates
proc clock_sinks {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} { continue }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master] || [[$cell getMaster] isBlock]} {
                lappend found [$cell getName]
            } else {
                lappend found {*}[clock_sinks $cell]
            }
        }
    }
    return $found
}

proc late_clock_cells {} {
    global block
    set_case_analysis 0 [get_ports scan_en]
    set targets [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0] {
        set pin [$path_end pin]
        if {[get_property $pin is_port]} { continue }
        dict set targets [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    unset_case_analysis [get_ports scan_en]
    set chosen [dict create]
    dict for {name _} $targets {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} { continue }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set net [$iterm getNet] }
        }
        # walk up the clock path while every register below the driver is a target
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [dict exists $chosen [$driver getName]]} { break }
            set all 1
            foreach sink [clock_sinks $driver] {
                if {![dict exists $targets $sink]} { set all 0; break }
            }
            if {!$all} { break }
            dict set chosen [$driver getName] $driver
            set next "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A")} {
                    set next [$iterm getNet]
                }
            }
            set net $next
        }
    }
    return [list [dict size $targets] $chosen]
}

if {$::env(VT_SWAP_LATE_CLOCK)} {
    lassign [late_clock_cells] registers chosen
    set late 0
    dict for {name inst} $chosen {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} target]} { continue }
        set new [[ord::get_db] findMaster $target]
        if {$new eq "NULL"} { continue }
        $inst swapMaster $new
        puts "swap: late clock, $name $master to $target"
        incr late
    }
    lassign [setup_figures] wns tns
    puts "swap: late clock, $registers capture registers, [dict size $chosen] clock cells feed only them, $late to RVT,\
        setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
    setup_swaps
    lassign [setup_figures] wns tns
    puts "swap: after late clock, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
}

# Slew: the drivers of the nets with a pin over the constraints' transition limit take their SLVT variant, whose
# stronger drive shortens the transition, where each of the driver's signal pins keeps VT_SWAP_HOLD_GUARD_PS of hold
# slack. Clock-tree cells, input ports and tie cells are left alone. A trial of this step on the swap stage's database
# of the e57c680 build took the pins over the limit from 452 to 237 in one round, setup and hold unchanged
# (flow/trials/slew_vt.tcl). VT_SWAP_SLEW = 0 leaves the step out.
proc slew_pins {} {
    set listing $::env(OUT)/reports/6_4_slew_violators.rpt
    report_check_types -max_slew -violators > $listing
    set pins {}
    set table 0
    set in [open $listing]
    while {[gets $in line] >= 0} {
        if {[string match "max slew*" $line]} { set table 1 }
        if {[lindex $line end] eq "(VIOLATED)"} {
            lappend pins [lindex $line 0]
        }
    }
    close $in
    if {[llength $pins] > 0 && !$table} { error "swap: slew violators without a max slew table in $listing" }
    return [lsort -unique $pins]
}

if {$::env(VT_SWAP_SLEW)} {
    unset_case_analysis [get_ports scan_en]
    puts "swap: slew, [llength [slew_pins]] pins over the limit"
    for {set round 1} {$round <= $::env(VT_SWAP_ROUNDS)} {incr round} {
        set drivers [dict create]
        foreach name [slew_pins] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { continue }
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set cell [get_cells -of_objects $driver]
                    dict set drivers [get_full_name $cell] $cell
                }
            }
        }
        lassign [swap_cells $drivers slvt_variant cell_hold_slack $guard] count held
        set left [llength [slew_pins]]
        lassign [setup_figures] wns tns
        puts "swap: slew round $round, [dict size $drivers] drivers, $count to SLVT, $held kept for hold, $left pins over\
            the limit, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
        if {$count == 0} { break }
    }
}

# Hold: the cells on the failing hold paths take their next slower variant (SL to L, L to R) where each of the
# cell's signal pins keeps VT_SWAP_SETUP_GUARD_PS of setup slack in mode func. The route after repair of 5fd31c2 left
# three hold misses of up to 2.6 ps in the descriptor store, which the repair stage before it had met
# (runs/repair_sources_and_swaps.rst).
proc slower_variant {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} target] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} target]} {
        set cells [get_lib_cells -quiet */$target]
        if {$cells ne ""} { return [lindex $cells 0] }
    }
    return ""
}

set setup_guard [expr {$::env(VT_SWAP_SETUP_GUARD_PS) * 1.0}]
set slowed 0
for {set round 1} {$round <= $::env(VT_SWAP_ROUNDS)} {incr round} {
    unset_case_analysis [get_ports scan_en]
    lassign [failing_path_cells min] ends candidates
    if {$ends == 0} { break }
    set_case_analysis 0 [get_ports scan_en]
    lassign [swap_cells $candidates slower_variant cell_setup_slack $setup_guard] count held
    incr slowed $count
    unset_case_analysis [get_ports scan_en]
    puts "swap: hold round $round, $ends failing endpoints, $count cells to a slower variant, $held kept for setup,\
        hold [hold_figure] ps"
    if {$count == 0} { break }
}
lassign [setup_figures] wns tns
puts "swap: after hold, $slowed cells to a slower variant, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $reports/6_4_slack.rpt
report_tns >> $reports/6_4_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_4_setup.rpt
unset_case_analysis [get_ports scan_en]
report_worst_slack -min >> $reports/6_4_slack.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_4_hold.rpt
write_db $::env(OUT)/$::env(SWAP_DB_OUT)
