# Trial: SLVT drivers for the nets over the slew limit on the routed database, without a route (the kit's flavours
# share one abstract, flow/trials/lef_vt_compare.py). Each round lists the pins over SLEW_LIMIT_PS at either corner,
# finds the driver of each pin's net, and gives every logic driver that is not SLVT yet, and not a clock-tree cell, its
# SLVT variant where each of its signal pins keeps HOLD_GUARD_PS of hold slack (hold judged as in the swap stage, with
# the scan enable free and the crossings between clk and ring_clk timed). It prints the count of pins over the limit,
# setup and hold before and after, and writes no database.
# Usage, from the project root with the flow's settings exported:
#   LAYOUT=build/sntl/6_4_swapped.odb SPEF=build/sntl/6_3_eco.spef SLEW_LIMIT_PS=100 HOLD_GUARD_PS=10 \
#       openroad -exit flow/trials/slew_vt.tcl
foreach name {LAYOUT SPEF SLEW_LIMIT_PS HOLD_GUARD_PS} {
    if {![info exists ::env($name)]} { error "slew_vt: $name is not set" }
}
source flow/kit_corners.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set_max_transition $::env(SLEW_LIMIT_PS) [current_design]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set listing /tmp/slew_vt_[pid].rpt

# pins over the limit, from the violator listing; an empty or unparsed listing stops the trial
proc slew_pins {} {
    global listing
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
    if {[llength $pins] > 0 && !$table} { error "slew_vt: violators without a max slew table in $listing" }
    return [lsort -unique $pins]
}

proc figures {tag} {
    set_case_analysis 0 [get_ports scan_en]
    set wns [sta::format_time [sta::worst_slack_cmd max] 2]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::format_time [sta::worst_slack_cmd min] 2]
    puts "slew_vt $tag: [llength [slew_pins]] pins over $::env(SLEW_LIMIT_PS) ps, setup $wns ps, TNS $tns ps, hold $hold ps"
}

proc least_hold {cell} {
    set least 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ni {input output}} { continue }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF"} { continue }
        set least [expr {min($least, $slack)}]
    }
    return $least
}

figures before
set guard [expr {$::env(HOLD_GUARD_PS) * 1.0}]
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    set ports 0
    foreach name [slew_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr ports
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    set count 0
    set held 0
    set other 0
    dict for {name cell} $drivers {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock || [string match ICG* $master] || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} {
            incr other
            continue
        }
        if {[least_hold $cell] < $guard} {
            incr held
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$target] 0]
        incr count
    }
    puts "slew_vt: round $round, [dict size $drivers] drivers, $count to SLVT, $held kept for hold, $other SLVT,\
        clock or without a variant, $ports port pins"
    figures "after round $round"
    if {$count == 0} { break }
}
file delete $listing
