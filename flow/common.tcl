# Flow library shared by both levels

set block $::env(BLOCK)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
file mkdir $results $results/reports

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}

# Read the slow corner's libraries, and the fast corner's where a stage repairs hold.
if {[info exists ::env(FLOW_FAST_LIBS)]} {
    define_corners ss ff
    foreach lib $::env(FLOW_LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner ff $lib
    }
} else {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}

# Options of the place-and-route tool's own come from its hook; plain OpenROAD gets none.
if {[info exists ::env(FLOW_OPTIONS_HOOK)]} { source $::env(FLOW_OPTIONS_HOOK) }
proc tool_options {name args} {
    if {[info commands $name] eq ""} { return {} }
    $name {*}$args
}

# Keep repair off the cells that synthesis may not use either.
set_dont_use $::env(FLOW_DONT_USE)

# Read the netlist of the previous stage and the functional constraints.
proc load_netlist {netlist} {
    global block
    read_verilog $netlist
    link_design $block
    read_sdc $::env(FLOW_SDC)
    apply_parasitics
}

proc load_stage {stage} {
    global results
    read_db $results/$stage.odb
    read_sdc $::env(FLOW_SDC)
    apply_parasitics
}

# Write the database and its DEF; the DEF serves tools that cannot read the database.
proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
    write_verilog $results/$stage.v
    puts "saved $stage"
}

proc apply_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} { source $::env(FLOW_ESTIMATE_HOOK) }
}

# The y or x spans of the supply straps on a layer, in microns.
proc strap_spans {layer} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set spans {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                    lappend spans [list [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
                } else {
                    lappend spans [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
                }
            }
        }
    }
    lsort -unique $spans
}

# Place every signal pin from the level's pin order file, fixed, and fail on a port that the file leaves
# out, a name that the netlist lacks, or a pin that touches a supply shape on its layer. A pin is as wide
# as its layer's wires and runs inwards from the die edge, 0.084 um on M5 and 0.096 um on M4 and M6.
proc place_pins_from_file {file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pin_length {M4 0.096 M5 0.084 M6 0.096}
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel

    set placed {}
    foreach line $lines {
        if {[llength $line] != 5 || [lindex $line 0] ni {north east south west}} continue
        lassign $line edge order name layer position
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { fail "$file names $name, which the netlist lacks" }
        if {[dict exists $placed $name]} { fail "$file names $name twice" }
        if {![dict exists $pin_length $layer]} { fail "$file puts $name on $layer, which has no pin shape" }
        set tech_layer [$tech findLayer $layer]
        set half_width [expr {[$tech_layer getWidth] / 2}]
        set length [expr {round([dict get $pin_length $layer] * $micron)}]
        set at [expr {round($position * $micron)}]
        switch $edge {
            north { set box [list [expr {$at - $half_width}] [expr {[$die yMax] - $length}] [expr {$at + $half_width}] [$die yMax]] }
            south { set box [list [expr {$at - $half_width}] [$die yMin] [expr {$at + $half_width}] [expr {[$die yMin] + $length}]] }
            west { set box [list [$die xMin] [expr {$at - $half_width}] [expr {[$die xMin] + $length}] [expr {$at + $half_width}]] }
            east { set box [list [expr {[$die xMax] - $length}] [expr {$at - $half_width}] [$die xMax] [expr {$at + $half_width}]] }
        }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tech_layer {*}$box
        $bpin setPlacementStatus FIRM
        dict set placed $name [list $layer $box]
    }

    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} { fail "$file leaves out [llength $missing] ports: [lrange $missing 0 5]" }

    # Keep each pin off the supply shapes of its layer by at least the layer's spacing.
    set supply_shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                dict lappend supply_shapes [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set touching {}
    dict for {name pin} $placed {
        lassign $pin layer box
        if {![dict exists $supply_shapes $layer]} continue
        set spacing [[$tech findLayer $layer] getSpacing]
        lassign $box x0 y0 x1 y1
        foreach shape [dict get $supply_shapes $layer] {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx0 < $x1 + $spacing && $x0 < $sx1 + $spacing && $sy0 < $y1 + $spacing && $y0 < $sy1 + $spacing} {
                lappend touching $name
                break
            }
        }
    }
    if {[llength $touching]} { fail "[llength $touching] pins lie within spacing of a supply shape: [lrange $touching 0 5]" }
    log_step "[dict size $placed] pins placed from [file tail $file], none near a supply shape"
}

# Place one island of spare cells in a box (um), spread evenly over its rows, clear of every placed cell.
# Each tie cell holds at most tie_pins spare inputs low. A spare flop is clocked from clock_net and enabled
# for scan by enable_net, and the chains stitch it with the rest. Cells and tie nets are dont_touch.
proc place_spares {island box mix tie_master tie_pins clock_net enable_net {group NULL}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set micron [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $micron)} }] x0 y0 x1 y1

    # interleave the types, so every part of the island holds each
    set queues {}
    dict for {type count} $mix {
        set master [$db findMaster $type]
        if {$master eq "NULL"} { fail "spare island $island names $type, which no library has" }
        dict set queues $type $count
    }
    set cells {}
    while {[dict size $queues]} {
        dict for {type count} $queues {
            lappend cells $type
            if {$count > 1} { dict set queues $type [expr {$count - 1}] } else { dict unset queues $type }
        }
    }

    # group the inputs behind tie cells
    set items {}
    set pins 0
    foreach type $cells {
        set inputs 0
        foreach mterm [[$db findMaster $type] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
                incr inputs
            }
        }
        if {![llength $items] || $pins + $inputs > $tie_pins} {
            lappend items $tie_master
            set pins 0
        }
        incr pins $inputs
        lappend items $type
    }

    # rows inside the box, and what already stands in them
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        lappend rows [list [$row_box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    if {![llength $rows]} { fail "spare island $island has no row" }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] <= $x0 || [$inst_box xMin] >= $x1 || [$inst_box yMax] <= $y0 || [$inst_box yMin] >= $y1} continue
        foreach entry $rows {
            lassign $entry row_y row
            set row_box [$row getBBox]
            if {[$inst_box yMax] <= [$row_box yMin] || [$inst_box yMin] >= [$row_box yMax]} continue
            dict lappend taken $row_y [list [$inst_box xMin] [$inst_box xMax]]
        }
    }

    # spread the items over evenly spaced rows, each row's items evenly along it
    set per_row [expr {int(ceil([llength $items] / double([llength $rows])))}]
    set used_rows [expr {int(ceil([llength $items] / double($per_row)))}]
    set row_step [expr {[llength $rows] / double($used_rows)}]
    set index 0
    set tie_net NULL
    set counts [dict create]
    set placed 0
    for {set slot_row 0} {$slot_row < $used_rows} {incr slot_row} {
        lassign [lindex $rows [expr {int($slot_row * $row_step)}]] row_y row
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set low [expr {max($x0, $origin)}]
        set high [expr {min($x1, [$row_box xMax])}]
        set row_items [lrange $items $index [expr {$index + $per_row - 1}]]
        incr index $per_row
        set pitch [expr {($high - $low) / double([llength $row_items])}]
        set position 0
        foreach type $row_items {
            set master [$db findMaster $type]
            set width [$master getWidth]
            set target [expr {$low + ($position + 0.5) * $pitch - $width / 2.0}]
            incr position
            set target [expr {$origin + round(($target - $origin) / double($site_width)) * $site_width}]
            set spot ""
            for {set step 0} {$step < ($high - $low) / $site_width} {incr step} {
                foreach x [list [expr {$target + $step * $site_width}] [expr {$target - $step * $site_width}]] {
                    if {$x < $low || $x + $width > $high} continue
                    set clear 1
                    if {[dict exists $taken $row_y]} {
                        foreach span [dict get $taken $row_y] {
                            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { set clear 0; break }
                        }
                    }
                    if {$clear} { set spot $x; break }
                }
                if {$spot ne ""} break
            }
            if {$spot eq ""} { fail "spare island $island has no room for $type in the row at [expr {$row_y / double($micron)}]" }
            dict lappend taken $row_y [list $spot [expr {$spot + $width}]]

            # name, place and tie the cell
            set short [regsub {_ASAP7_75t_\w+$} $type {}]
            dict incr counts $short
            if {$type eq $tie_master} {
                set inst [odb::dbInst_create $block $master spare_${island}_tie_[dict get $counts $short]]
                set tie_net [odb::dbNet_create $block spare_${island}_low_[dict get $counts $short]]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
                }
            } else {
                set inst [odb::dbInst_create $block $master spare_${island}_${short}_[dict get $counts $short]]
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
                    switch $pin {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $enable_net }
                        SI {}
                        default { $iterm connect $tie_net }
                    }
                }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $spot [$row_box yMin]
            $inst setPlacementStatus FIRM
            if {$group ne "NULL"} { $group addInst $inst }
            incr placed
        }
    }
    log_step "spare island $island: $placed cells in [format %.2f [expr {($x1 - $x0) / double($micron)}]] x [format %.2f [expr {($y1 - $y0) / double($micron)}]] um at [format %.2f [expr {$x0 / double($micron)}]] [format %.2f [expr {$y0 / double($micron)}]]"
    return $placed
}

# Keep the spares and their ties as placed and wired. Spare flops are held only once the chains are stitched.
proc hold_spares {flops} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {!$flops && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr count
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    return $count
}

# End an incremental change: finish the global routes, refill, route the changed nets, and return the count
# of antenna violations.
proc route_changes {stage fill_cells} {
    global results
    global_route -end_incremental -congestion_report_file $results/reports/congestion_$stage.rpt
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc $results/reports/drc_$stage.rpt -verbose 1
    check_antennas -report_file $results/reports/antenna_$stage.rpt
}

# A lane's mean clock insertion at one corner, from the clock file that its views come with.
proc lane_insertion {corner key} {
    global lane_master
    set path $::env(FLOW_LANE_VIEWS)/${lane_master}_${corner}_clock.txt
    if {![file exists $path]} { fail "$path is missing" }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp "\n$key (\[0-9.\]+)" $text -> value]} { fail "no $key insertion in $path" }
    return $value
}

# Worst setup and hold over both modes, from the given SPEF. The parasitics are read again after each SDC,
# since a load set after them is timed wrongly until then.
proc mode_slacks {spef} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    read_sdc $::env(FLOW_SHIFT_SDC)
    read_spef $spef
    set hold [expr {min($hold, [sta::worst_slack -min])}]
    read_sdc $::env(FLOW_SDC)
    read_spef $spef
    list $setup $hold
}

# Repair setup. Where the level sets a reserve for a planned late change, the registers that the change
# feeds must settle that much early, so the spare logic of the change fits ahead of them.
proc repair_setup {margin} {
    global eco_reserve eco_reserve_pins
    if {[info exists eco_reserve]} {
        set period [get_property [get_clocks clk] period]
        set_max_delay [expr {$period - $eco_reserve}] -to [get_pins $eco_reserve_pins]
    }
    repair_timing -setup -setup_margin $margin
    if {[info exists eco_reserve]} { unset_path_exceptions -to [get_pins $eco_reserve_pins] }
}

# Repair setup at SS, then hold at SS and FF in the functional and the shift mode, since the chains
# only shift with scan_en at 1.
proc repair_modes {setup_margin hold_margin} {
    repair_setup $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    read_sdc $::env(FLOW_SHIFT_SDC)
    repair_timing -hold -hold_margin $hold_margin
    read_sdc $::env(FLOW_SDC)
}

# Repair slew, load and fanout with scan_en live, since repair leaves alone the nets that case
# analysis holds constant, and the functional mode holds the whole scan_en tree at 0.
proc repair_drivers {slew_margin} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    read_sdc $::env(FLOW_SDC)
}

# Read the constraints again once the tree stands, so the port budgets count from it, then repair both
# modes and save the clock tree stage.
proc finish_clock_tree {setup_margin hold_margin} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
    repair_modes $setup_margin $hold_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_stage 4_cts
    check_constrained
    check_macros
    check_supplies
    save_stage 4_cts
}

# Legalize the repaired cells and route the changed nets again.
proc reroute_repaired {} {
    global results
    detailed_placement
    check_placement -verbose
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt
    estimate_parasitics -global_routing
    report_stage 5_1_grt
    check_antennas -report_file $results/reports/antenna_grt.rpt
}

# Fill every row before detailed routing, since fill placed after it can break spacing to wires; then
# route, check and save the routed stage.
proc route_detailed {fill_cells} {
    global results
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc $results/reports/drc.rpt -verbose 1
    set antennas [check_antennas -report_file $results/reports/antenna.rpt]
    log_step "detailed route done, $antennas antenna violations"
    check_macros
    check_supplies
    save_stage 5_route
}

# Extract the routed layout and time from the result. Where the build names an extractor of its own
# (FLOW_RCX), the layout goes to it as DEF, since the session's own extraction read the top's long
# drops up to 30 ps apart from sign-off's in either direction.
proc extract_for_timing {spef} {
    global platform
    if {[info exists ::env(FLOW_RCX)]} {
        set def [file rootname $spef]_rcx.def
        write_def $def
        set lefs [concat $platform/lef/asap7_tech_1x_201209.lef \
            [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] $::env(FLOW_MACRO_LEFS)]
        exec env RCX_LEFS=$lefs RCX_DEF=$def RCX_SPEF=$spef RCX_RULES=$platform/rcx_patterns.rules \
            {*}$::env(FLOW_RCX) $::env(FLOW_DIR)/extract.tcl > [file rootname $spef]_rcx.log 2>@1
        file delete $def
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
    log_step "timed from [file tail $spef]"
}

proc log_step {text} {
    puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# Stop on a layout that CI must reject.
proc fail {text} {
    puts "FLOW FAIL: $text"
    exit 1
}

proc check_constrained {} {
    global results
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set file [open $results/reports/check_setup.rpt w]
    puts $file $text
    close $file
    if {[regexp -nocase {unconstrained|no clock|loop} $text]} {
        fail "timing setup is not clean, see reports/check_setup.rpt"
    }
    log_step "every endpoint is constrained"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![$inst isFixed]} { fail "macro [$inst getName] is not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro [$inst getName] lies outside the core"
        }
        foreach other $boxes {
            lassign $other name xl yl xh yh
            if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
                fail "macro [$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    log_step "[llength $boxes] macros fixed, inside the core and apart"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { fail "$open supply pins are unconnected" }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} { fail "the $net grid does not reach every instance" }
    }
    log_step "every supply pin is connected and both grids are whole"
}

proc report_stage {stage} {
    global results
    set file $results/reports/$stage.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $file
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    log_step "$stage: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}
