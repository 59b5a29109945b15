# Top ECO on the routed database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
set ::clock_tree_built 1
load_stage 5_route
set_routing_layers -signal $routing_layers -clock $clock_layers

# time the routed layout from its own extraction
extract_for_timing $results/5_route.spef
report_stage 6_eco_before

# Keep more setup in hand than the earlier stages, since the hold repair below takes about 9 ps from the
# port paths into the loader's clock gates, and sign-off read the worst of them 3 ps worse than the flow.
set eco_setup_margin 30
set eco_hold_margin 6

# Take the fill out, so the repairs find room. Repair only the ends that miss hold, in both modes, since
# padding every end that meets hold narrowly took 3,900 buffers and 60 ps of setup on the lanes' outputs.
remove_fillers
global_route -start_incremental

# Swap the clock gates that a product names (plain_gates) from the DC variants, whose enable setup at SS is
# 20 to 30 ps above the plain gates', to the strongest plain gate of the same threshold voltage.
if {[info exists plain_gates]} {
    set swapped 0
    foreach pattern $plain_gates {
        foreach gate [get_cells -quiet $pattern] {
            set master [get_property $gate ref_name]
            if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_(\w+)$} $master -> vt]} continue
            replace_cell $gate ICGx5_ASAP7_75t_$vt
            incr swapped
        }
    }
    log_step "$swapped clock gates set to plain ICGx5"
}

# Where a product sets lane_input_upsize (ps), the buffers of the paths into the lanes' inputs with less setup
# than that are set to BUFx6f of their threshold voltage, which the setup repair leaves at BUFx2 to BUFx4 on the
# long wires to the far lanes, and then those of the paths still below half of it from BUFx6f to BUFx12f. The
# hold repair below follows it.
proc upsize_lane_paths {limit pattern target} {
    global lane_master
    set inputs [get_pins -of_objects [get_cells -filter "ref_name == $lane_master" *] -filter "direction == input"]
    set upsized 0
    foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $limit] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_property $pin instance]
            if {$cell eq "" || [get_property $pin direction] ne "output"} continue
            if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
            if {![regexp "^BUFx($pattern)_ASAP7_75t_(\\w+)\$" [get_property $cell ref_name] -> size vt]} continue
            replace_cell $cell ${target}_ASAP7_75t_$vt
            incr upsized
        }
    }
    log_step "$upsized buffers on paths into the lanes with less than $limit ps set to $target"
}
if {[info exists lane_input_upsize]} {
    upsize_lane_paths $lane_input_upsize {2|3|4|4f} BUFx6f
    upsize_lane_paths [expr {$lane_input_upsize / 2.0}] 6f BUFx12f
}

# Flat timing takes the port budgets from the mean clock arrival over the lanes' registers too, which
# stands before the top's own at FF, so hold repair of the input ports keeps that much in hand. Each
# read_sdc below sets the specification's budgets again.
proc reserve_input_hold {} {
    set_input_delay -min [expr {-$::input_hold_reserve}] {*}[at_mean_arrival clk] [all_inputs -no_clocks]
    if {[info exists ::output_hold_reserve]} {
        set_output_delay -min [expr {-$::output_hold_reserve}] {*}[at_mean_arrival clk] [all_outputs]
    }
}
# The constraints as the session holds them, written out once: the written file's time unit against the
# session's, and its lines.
proc written_constraints {} {
    global results
    set file $results/reports/eco_constraints.sdc
    write_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^create_clock .*-period ([0-9.]+)} $text -> period]} { fail "no clock period in $file" }
    list [expr {$period / [get_property [get_clocks clk] period]}] [split $text "\n"]
}

# Move the maximum output delay of each output whose worst path starts in the top, not in a lane, by the given ps,
# from the written constraints; return how many moved.
proc tighten_top_outputs {reserve scale lines} {
    global lane_master
    set moved 0
    foreach line $lines {
        if {![string match "set_output_delay *" $line] || [string first " -max " $line] < 0} continue
        if {![regexp {^set_output_delay ([-0-9.]+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> value rest port]} {
            fail "unread output delay in the written constraints: $line"
        }
        # the worst path over the path groups
        set path ""
        foreach candidate [find_timing_paths -path_delay max -to [get_ports $port]] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
        }
        if {$path eq ""} continue
        set start [get_property [get_property $path startpoint] instance]
        if {$start eq "" || [get_property $start ref_name] eq $lane_master} continue
        eval [list set_output_delay [expr {$value + $reserve * $scale}]] $rest [list [get_ports $port]]
        incr moved
    }
    return $moved
}

reserve_input_hold
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_eco_options]
read_sdc $::env(FLOW_SHIFT_SDC)
reserve_input_hold
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_eco_options]
read_sdc $::env(FLOW_SDC)
# Where a product sets output_setup_reserve or lane_input_reserve (ps), the setup repair takes that much more
# from the outputs that the top's own registers launch, or at the lanes' inputs by the clock uncertainty at the
# lanes' clock pins, for flat timing, which counts the port budgets from a mean that the lanes' registers
# dominate. The constraints are read again after it.
if {[info exists output_setup_reserve] || [info exists lane_input_reserve]} {
    lassign [written_constraints] scale lines
    if {[info exists output_setup_reserve]} {
        set moved [tighten_top_outputs $output_setup_reserve $scale $lines]
        log_step "$moved outputs of the top's registers held $output_setup_reserve ps tighter"
    }
    if {[info exists lane_input_reserve]} {
        set line [lsearch -inline -regexp $lines {^set_clock_uncertainty -setup [0-9.]+ }]
        if {$line eq ""} { fail "no setup uncertainty in the written constraints" }
        set uncertainty [expr {[lindex $line 2] / $scale}]
        set_clock_uncertainty -setup [expr {$uncertainty + $lane_input_reserve}] \
            [get_pins -of_objects [get_cells -filter "ref_name == $lane_master" *] -filter "name == clk"]
        log_step "lanes' inputs held $lane_input_reserve ps tighter, above $uncertainty ps of uncertainty"
    }
    repair_timing -setup -setup_margin $eco_setup_margin
    read_sdc $::env(FLOW_SDC)
} else {
    repair_timing -setup -setup_margin $eco_setup_margin
}

# Where a product names gates (straighten_gates) and a setup slack in ps (straighten_enables), the enable paths
# of those gates that have less than it run straight from their first driver to the gate. This comes after the
# repairs, which would otherwise time the moved cells' nets by the parasitics of their old routes.
if {[info exists straighten_gates]} {
    source $::env(FLOW_DIR)/mci_top/straighten.tcl
    set gates [concat {*}[lmap pattern $straighten_gates { get_cells -quiet $pattern }]]
    set moved [straighten_gate_enables $gates $straighten_enables $straighten_side_slack]
    log_step "$moved cells of clock gate enables moved"
    # The other inputs of the moved cells now drive longer wires, which left six pins above the slew limit in
    # sign-off, so the drivers are repaired on the placement's estimates.
    estimate_parasitics -placement
    repair_drivers $slew_margin
}

detailed_placement
check_placement -verbose

# refill and route the changed nets
set antennas [route_changes eco $fill_cells]

# time the result again from its extraction
extract_for_timing $results/6_eco.spef
report_stage 6_eco
log_step "eco done, $antennas antenna violations"

check_macros
check_supplies
save_stage 6_eco
