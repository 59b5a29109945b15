# Hold buffer trim on input paths

# Take out the hold buffers that a setup path from an input port runs through, below the given setup slack,
# as far as hold at FF keeps the margin in both modes, and return how many went. Hold repair of the clock
# tree stage, on placement estimates and before the balance moved the top's registers, put up to six on a
# pass-through input that the routed layout needs two or three on.
proc trim_input_hold {setup_limit margin} {
    set candidates {}
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_limit] {
        if {[get_property [get_property $path startpoint] direction] ne "input"} continue
        set names {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_property $pin instance]
            if {$cell eq "" || [get_property $pin direction] ne "output"} continue
            set name [get_full_name $cell]
            if {![string match hold* $name]} continue
            lappend names $name
            if {![dict exists $candidates $name]} {
                set input [get_pins $name/A]
                dict set candidates $name delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
                dict set candidates $name func [get_property $pin slack_min]
            }
        }
        if {[llength $names]} { lappend paths $names }
    }

    # hold at each candidate in the shift mode too
    read_sdc $::env(FLOW_SHIFT_SDC)
    dict for {name values} $candidates {
        dict set candidates $name shift [get_property [get_pins $name/Y] slack_min]
    }
    read_sdc $::env(FLOW_SDC)

    set trimmed {}
    foreach names $paths {
        set room 1e9
        foreach name $names {
            set room [expr {min($room, [dict get $candidates $name func], [dict get $candidates $name shift])}]
        }
        set room [expr {$room - $margin}]
        set by_delay [lmap name $names { list $name [dict get $candidates $name delay] }]
        foreach name [lmap entry [lsort -real -decreasing -index 1 $by_delay] { lindex $entry 0 }] {
            if {$name in $trimmed} { set room [expr {$room - [dict get $candidates $name delay]}]; continue }
            if {[dict get $candidates $name delay] > $room} continue
            lappend trimmed $name
            set room [expr {$room - [dict get $candidates $name delay]}]
        }
    }
    if {![llength $trimmed]} { return 0 }
    set block [ord::get_db_block]
    foreach name $trimmed {
        foreach pin {A Y} {
            set net [[[$block findInst $name] findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    remove_buffers {*}[get_cells $trimmed]
    return [llength $trimmed]
}
