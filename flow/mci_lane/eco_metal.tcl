# Lane ECO: the late occlusion change in metal, on spare cells

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
set ::clock_tree_built 1

# start from the signed-off lane, timed from its own extraction
read_db $::env(ECO_START)
read_sdc $::env(FLOW_SDC)
apply_parasitics
set spef $::env(ECO_START_SPEF)
read_spef $spef
set_routing_layers -signal $routing_layers -clock $clock_layers
report_stage 6_eco_start
set design [ord::get_db_block]
set micron [$design getDbUnitsPerMicron]
set start_cells [llength [$design getInsts]]
source $::env(ECO_CELLS)

# Spare buffers split any patch net with more loads than this.
set spare_buffer BUFx4_ASAP7_75t_$spare_vt
set spare_max_loads 12

proc add_touched {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Take a spare off its ties and wire it, keeping it dont_touch.
proc wire_pin {inst pin_name net} {
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        add_touched $old
    }
    $iterm connect $net
    add_touched $net
    $inst setDoNotTouch 1
}

# Cut a list of {item x y} in halves across its longer side until no part holds more than limit.
proc split_points {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_points [lrange $sorted $half end] $limit]
}

# Take the nearest free spare of a master to a point.
proc take_spare {master_name x y} {
    global free
    if {![dict exists $free $master_name] || ![llength [dict get $free $master_name]]} { fail "no spare $master_name is left" }
    set best -1
    set best_distance 0
    set index 0
    foreach spare [dict get $free $master_name] {
        set distance [expr {abs([lindex $spare 1] - $x) + abs([lindex $spare 2] - $y)}]
        if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    set spares [dict get $free $master_name]
    dict set free $master_name [lreplace $spares $best $best]
    list [lindex $spares $best 0] $best_distance
}

global_route -start_incremental
set touched [dict create]

# registers of the lane by name and bit, as the netlist writes them
set registers [dict create]
foreach inst [$design getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*\[[0-9]+\])\$_} $name -> key]} { dict set registers $key $inst }
}

# Tie each patch port bit to the frozen lane: a register's output, the net at its D pin, or a new D net.
set port_map [dict create]
set file [open $::env(ECO_PORT_MAP)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line port register pin role
    dict set port_map $port [list $register $pin $role]
}
close $file
set net_map [dict create]
set known [dict create]
set outputs {}
set net_count 0
foreach port $patch_ports {
    lassign $port port_name net_name direction
    if {[regexp {^(\w+)\[([0-9]+)\]$} $port_name -> base bit]} {
        if {![dict exists $port_map $base]} { fail "the port map lacks $base" }
        lassign [dict get $port_map $base] register pin role
        set key "$register\[$bit\]"
    } else {
        if {![dict exists $port_map $port_name]} { fail "the port map lacks $port_name" }
        lassign [dict get $port_map $port_name] key pin role
    }
    # A spare flop keeps its own clock, so the patch's clock port ties to nothing.
    if {$role eq "clock" && $direction eq "input"} continue
    if {$role ne $direction} { fail "$port_name is an $direction of the patch and an $role in the port map" }
    if {![dict exists $registers $key]} { fail "register $key is not in the routed lane" }
    set inst [dict get $registers $key]
    set iterm [$inst findITerm $pin]
    if {$role eq "output"} {
        lappend outputs [list $iterm $net_name]
        dict set known $net_name [centre_of $inst]
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $design eco_late_net_[incr net_count]]
        $iterm connect $net
    }
    dict set net_map $net_name $net
    set point [centre_of $inst]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set point [centre_of [$other getInst]] }
    }
    dict set known $net_name $point
}

# Find where each patch cell would sit: the mean of its nets' known points, relaxed over the patch.
set nets_of [dict create]
foreach cell $patch_cells {
    lassign $cell name master_name pins
    if {[string match TIE* $master_name]} { fail "the patch needs a constant ($name), which the spare ties do not give" }
    dict set nets_of $name [lmap pin $pins { lindex $pin 1 }]
}
set position [dict create]
for {set round 0} {$round < 40} {incr round} {
    set net_points [dict create]
    dict for {name point} $known { dict lappend net_points $name $point }
    dict for {name point} $position {
        foreach net_name [dict get $nets_of $name] {
            if {![dict exists $known $net_name]} { dict lappend net_points $net_name $point }
        }
    }
    set next [dict create]
    dict for {name net_names} $nets_of {
        set x 0
        set y 0
        set count 0
        foreach net_name $net_names {
            if {![dict exists $net_points $net_name]} continue
            foreach point [dict get $net_points $net_name] {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} { dict set next $name [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
    set position $next
}
if {[dict size $position] != [llength $patch_cells]} { fail "[expr {[llength $patch_cells] - [dict size $position]}] patch cells reach no placed pin" }

# Free spares by master: every input on a spare tie net and the output open. A spare flop keeps its clock,
# scan enable and chain, so it is free while its D is tied.
set free [dict create]
foreach inst [$design getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    set open 1
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
            dict lappend free [[$inst getMaster] getName] [list $inst {*}[centre_of $inst]]
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set open 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            set open 0
        }
    }
    if {$open} { dict lappend free [[$inst getMaster] getName] [list $inst {*}[centre_of $inst]] }
}

# A register of the patch takes a spare flop, its scan twin.
proc spare_master {master_name} {
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} { return SDFHx${drive}_$suffix }
    return $master_name
}

# Give each patch cell the nearest free spare of its type, the types with the fewest spares to spare first.
set order {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set master_name [spare_master $master_name]
    lset cell 1 $master_name
    if {![dict exists $free $master_name]} { fail "the lane has no spare $master_name for $name" }
    lappend order [list $cell [llength [dict get $free $master_name]]]
}
set assigned [dict create]
set total_distance 0.0
set longest 0.0
foreach entry [lsort -integer -index 1 $order] {
    lassign [lindex $entry 0] name master_name pins
    lassign [take_spare $master_name {*}[dict get $position $name]] inst distance
    dict set assigned $name [list $inst $pins]
    set total_distance [expr {$total_distance + $distance}]
    set longest [expr {max($longest, $distance)}]
}
log_step "eco: [dict size $assigned] spares chosen, mean distance [format %.1f [expr {$total_distance / [dict size $assigned] / $micron}]] um from the cell's own place, longest [format %.1f [expr {$longest / $micron}]] um"

# A spare flop's QN stays on its chain, so the patch's net at QN is that net.
dict for {name entry} $assigned {
    lassign $entry inst pins
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {$pin_name eq "QN"} { dict set net_map $net_name [[$inst findITerm QN] getNet] }
    }
}

# Wire each chosen spare to the patch's nets, off its ties. A spare flop keeps its own clock.
set used_by_type [dict create]
dict for {name entry} $assigned {
    lassign $entry inst pins
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {$flop && $pin_name in {CLK QN}} continue
        if {![dict exists $net_map $net_name]} {
            dict set net_map $net_name [odb::dbNet_create $design eco_late_net_[incr net_count]]
        }
        wire_pin $inst $pin_name [dict get $net_map $net_name]
    }
    dict incr used_by_type [[$inst getMaster] getName]
}

# Move each changed register's D pin onto its patch output.
set moved_registers [dict create]
foreach output $outputs {
    lassign $output iterm net_name
    dict set moved_registers [[$iterm getInst] getName] 1
    if {![dict exists $net_map $net_name]} { fail "patch output $net_name has no driver" }
    add_touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_map $net_name]
    add_touched [dict get $net_map $net_name]
}

# Split the nets with many loads over spare buffers, one buffer for each nearby group of loads.
set buffers 0
dict for {net_name net} $net_map {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]] && ![dict exists $moved_registers [$inst getName]]} continue
        lappend points [list $iterm {*}[centre_of $inst]]
    }
    if {[llength $points] <= $spare_max_loads} continue
    foreach group [split_points $points $spare_max_loads] {
        set x 0
        set y 0
        foreach point $group { set x [expr {$x + [lindex $point 1]}]; set y [expr {$y + [lindex $point 2]}] }
        lassign [take_spare $spare_buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] buffer distance
        set branch [odb::dbNet_create $design eco_late_net_[incr net_count]]
        wire_pin $buffer A $net
        wire_pin $buffer Y $branch
        foreach point $group {
            set iterm [lindex $point 0]
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            if {[string match spare_* [$inst getName]]} {
                wire_pin $inst $pin_name $branch
            } else {
                $iterm disconnect
                $iterm connect $branch
            }
        }
        dict incr used_by_type $spare_buffer
        incr buffers
    }
}
hold_spares 1
log_step "eco: $buffers spare buffers split the nets with more than $spare_max_loads loads"
log_step "eco: spares used by type: $used_by_type"

# Route the touched nets again, around the cells and fill as they stand.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $results/reports/congestion_6_eco.rpt
check_placement -verbose
detailed_route -output_drc $results/reports/drc_6_eco.rpt -verbose 1

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $results/6_eco.spef
write_spef $spef
read_spef $spef
report_stage 6_eco
set antennas [check_antennas -report_file $results/reports/antenna_eco.rpt]
lassign [mode_slacks $spef] setup hold
set patched [get_pins $eco_reserve_pins]
set patched_setup [tcl::mathfunc::min {*}[lmap pin $patched { get_property $pin slack_max }]]
set patched_hold [tcl::mathfunc::min {*}[lmap pin $patched { get_property $pin slack_min }]]
log_step "eco: worst setup [format %.1f $patched_setup] ps and hold [format %.1f $patched_hold] ps at the [llength $patched] D pins that the reserve covers"
log_step "eco done: [expr {[llength [$design getInsts]] - $start_cells}] cells more than the start, [dict size $touched] nets rerouted, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $antennas antenna violations"

check_macros
check_supplies
save_stage 6_eco
