#!/usr/bin/env tclsh
# Top pin order file from the pin plan

# Usage: tclsh scripts/pin_plan.tcl PLAN.rst LANE.pins OUT.pins [TITLE]
# The plan's tables "TITLE grid" and "TITLE plan" are the input, "Top pin grid" and "Top pin plan" unless TITLE
# is given. The pass-through ports take the height and layer of the lane pin that they feed or leave, from the
# lane's pin order file.
if {$argc < 3 || $argc > 4} {
    puts stderr "usage: pin_plan.tcl PLAN.rst LANE.pins OUT.pins \[TITLE\]"
    exit 2
}
lassign $argv plan_file lane_file out_file title
if {$title eq ""} { set title "Top pin" }

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

# Read an RST list-table by its title: a list of rows, each a list of cells, header first.
proc read_table {file title} {
    set lines [split [read [set channel [open $file]]] "\n"]
    close $channel
    set start [lsearch -exact $lines ".. list-table:: $title"]
    if {$start < 0} { fail "$file has no table \"$title\"" }
    set rows {}
    set row {}
    set cell ""
    set inside 0
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^   \* - (.*)$} $line -> text]} {
            if {$inside} { lappend row [string trim $cell]; lappend rows $row }
            set row {}
            set cell $text
            set inside 1
        } elseif {[regexp {^     - ?(.*)$} $line -> text]} {
            lappend row [string trim $cell]
            set cell $text
        } elseif {$inside && [regexp {^       (\S.*)$} $line -> text]} {
            append cell " $text"
        } elseif {$inside && ([string trim $line] eq "" || ![string match "   *" $line])} {
            break
        }
    }
    if {$inside} { lappend row [string trim $cell]; lappend rows $row }
    if {[llength $rows] < 2} { fail "table \"$title\" has no rows" }
    return $rows
}

# Expand pin names such as vec_data[0:63] in the order written.
proc expand {text} {
    set names {}
    foreach word [split [string map {`` "" , " "} $text]] {
        if {$word eq ""} continue
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
        } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
            lappend names $word
        } else {
            fail "cannot read the pin name \"$word\""
        }
    }
    return $names
}

# grid: die, tracks, straps and lane rows
set grid {}
foreach row [lrange [read_table $plan_file "$title grid"] 1 end] {
    lassign $row key value
    foreach number $value {
        if {![string is double -strict $number]} { fail "grid entry \"$key\" holds \"$value\", not numbers" }
    }
    dict set grid $key $value
}
proc grid {key} {
    global grid
    if {![dict exists $grid $key]} { fail "the grid table has no entry \"$key\"" }
    return [dict get $grid $key]
}
lassign [grid "die width and height"] die_width die_height
set tracks [dict create M4 [grid "M4 tracks, offset and pitch"] M5 [grid "M5 tracks, offset and pitch"] \
    M6 [grid "M6 tracks, offset and pitch"]]
lassign [grid "M5 straps, first centre lines and pitch"] vdd_strap vss_strap strap_pitch
set keep_out [grid "least distance of a pin from a strap centre line"]
set least_spacing [grid "least distance between pins on one layer"]
lassign [grid "lane rows, origin height"] north_row south_row

# lane pins, for the pass-through
set lane_pins {}
set channel [open $lane_file]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 5 && [lindex $line 0] in {north east south west}} {
        lassign $line edge order name layer position
        dict set lane_pins $name [list $edge $layer $position]
    }
}
close $channel
if {![dict size $lane_pins]} { fail "$lane_file holds no pins" }

proc on_track {layer position} {
    global tracks
    if {![dict exists $tracks $layer]} { fail "no track grid for $layer" }
    lassign [dict get $tracks $layer] offset pitch
    set steps [expr {($position - $offset) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc near_strap {position} {
    global vdd_strap vss_strap strap_pitch keep_out
    foreach first [list $vdd_strap $vss_strap] {
        set offset [expr {fmod($position - $first, $strap_pitch)}]
        if {$offset < 0} { set offset [expr {$offset + $strap_pitch}] }
        if {$offset < $keep_out - 1e-6 || $strap_pitch - $offset < $keep_out - 1e-6} { return 1 }
    }
    return 0
}

# Walk each interface from its first pin, one pitch a pin, passing over any place too near a strap.
set placed {}
set edges [dict create north {} east {} south {} west {}]
set spans {}
foreach row [lrange [read_table $plan_file "$title plan"] 1 end] {
    lassign $row interface edge layer pin_text first pitch span
    if {$edge ni {north east south west}} { fail "$interface: unknown edge \"$edge\"" }
    set names [expand $pin_text]
    if {![llength $names]} { fail "$interface: no pins" }
    set positions {}
    if {$layer eq "lane"} {
        switch -- $first {
            "north row" { set origin $north_row }
            "south row" { set origin $south_row }
            default { fail "$interface: a pass-through row is \"north row\" or \"south row\", not \"$first\"" }
        }
        set lane_names [expand [lindex [split $pitch] end]]
        if {[llength $lane_names] != [llength $names]} { fail "$interface: [llength $names] ports against [llength $lane_names] lane pins" }
        set layers {}
        foreach lane_name $lane_names {
            if {![dict exists $lane_pins $lane_name]} { fail "$interface: the lane has no pin $lane_name" }
            lassign [dict get $lane_pins $lane_name] lane_edge lane_layer lane_position
            if {$lane_edge ne $edge} { fail "$interface: lane pin $lane_name is on the $lane_edge edge" }
            lappend positions [expr {$origin + $lane_position}]
            lappend layers $lane_layer
        }
    } else {
        if {$pitch eq "-" && [llength $names] == 1} { set pitch 0 }
        if {![string is double -strict $first] || ![string is double -strict $pitch]} {
            fail "$interface: first pin \"$first\" and pitch \"$pitch\" must be numbers"
        }
        set position $first
        foreach name $names {
            while {$edge in {north south} && [near_strap $position]} {
                if {$pitch == 0} { fail "$name at [format %.3f $position] um stands within $keep_out um of a strap" }
                set position [expr {$position + $pitch}]
            }
            lappend positions $position
            set position [expr {$position + $pitch}]
        }
        set layers [lrepeat [llength $names] $layer]
    }

    # The plan's span must be the one that the walk gives.
    set found [format "%.3f to %.3f" [lindex $positions 0] [lindex $positions end]]
    if {$span ne $found} { fail "$interface: the plan gives the span \"$span\", the pins take $found" }
    lappend spans [format "%-34s %-5s %4d pins, %s um" $interface $edge [llength $names] $found]

    foreach name $names position $positions pin_layer $layers {
        if {[dict exists $placed $name]} { fail "$name stands twice in the plan" }
        if {![on_track $pin_layer $position]} { fail "$name at [format %.3f $position] um is off the $pin_layer tracks" }
        set length [expr {$edge in {north south} ? $die_width : $die_height}]
        if {$position < 1.0 || $position > $length - 1.0} { fail "$name at [format %.3f $position] um is off the edge" }
        dict set placed $name 1
        dict lappend edges $edge [list $name $pin_layer $position]
    }
}

# pins on one edge and layer keep their distance
dict for {edge pins} $edges {
    foreach layer [lsort -unique [lmap pin $pins { lindex $pin 1 }]] {
        set row [lsort -real -index 2 [lmap pin $pins { expr {[lindex $pin 1] eq $layer ? $pin : [continue]} }]]
        foreach a [lrange $row 0 end-1] b [lrange $row 1 end] {
            if {[lindex $b 2] - [lindex $a 2] < $least_spacing - 1e-6} {
                fail "[lindex $a 0] and [lindex $b 0] stand [format %.3f [expr {[lindex $b 2] - [lindex $a 2]}]] um apart on $layer"
            }
        }
    }
}

# Write the edges clockwise from the north-west corner, as the layout's pin order files are read.
set out [open $out_file w]
puts $out "# Generated by scripts/pin_plan.tcl from the [string tolower $title] plan in doc/floorplan.rst; do not edit."
puts $out "# mci_top, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $out "# edge, order, pin, layer, position along the edge in um (x on north and south, y on west and east)"
foreach edge {north east south west} order {increasing decreasing decreasing increasing} {
    set pins [lsort -real -$order -index 2 [dict get $edges $edge]]
    puts $out ""
    puts $out "$edge [llength $pins]"
    set index 0
    foreach pin $pins {
        lassign $pin name layer position
        puts $out [format "%-5s %4d  %-16s %-3s %9.3f" $edge $index $name $layer $position]
        incr index
    }
}
close $out
foreach line $spans { puts $line }
puts "wrote $out_file with [dict size $placed] pins"
