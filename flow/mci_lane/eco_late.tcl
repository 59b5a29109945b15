# Lane ECO: the late occlusion change on the routed lane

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
set db [ord::get_db]
set start_cells [llength [$design getInsts]]

# margins in ps for the repair round, which runs only where the change misses timing
set eco_setup_margin 5
set eco_hold_margin 5

# Flops, clock gates and macros end a cone, as in the cone script.
set boundary_masters {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL|fakeram)}
source $::env(ECO_CONES)

proc add_touched {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

# Read the parasitics again after each SDC, since a load set after them is timed wrongly until then.
proc worst_slacks {} {
    global spef
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    read_sdc $::env(FLOW_SHIFT_SDC)
    read_spef $spef
    set hold [expr {min($hold, [sta::worst_slack -min])}]
    read_sdc $::env(FLOW_SDC)
    read_spef $spef
    list $setup $hold
}

# Route the touched nets again: new wires for nets whose pins changed or moved, fill, then the router.
proc reroute {stage} {
    global design touched fill_cells
    foreach name [dict keys $touched] {
        set net [$design findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    route_changes $stage $fill_cells
}

# Legalize only the cells named, with every other cell locked where it is.
proc place_only {names} {
    global design
    set locked {}
    foreach inst [$design getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

proc extract_and_report {stage} {
    global platform results spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $results/$stage.spef
    write_spef $spef
    read_spef $spef
    report_stage $stage
}

# Take the fill out, so the new cells find room.
remove_fillers
global_route -start_incremental
set touched [dict create]

# Map the cones' source nets onto the routed lane's own nets.
set net_map [dict create]
set net_count 0
foreach source $eco_sources {
    lassign $source name kind object pin
    if {$kind eq "port"} {
        set net [[$design findBTerm $object] getNet]
    } else {
        set inst [$design findInst $object]
        if {$inst eq "NULL"} { fail "$object is not in the routed lane" }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $design eco_late_net_[incr net_count]]
            $iterm connect $net
        }
    }
    dict set net_map $name $net
    add_touched $net
}

# Copy the cones' cells, inside the occlusion region, with nets of their own.
set group [$design findGroup occlusion]
set new_cells [dict create]
set cell_count 0
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set inst [odb::dbInst_create $design $master eco_late_[incr cell_count]]
    if {$group ne "NULL"} { $group addInst $inst }
    dict set new_cells [$inst getName] 1
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {![dict exists $net_map $net_name]} {
            dict set net_map $net_name [odb::dbNet_create $design eco_late_net_[incr net_count]]
        }
        set net [dict get $net_map $net_name]
        [$inst findITerm $pin_name] connect $net
        add_touched $net
    }
}

# Move each changed register's D pin onto its new cone.
set dead {}
foreach target $eco_targets {
    lassign $target register net_name
    set inst [$design findInst $register]
    if {$inst eq "NULL"} { fail "register $register is not in the routed lane" }
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_map $net_name]
    add_touched [dict get $net_map $net_name]
    lappend dead $old
}

# Remove the old cones' gates once nothing reads them, and the nets they leave behind.
set removed 0
while {[llength $dead]} {
    set net [lindex $dead end]
    set dead [lrange $dead 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} { add_touched $net; continue }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp $boundary_masters [[$inst getMaster] getName]]} { add_touched $net; continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead [$iterm getNet]
                add_touched [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
log_step "eco: [dict size $new_cells] cells copied from the new netlist, $removed cells of the old cones removed"

# Start each new cell at the mean of its placed neighbours, kept inside the region, then legalize.
set micron [$design getDbUnitsPerMicron]
if {$group ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set bounds [list [$box xMin] [$box yMin] [expr {[$box xMax] - 2 * $micron}] [expr {[$box yMax] - 2 * $micron}]]
} else {
    set core [$design getCoreArea]
    set bounds [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $bounds x_low y_low x_high y_high
set unplaced [dict keys $new_cells]
while {[llength $unplaced]} {
    set waiting {}
    foreach name $unplaced {
        set inst [$design findInst $name]
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] nx ny
                set x [expr {$x + $nx}]
                set y [expr {$y + $ny}]
                incr count
            }
        }
        if {!$count} { lappend waiting $name; continue }
        set x [expr {min(max($x / $count, $x_low), $x_high)}]
        set y [expr {min(max($y / $count, $y_low), $y_high)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} { fail "[llength $waiting] new cells have no placed neighbour" }
    set unplaced $waiting
}
global_connect
place_only $new_cells
reroute 6_eco_1

# Repair where the change misses timing, on the extracted layout.
extract_and_report 6_eco_1
lassign [worst_slacks] setup hold
log_step "eco: after the first route, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
    set masters [dict create]
    foreach inst [$design getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    remove_fillers
    global_route -start_incremental
    set touched [dict create]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_eco_options]
    read_sdc $::env(FLOW_SHIFT_SDC)
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_eco_options]
    read_sdc $::env(FLOW_SDC)
    set changed [dict create]
    foreach inst [$design getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        dict set changed $name 1
        foreach iterm [$inst getITerms] { add_touched [$iterm getNet] }
    }
    log_step "eco: repair added or resized [dict size $changed] cells"
    place_only $changed
    reroute 6_eco_2
    extract_and_report 6_eco_2
}

set antennas [check_antennas -report_file $results/reports/antenna_eco.rpt]
lassign [worst_slacks] setup hold
log_step "eco done: [expr {[llength [$design getInsts]] - $start_cells}] cells more than the start, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $antennas antenna violations"

check_macros
check_supplies
save_stage 6_eco
