#!/bin/sh
# openroad passes no arguments to a script, so the shell hands them over in CHECK_ARGS, one a line \
command -v openroad > /dev/null || { echo "check_clock_slew: FAIL no openroad on the path"; exit 1; }; \
CHECK_ARGS=$(printf '%s\n' "$@") exec openroad -no_init -threads 1 -exit "$0"

proc finish {passed text} {
    puts "check_clock_slew: [expr {$passed ? "PASS" : "FAIL"}] $text"
    exit [expr {$passed ? 0 : 1}]
}

# arguments
set database ""
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) :
    [info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : ""}]
set options [dict create --limit 70 --threads 3 --modes {func shift} --sdc-dir constraints --report "" \
    --spef-slow "" --spef-fast "" --platform $platform \
    --libs-slow [expr {[info exists ::env(SS_LIBS)] && [info exists ::env(SRAM_LIBS)] ? "$::env(SS_LIBS) $::env(SRAM_LIBS)" : ""}] \
    --libs-fast [expr {[info exists ::env(FF_LIBS)] && [info exists ::env(SRAM_LIBS)] ? "$::env(FF_LIBS) $::env(SRAM_LIBS)" : ""}]]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? [split [string trim $::env(CHECK_ARGS) "\n"] "\n"] : {}}]
for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[dict exists $options $argument] && $index + 1 < [llength $arguments]} {
        incr index
        dict set options $argument [lindex $arguments $index]
    } elseif {$database eq "" && ![string match -* $argument]} {
        set database $argument
    } else {
        finish 0 "unknown or incomplete argument $argument"
    }
}
if {$database eq "" || ![file isfile $database]} {
    finish 0 "no database '$database'"
}
foreach corner {slow fast} {
    if {[dict get $options --libs-$corner] eq ""} {
        finish 0 "no Liberty files for the $corner corner (--libs-$corner, or SS_LIBS, FF_LIBS and SRAM_LIBS from make)"
    }
}
if {([dict get $options --spef-slow] eq "") != ([dict get $options --spef-fast] eq "")} {
    finish 0 "a SPEF is needed for both corners or for neither"
}
set limit [dict get $options --limit]
set report [dict get $options --report]
if {$report eq ""} {
    set report [file rootname $database]_clock_slew.rpt
}

if {[catch {
    set_thread_count [dict get $options --threads]
    set platform [dict get $options --platform]
    source $platform/liberty_suppressions.tcl

    # both corners
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library [dict get $options --libs-$corner] {
            read_liberty -corner $corner $library
        }
    }
    read_db $database
    set block [ord::get_db_block]
    if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
        error "time unit is [sta::unit_scale time] s, not 1 ps"
    }

    # parasitics: SPEF when given, extraction of routed wires, or an estimate from placement
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[dict get $options --spef-slow] ne ""} {
        read_spef -corner slow [dict get $options --spef-slow]
        read_spef -corner fast [dict get $options --spef-fast]
        set parasitics "SPEF"
    } elseif {$routed} {
        # the kit has one set of RC rules, which serves both corners
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef [file rootname $report].spef
        write_spef $spef
        read_spef -corner slow $spef
        read_spef -corner fast $spef
        set parasitics "extracted"
    } else {
        source $platform/setRC.tcl
        # same clock estimate as the clock-tree stage, whose trunk is routed on M5
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    set results {}
    set ::clock_tree_built 1
    foreach mode [dict get $options --modes] {
        # The second mode's SDC defines the same clocks again and sets its own scan_en case, which is all that
        # the clock network depends on.
        read_sdc [dict get $options --sdc-dir]/$mode.sdc

        # clock network from each source, through buffers, inverters, muxes and clock gates to the clock pins
        set network {}
        set frontier {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend frontier [list $source port]
            }
        }
        if {![llength $frontier]} {
            error "no clock source in mode $mode"
        }
        set sinks 0
        while {[llength $frontier]} {
            lassign [lindex $frontier end] driver driver_master
            set frontier [lrange $frontier 0 end-1]
            if {[dict exists $network [get_full_name $driver]]} continue
            dict set network [get_full_name $driver] [list $driver $driver_master]
            set loads {}
            set connected [$driver connected_pin_iterator]
            while {[$connected has_next]} {
                lappend loads [$connected next]
            }
            $connected finish
            foreach pin $loads {
                if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                dict set network [get_full_name $pin] [list $pin $master]
                set clock_pin [expr {[get_property $pin lib_pin_name] eq "CLK"}]
                if {[string match ICG* $master]} {
                    if {$clock_pin} {
                        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                            lappend frontier [list $output $master]
                        }
                    }
                } elseif {$clock_pin || [get_property $pin is_register_clock] || [get_property $cell is_macro]} {
                    incr sinks
                } elseif {![regexp {^(DFF|SDF|DLL|DHL)} $master]} {
                    # a clock that reaches the data pin of a flop or latch goes no further
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend frontier [list $output $master]
                    }
                }
            }
        }
        set registers [llength [all_registers -clock_pins]]
        set reached 0
        foreach pin [all_registers -clock_pins] {
            if {[dict exists $network [get_full_name $pin]]} {
                incr reached
            }
        }
        if {$reached != $registers} {
            error "[expr {$registers - $reached}] of $registers register clock pins not reached from a clock source in mode $mode"
        }

        # worst slew of each pin at each corner
        foreach corner {slow fast} {
            array unset keys
            set keys(-scenes) $corner
            set scenes [sta::parse_scenes_or_all keys]
            dict for {name entry} $network {
                lassign $entry pin master
                set worst ""
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set slew [$vertex slew_scenes_string $edge $scenes max 0 2]
                        if {![string is double -strict $slew]} {
                            error "no slew at $name ($mode, $corner)"
                        }
                        if {$worst eq "" || $slew > $worst} {
                            set worst $slew
                        }
                    }
                }
                dict lappend results "$mode $corner" [list $worst $name $master]
            }
        }
        puts "  mode $mode, [dict size $network] clock network pins, $sinks clock sinks"
    }
} message]} {
    puts $::errorInfo
    finish 0 "could not measure: $message"
}

# report
set stream [open $report w]
puts $stream "clock network slew against $limit ps, parasitics $parasitics, [file tail $database]"
puts $stream ""
puts $stream [format "%-6s %-5s %6s %6s %9s  %s" mode corner pins over "worst ps" "worst pin"]
set summary {}
set over_total 0
set everything {}
dict for {scene entries} $results {
    lassign $scene mode corner
    set entries [lsort -real -decreasing -index 0 $entries]
    set over 0
    foreach entry $entries {
        if {[lindex $entry 0] > $limit} {
            incr over
        }
        lappend everything [list $mode $corner {*}$entry]
    }
    incr over_total $over
    lassign [lindex $entries 0] worst name
    puts $stream [format "%-6s %-5s %6d %6d %9.2f  %s" $mode $corner [llength $entries] $over $worst $name]
    lappend summary "$mode/$corner [format %.1f $worst] ps"
}
puts $stream ""
puts $stream "worst pins"
puts $stream [format "%-6s %-5s %9s  %-24s %s" mode corner "slew ps" cell pin]
foreach entry [lrange [lsort -real -decreasing -index 2 $everything] 0 49] {
    lassign $entry mode corner slew name master
    puts $stream [format "%-6s %-5s %9.2f  %-24s %s" $mode $corner $slew $master $name]
}
close $stream
finish [expr {$over_total == 0}] "$over_total pins over $limit ps, worst [join $summary {, }], parasitics $parasitics, report $report"
