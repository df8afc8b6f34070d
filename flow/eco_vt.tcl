# Threshold-voltage swaps on the routed database, for the setup misses that the route after repair leaves. The kit's
# L, R and SL variants of each of its 212 cells have one LEF abstract but for their implant layers (compared by
# flow/trials/lef_vt_compare.py), so a swap leaves every wire as it was routed and needs no route after it. Each round
# swaps the cells on the failing setup paths, in mode func, to their SLVT variant where every signal pin of the cell
# keeps at least VT_SWAP_HOLD_GUARD_PS of hold slack; hold is judged as the flow's hold repairs judge it, with the
# scan enable free and the crossings between clk and ring_clk timed, which covers shift, and at the typical corner
# too, since a clock cell given a slower flavour moved one scan path's hold below zero there and not at FF. Clock-tree
# cells are left alone. A swap that leaves a hold miss at the end is undone. The clock cells that feed only the
# capture registers of the setup misses left then take their RVT variant (VT_SWAP_LATE_CLOCK), as do those above the
# port registers clocked too early (VT_SWAP_PORT_SKEW); the constraints are then read again and the swaps run again.
# The drivers of nets over the transition limit take their SLVT variant (VT_SWAP_SLEW). Last, the cells on failing
# hold paths take a slower variant where setup allows.
set kit_typical 1
source flow/kit_corners.tcl
read_db $::env(OUT)/$::env(SWAP_DB_IN)
set ::clock_tree_built 1
# The constraints take the port budgets from the mean clock arrival at the registers as they are read, so they are
# read again after the clock steps below, which move arrivals; the parasitics are read after them, since a load set
# by the constraints is timed wrongly until they are.
proc read_constraints {} {
    uplevel #0 {
        read_sdc constraints/func.sdc
        source flow/rc.tcl
        read_spef -corner slow $::env(OUT)/$::env(SWAP_SPEF)
        read_spef -corner fast $::env(OUT)/$::env(SWAP_SPEF)
        read_spef -corner typ $::env(OUT)/$::env(SWAP_SPEF)
        unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
        unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    }
}
read_constraints
set block [ord::get_db_block]
set reports $::env(OUT)/reports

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
# delays their clock without a route, and the setup swaps run again on what still fails once the constraints are read
# again, after the port skew step. The hold misses that this may bring go to the hold step below. VT_SWAP_LATE_CLOCK = 0 leaves the step out.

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

# the capture registers of the failing setup endpoints in mode func, by instance name
proc failing_capture_registers {} {
    set_case_analysis 0 [get_ports scan_en]
    set targets [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0] {
        set pin [$path_end pin]
        if {[get_property $pin is_port]} { continue }
        dict set targets [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    unset_case_analysis [get_ports scan_en]
    return $targets
}

# the clock cells whose registers are all among the targets (a dict keyed by instance name), found by walking up the
# clock path from each target register while that holds; with a scope, registers outside it do not count
proc clock_cells_above {targets {scope ""}} {
    global block
    set chosen [dict create]
    dict for {name _} $targets {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} { continue }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set net [$iterm getNet] }
        }
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [dict exists $chosen [$driver getName]]} { break }
            set all 1
            foreach sink [clock_sinks $driver] {
                if {$scope ne "" && ![dict exists $scope $sink]} { continue }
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
    return $chosen
}

# gives each chosen clock cell its RVT variant, by a swap of masters; returns the dict of swapped names and first masters
proc clock_cells_to_rvt {chosen step} {
    set late [dict create]
    dict for {name inst} $chosen {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} target]} { continue }
        set new [[ord::get_db] findMaster $target]
        if {$new eq "NULL"} { continue }
        $inst swapMaster $new
        puts "swap: $step, $name $master to $target"
        dict set late $name [list $inst $master]
    }
    return $late
}

set clock_swaps 0
# the registers below the clock cells that the late-clock step chose
set late_registers [dict create]
if {$::env(VT_SWAP_LATE_CLOCK)} {
    set targets [failing_capture_registers]
    set chosen [clock_cells_above $targets]
    dict for {name inst} $chosen {
        foreach sink [clock_sinks $inst] { dict set late_registers $sink 1 }
    }
    set late [clock_cells_to_rvt $chosen "late clock"]
    incr clock_swaps [dict size $late]
    lassign [setup_figures] wns tns
    puts "swap: late clock, [dict size $targets] capture registers, [dict size $chosen] clock cells feed only them,\
        [dict size $late] to RVT, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
}

# Port skew: the specification holds the registers on the port paths of clk within VT_SWAP_PORT_SKEW_PCT of the
# period of their mean clock arrival, at every corner. Two sq_out stage registers came out 4 ps too early
# (runs/make_signoff_late_clock.rst). The registers that the clock reaches earlier than the mean by more
# than the limit less VT_SWAP_PORT_SKEW_MARGIN_PS have the clock cells above them take their RVT variant, where every
# port register below the cell is such a register or one below the late-clock step's cells; registers off the port
# paths below it are judged by the slack figures: from the smallest branch up, a swap is kept where hold stays at or
# above the lower of its figure before the step and minus VT_SWAP_HOLD_GUARD_PS, which the hold step can take back
# (unchecked, a first version of this step reached the tree's level 5 and a hold miss of 69.6 ps), and all are undone
# if they leave a worse setup slack in mode func. Arrivals are the late ones at the slow corner. VT_SWAP_PORT_SKEW = 0
# leaves the step out.

# the registers of the clock on paths from its input ports (clock sources and the scan enable aside) or to its output
# ports, each with its clock pin
proc port_registers {clock} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name eq "scan_en" || [get_clocks -quiet $name] ne ""} { continue }
        lappend inputs $port
    }
    set pins {}
    set_case_analysis 0 [get_ports scan_en]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [$path_end pin]
    }
    # a path to an output starts at the clock source; the launching register's clock pin is its last clock pin
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1000] {
        set launch ""
        foreach pin [[$path_end path] pins] {
            if {![get_property $pin is_port] && [get_property $pin is_clock]} { set launch $pin }
        }
        if {$launch ne ""} { lappend pins $launch }
    }
    unset_case_analysis [get_ports scan_en]
    set registers [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} { continue }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [is_clock_cell $inst]} { continue }
        set name [$inst getName]
        if {[dict exists $registers $name]} { continue }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1} { continue }
        set clocks {}
        foreach c [get_property $clock_pin clocks] { lappend clocks [get_full_name $c] }
        if {$clock ni $clocks} { continue }
        dict set registers $name $clock_pin
    }
    return $registers
}

# the clock arrival at each register's clock pin, in ps
proc clock_arrivals {registers} {
    set arrivals [dict create]
    dict for {name pin} $registers {
        dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# the mean, the earliest register and its arrival, of a dict of arrivals
proc arrival_spread {arrivals} {
    set sum 0.0
    set earliest ""
    dict for {name arrival} $arrivals {
        set sum [expr {$sum + $arrival}]
        if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} { set earliest $name }
    }
    return [list [expr {$sum / [dict size $arrivals]}] $earliest [dict get $arrivals $earliest]]
}

if {$::env(VT_SWAP_PORT_SKEW)} {
    set registers [port_registers clk]
    if {[dict size $registers] == 0} { error "swap: port skew, no port registers of clk found" }
    lassign [arrival_spread [clock_arrivals $registers]] mean earliest first
    set limit [expr {[get_property [get_clocks clk] period] * $::env(VT_SWAP_PORT_SKEW_PCT) / 100.0}]
    set bound [expr {$mean - $limit + $::env(VT_SWAP_PORT_SKEW_MARGIN_PS)}]
    set early [dict filter [clock_arrivals $registers] script {name arrival} { expr {$arrival < $bound} }]
    lassign [setup_figures] wns_before tns_before
    set hold_floor [expr {min([hold_figure], -$guard)}]
    # registers off the port paths do not count; a clock cell above both early registers and those of the late-clock
    # step serves both
    set chosen [clock_cells_above [dict merge $late_registers $early] [dict merge $late_registers $registers]]
    # from the smallest branch up, each swap is kept where hold stays at or above the lower of its figure before the
    # step and minus the hold guard, which the hold step can take back
    set order {}
    dict for {name inst} $chosen { lappend order [list [llength [clock_sinks $inst]] $name] }
    set late [dict create]
    set held 0
    foreach entry [lsort -integer -index 0 $order] {
        set name [lindex $entry 1]
        set one [clock_cells_to_rvt [dict create $name [dict get $chosen $name]] "port skew"]
        if {[dict size $one] == 0} { continue }
        set hold [hold_figure]
        if {$hold < $hold_floor} {
            lassign [dict get $one $name] inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts "swap: port skew, $name back to $master, hold $hold ps"
            incr held
            continue
        }
        set late [dict merge $late $one]
    }
    lassign [setup_figures] wns tns
    puts "swap: port skew, [dict size $registers] port registers of clk, mean [format %.1f $mean] ps, earliest\
        [format %.1f $first] ps at $earliest, limit [format %.1f $limit] ps; [dict size $early] clocked before\
        [format %.1f $bound] ps, [dict size $chosen] clock cells above them, [dict size $late] to RVT, $held kept for\
        hold, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
    if {[dict size $late] > 0 && $wns < $wns_before} {
        dict for {name entry} $late {
            lassign $entry inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        lassign [setup_figures] wns tns
        puts "swap: port skew, [dict size $late] swaps undone, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
    } else {
        incr clock_swaps [dict size $late]
        lassign [arrival_spread [clock_arrivals $registers]] mean earliest first
        puts "swap: after port skew, mean [format %.1f $mean] ps, earliest [format %.1f $first] ps at $earliest"
    }
}

# with the clock cells swapped, the constraints are read again and the setup swaps run again on what still fails
if {$clock_swaps > 0} {
    read_constraints
    lassign [setup_figures] wns tns
    puts "swap: constraints read again after $clock_swaps clock swaps, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
    setup_swaps
    lassign [setup_figures] wns tns
    puts "swap: after the clock steps, setup $wns ps, TNS $tns ps, hold [hold_figure] ps"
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
