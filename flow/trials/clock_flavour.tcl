# Trial: slower flavours on the clock cells that feed only the capture registers of the failing setup paths, so that
# their clock arrives later without a new route (the kit's flavours share one abstract). For each failing endpoint
# (mode func), the clock path of its register is walked back from the register; every clock cell whose downstream
# registers are all among the failing endpoints' registers takes its RVT flavour (ICG and buffers alike). It reports
# setup, hold and the pins over the slew limit after, and writes no database.
# Usage, from the project root with the flow's settings exported:
#   LAYOUT=build/sntl/6_4_swapped.odb SPEF=build/sntl/6_3_eco.spef openroad -exit flow/trials/clock_flavour.tcl
source flow/kit_corners.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set block [ord::get_db_block]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]

proc figures {tag} {
    set_case_analysis 0 [get_ports scan_en]
    set wns [sta::format_time [sta::worst_slack_cmd max] 2]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    unset_case_analysis [get_ports scan_en]
    puts "trial $tag: setup $wns ps, TNS $tns ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}
figures before

# registers of the failing setup endpoints
set_case_analysis 0 [get_ports scan_en]
set targets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} { continue }
    dict set targets [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
unset_case_analysis [get_ports scan_en]
puts "trial: [dict size $targets] capture registers"

# registers downstream of a clock cell, through clock buffers, inverters and gates
proc sinks_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} { continue }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
                lappend found [$cell getName]
            } elseif {[[$cell getMaster] isBlock]} {
                lappend found [$cell getName]
            } else {
                lappend found {*}[sinks_of $cell]
            }
        }
    }
    return $found
}

# walk up from each target register's clock pin
set chosen [dict create]
dict for {name _} $targets {
    set inst [$block findInst $name]
    set clock ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock $iterm }
    }
    if {$clock eq ""} { continue }
    set net [$clock getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { break }
        set all 1
        foreach sink [sinks_of $driver] {
            if {![dict exists $targets $sink]} { set all 0; break }
        }
        if {!$all} { break }
        dict set chosen [$driver getName] $driver
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
}
puts "trial: [dict size $chosen] clock cells feed only those registers"
set swapped 0
dict for {name inst} $chosen {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} target]} { continue }
    set new [[ord::get_db] findMaster $target]
    if {$new eq "NULL"} { continue }
    puts "trial: $name $master -> $target"
    $inst swapMaster $new
    incr swapped
}
puts "trial: $swapped clock cells to RVT"
figures after
report_check_types -max_slew -violators > /tmp/clock_flavour_slew.rpt
puts "trial: pins over the slew limit after [llength [regexp -all -inline VIOLATED [read [open /tmp/clock_flavour_slew.rpt]]]]"
