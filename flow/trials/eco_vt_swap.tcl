# ECO trial: repair on the routed database with threshold-voltage swaps alone. The kit's L, R and SL variants of a
# cell are meant to share size and pin shapes (the three LEF macros of BUFx4f differ only in the implant layers), so
# a swap would leave every wire valid and need no route after the repair. The trial reports what such a repair leaves; it writes no
# database.
# Usage, from the project root with the flow's settings exported (for example through a make target):
#   LAYOUT=build/sntl/6_2_routed.odb SPEF=build/sntl/6_2_routed.spef TRIAL_REPORTS=build/vt_trial \
#       openroad -exit flow/trials/eco_vt_swap.tcl
source flow/kit_corners.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set block [ord::get_db_block]
set reports $::env(TRIAL_REPORTS)
file mkdir $reports

# violating pins in a report_check_types listing; a listing without its table is an error
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    if {$pins eq {} && ![string match "*max slew*" $text] && [string trim $text] ne ""} {
        error "trial: $file is not a slew listing"
    }
    return $pins
}

proc summary {tag} {
    global reports
    set_case_analysis 0 [get_ports scan_en]
    puts "trial $tag: setup [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
        TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    unset_case_analysis [get_ports scan_en]
    puts "trial $tag: hold [sta::format_time [sta::worst_slack_cmd min] 2] ps (scan enable free)"
    puts "trial $tag: [llength [slew_violators $reports/slew_$tag.rpt]] pins over their slew limit"
}

summary before

# Slew: the driver of each violating pin's net takes its SLVT variant. Ports are left out, since their nets need a
# buffer at the pin.
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators $reports/slew_round_$round.rpt]
    set drivers [dict create]
    foreach pin $pins {
        if {[string first / $pin] < 0} { continue }
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq ""} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} { continue }
        set cells [get_lib_cells -quiet */$target]
        if {$cells eq ""} { continue }
        replace_cell [get_cells $name] [lindex $cells 0]
        incr swapped
    }
    puts "trial: slew round $round, [llength $pins] pins, [dict size $drivers] drivers, $swapped moved to SLVT"
    if {$swapped == 0} { break }
}
summary after_slew

# Setup, in mode func: swaps toward faster variants only, on every failing endpoint.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence vt_swap -repair_tns 100 -max_passes 10000
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $reports/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_after.rpt
unset_case_analysis [get_ports scan_en]
summary after_setup

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
puts "trial: $slvt SLVT cells of $cells"
