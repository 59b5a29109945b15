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

# Where a product names gates (straighten_gates) and a setup slack in ps (straighten_enables), the enable paths
# of those gates that have less than it run straight from their first driver to the gate.
if {[info exists straighten_gates]} {
    source $::env(FLOW_DIR)/mci_top/straighten.tcl
    set gates [concat {*}[lmap pattern $straighten_gates { get_cells -quiet $pattern }]]
    set moved [straighten_gate_enables $gates $straighten_enables $straighten_side_slack]
    log_step "$moved cells of clock gate enables moved"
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
reserve_input_hold
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_eco_options]
read_sdc $::env(FLOW_SHIFT_SDC)
reserve_input_hold
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_eco_options]
read_sdc $::env(FLOW_SDC)
repair_timing -setup -setup_margin $eco_setup_margin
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
