# Straighten the enable paths of clock gates

# The placer may put the logic of a gate's enable next to the registers that decode it rather than between the
# late input and the gate, so that the path runs out to that logic and back again. For each gate whose enable
# has less than the given setup slack, the cells of its worst path between the first driver (a port's input
# buffer or a register, which stays) and the gate are spaced evenly on the straight line between the two. A
# cell moves only where each of its other inputs has at least side_slack ps of setup, since their wires grow.
# The cells are only moved, not legalized: the caller legalizes and routes them. Returns how many moved.
proc straighten_gate_enables {gates slack_limit side_slack} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set targets [dict create]
    foreach gate $gates {
        set name [get_full_name $gate]
        set enable [get_pins $name/ENA]
        set slack [get_property $enable slack_max]
        if {$slack >= $slack_limit} continue
        set path [find_timing_paths -path_delay max -to $enable]
        if {$path eq ""} { fail "no setup path to $name/ENA" }
        # the cells that drive the path, in order from its start
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_property $pin instance]
            if {$cell eq ""} continue
            lappend cells [get_full_name $cell]
        }
        if {[llength $cells] < 2} continue
        set anchor [$block findInst [lindex $cells 0]]
        set moving [lrange $cells 1 end]
        set end [$block findInst $name]
        lassign [centre $anchor] x0 y0
        lassign [centre $end] x1 y1
        set count [llength $moving]
        set index 0
        foreach cell $moving {
            incr index
            set fraction [expr {$index / double($count + 1)}]
            dict lappend targets $cell [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        log_step [format "enable of %s: %.1f ps, %d cells between %s and the gate" $name $slack $count [lindex $cells 0]]
    }

    set moved 0
    dict for {cell points} $targets {
        set inst [$block findInst $cell]
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        # the worst input is the one on the path; each other input must keep side_slack
        set inputs [lsort -real [lmap input [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
            set slack [get_property $input slack_max]
            expr {$slack eq "INF" ? 1e9 : $slack}
        }]]
        if {[llength $inputs] > 1 && [lindex $inputs 1] < $side_slack} {
            log_step [format "%s stays: another input has %.1f ps" $cell [lindex $inputs 1]]
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {$x / [llength $points]}]
        set y [expr {$y / [llength $points]}]
        lassign [centre $inst] from_x from_y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
        log_step [format "%s moved %.1f um, to (%.1f %.1f)" $cell [expr {hypot($x - $from_x, $y - $from_y) / $units}] \
            [expr {$x / $units}] [expr {$y / $units}]]
        incr moved
    }
    return $moved
}

# an instance's centre, in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
