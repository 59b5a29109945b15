# Top clock balance on the routed layout

# The clock stage pads the trunk on placement estimates, which read the top's tree about 30 ps faster at SS
# than its extraction, and the lanes' views take their insertion from an ideal edge at clk. Flat timing of
# the routed levels gives the real offsets. This stage first takes pads out of the top's chain, or adds
# them, for the offset that all lanes share, reroutes the changed nets and extracts again. It then swaps
# the threshold voltage of pads, which keeps each cell's footprint, pins and wiring, for what is left lane
# by lane. A pad slows about twice as much from FF to SS as the wires behind the offset do, so the trim
# weighs FF, where the top's hold lies, as the clock stage does.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
set ::clock_tree_built 1
load_stage 6_eco
read_spef $results/6_eco.spef
if {[info exists time_from_extraction]} { read_sdc $::env(FLOW_SDC) }

# offsets from flat timing: the top's mean register arrival less each lane's, late at SS and early at FF
proc read_offsets {path} {
    if {![file exists $path]} { fail "$path is missing" }
    set channel [open $path]
    set means {}
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 3 && [string is double -strict [lindex $line 1]]} { dict set means [lindex $line 0] [lindex $line 1] }
    }
    close $channel
    if {![dict exists $means top]} { fail "$path gives no mean for the top" }
    return $means
}
set slow [read_offsets $::env(BALANCE_SS)]
set fast [read_offsets $::env(BALANCE_FF)]
set lanes [lsort -dictionary [lmap name [dict keys $slow] { expr {$name eq "top" ? [continue] : $name} }]]
if {[llength $lanes] != 2 * $lanes_per_row} { fail "the balance files name [llength $lanes] lanes, not [expr {2 * $lanes_per_row}]" }
foreach lane $lanes {
    dict set offset $lane [list [expr {[dict get $slow top] - [dict get $slow $lane]}] \
        [expr {[dict get $fast top] - [dict get $fast $lane]}]]
}

# Each chain is measured where it meets its load: a lane's at its clk pin, the top's at the output of the
# first cell of its tree, which the last pad's slew drives.
proc chain_end {name} {
    if {$name ne "top"} { return [get_pins $name/clk] }
    foreach pad [get_cells clk_tree_pad_*] {
        set net [get_nets -of_objects [get_pins [get_full_name $pad]/Y]]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set inst [get_full_name [get_property $load instance]]
            if {![string match clk_tree_pad_* $inst]} { return [get_pins $inst/Y] }
        }
    }
    fail "no tree cell after the top's pads"
}
proc arrival {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# one pad's cell in another threshold voltage, the same size
proc variant {cell vt} {
    regsub {_(SL|L|R)$} $cell "_$vt" name
    return $name
}
proc swap {pad cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $pad]]
    $inst setDoNotTouch 0
    replace_cell $pad $cell
    $inst setDoNotTouch 1
}

# the top's pads in chain order, from the trunk's east node to the first cell of the tree
proc top_chain {} {
    set pads {}
    set pin [get_pins clk_trunk_node1_tree/Y]
    while 1 {
        set next ""
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set inst [get_full_name [get_property $load instance]]
            if {[string match clk_tree_pad_* $inst]} { set next $inst }
        }
        if {$next eq ""} break
        lappend pads $next
        set pin [get_pins $next/Y]
    }
    if {![llength $pads]} { fail "no pads after clk_trunk_node1_tree" }
    return $pads
}
proc pad_delay {name} {
    set in [get_pins $name/A]
    set out [get_pins $name/Y]
    list [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}] \
        [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
}

# Weigh an early miss as much as the same share of the late one, as the clock stage does.
set corner_ratio [expr {[lane_insertion ss mean] / [lane_insertion ff early_mean]}]
# A product may weigh FF less (balance_fast_weight, a share of the ratio) where its setup at SS binds.
if {[info exists balance_fast_weight]} { set corner_ratio [expr {$corner_ratio * $balance_fast_weight}] }
proc miss {late early} {
    expr {abs($late) + $::corner_ratio * abs($early)}
}

# Offset that the lanes share, and the count of pads to take out of the top's chain (or, below zero, to
# add), from the delay of a plain pad in its middle.
set mean_late [expr {[tcl::mathop::+ {*}[lmap lane $lanes { lindex [dict get $offset $lane] 0 }]] / double([llength $lanes])}]
set mean_early [expr {[tcl::mathop::+ {*}[lmap lane $lanes { lindex [dict get $offset $lane] 1 }]] / double([llength $lanes])}]
log_step [format "before: lanes %.1f ps at SS and %.1f ps at FF before the top's registers on average" $mean_late $mean_early]
# The last pad drives the wire to the tree and reads slow, so a chain of two is measured at its first pad.
set chain [top_chain]
set middle [lindex $chain [expr {([llength $chain] - 1) / 2}]]
lassign [pad_delay $middle] pad_late pad_early
set best_count 0
set best_miss [miss $mean_late $mean_early]
set misses [list 0 [format %.1f $best_miss]]
# A product may keep the top's pads from being added (balance_pad_counts), where its top registers' port paths
# have no time to give.
if {![info exists balance_pad_counts]} { set balance_pad_counts {-2 -1 1 2} }
foreach count $balance_pad_counts {
    if {$count >= [llength $chain]} continue
    set left [miss [expr {$mean_late - $count * $pad_late}] [expr {$mean_early - $count * $pad_early}]]
    lappend misses $count [format %.1f $left]
    if {$left < $best_miss} { set best_count $count; set best_miss $left }
}
log_step [format "top's chain: %d pads, the middle one %.1f ps at SS and %.1f ps at FF, corner ratio %.2f, miss by pads taken out: %s" \
    [llength $chain] $pad_late $pad_early $corner_ratio $misses]

set end_before [arrival [chain_end top]]
if {$best_count != 0} {
    remove_fillers
    global_route -start_incremental
    set block [ord::get_db_block]
    if {$best_count > 0} {
        # Take out pads from the middle of the chain, joining each one's loads to its input net.
        set first [expr {([llength $chain] - 1) / 2}]
        foreach name [lrange $chain $first [expr {$first + $best_count - 1}]] {
            set inst [$block findInst $name]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            $inst setDoNotTouch 0
            foreach iterm [$output getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst} continue
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $input
                $load setDoNotTouch $kept
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
        }
    } else {
        # Add pads of the middle one's cell ahead of it.
        set cell [get_property [get_cells $middle] ref_name]
        set location [lmap value [[$block findInst $middle] getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        # The pads are dont_touch, and a buffer can only go ahead of a load that is not, so each load is
        # released while its new pad goes in.
        set load [$block findInst $middle]
        set pins [list [get_pins $middle/A]]
        for {set index 0} {$index < -$best_count} {incr index} {
            $load setDoNotTouch 0
            set pad [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name clk_tree_pad_balance_ -net_name clk_tree_pad_balance_net]
            $load setDoNotTouch 1
            set load [$block findInst [get_full_name $pad]]
            $load setDoNotTouch 1
            set pins [list [get_pins [get_full_name $pad]/A]]
        }
    }
    detailed_placement
    check_placement -verbose
    set antennas [route_changes balance $fill_cells]
    if {$antennas > 0} { fail "$antennas antenna violations after the balance" }
    extract_for_timing $results/6_balance.spef
} else {
    file copy -force $results/6_eco.spef $results/6_balance.spef
}
set end_after [arrival [chain_end top]]
set moved_late [expr {[lindex $end_after 0] - [lindex $end_before 0]}]
set moved_early [expr {[lindex $end_after 1] - [lindex $end_before 1]}]
log_step [format "%s, the top's registers moved %+.1f ps at SS and %+.1f ps at FF" \
    [expr {$best_count > 0 ? "$best_count pads taken out of the top's chain" : $best_count < 0 ? "[expr {-$best_count}] pads added to the top's chain" : "the top's chain kept"}] \
    $moved_late $moved_early]
foreach lane $lanes {
    lassign [dict get $offset $lane] late early
    dict set offset $lane [list [expr {$late + $moved_late}] [expr {$early + $moved_early}]]
}

# Measure what each threshold voltage of each pad moves its chain's end, one pad at a time.
set chains [dict create top [get_cells clk_tree_pad_*]]
foreach lane $lanes { dict set chains $lane [get_cells clk_lane_pad_${lane}_*] }
set effects [dict create]
dict for {name pads} $chains {
    set end [chain_end $name]
    set base [arrival $end]
    foreach pad $pads {
        set cell [get_property $pad ref_name]
        set choices {}
        foreach vt {SL L R} {
            set other [variant $cell $vt]
            if {[get_lib_cells -quiet */$other] eq ""} continue
            swap $pad $other
            set moved [arrival $end]
            lappend choices $other [list [expr {[lindex $moved 0] - [lindex $base 0]}] [expr {[lindex $moved 1] - [lindex $base 1]}]]
        }
        swap $pad $cell
        dict set effects [get_full_name $pad] $choices
    }
}

# The assignment of a chain's pads that best moves its end by the wanted amount, from the single-pad effects.
# The present cells stand unless another assignment misses by less. Only the first ten pads of a chain are
# tried, which keeps the search to 3^10 assignments; the others keep their cells.
proc best_assignment {pads wanted} {
    global effects
    set current [lmap pad $pads { get_property $pad ref_name }]
    set best [list $current 0.0 0.0 [miss {*}$wanted]]
    set kept [lrange $current 10 end]
    set assignments [list [list {} 0.0 0.0]]
    foreach pad [lrange $pads 0 9] {
        set grown {}
        foreach assignment $assignments {
            lassign $assignment cells late early
            foreach {cell shift} [dict get $effects [get_full_name $pad]] {
                lappend grown [list [concat $cells [list $cell]] [expr {$late + [lindex $shift 0]}] [expr {$early + [lindex $shift 1]}]]
            }
        }
        set assignments $grown
    }
    foreach assignment $assignments {
        lassign $assignment cells late early
        set left [miss [expr {[lindex $wanted 0] - $late}] [expr {[lindex $wanted 1] - $early}]]
        if {$left < [lindex $best 3]} { set best [list [concat $cells $kept] $late $early $left] }
    }
    return $best
}

# The top's pads first, towards the lanes' mean, then each lane's pads to meet the top.
set mean_late [expr {[tcl::mathop::+ {*}[lmap lane $lanes { lindex [dict get $offset $lane] 0 }]] / double([llength $lanes])}]
set mean_early [expr {[tcl::mathop::+ {*}[lmap lane $lanes { lindex [dict get $offset $lane] 1 }]] / double([llength $lanes])}]
set top_pads [dict get $chains top]
lassign [best_assignment $top_pads [list [expr {-$mean_late}] [expr {-$mean_early}]]] cells top_late top_early
set swapped 0
foreach pad $top_pads cell $cells {
    if {[get_property $pad ref_name] ne $cell} { incr swapped }
    swap $pad $cell
}
log_step [format "top's pads move its registers %+.1f ps at SS and %+.1f ps at FF" $top_late $top_early]

foreach lane $lanes {
    lassign [dict get $offset $lane] late early
    set wanted [list [expr {$late + $top_late}] [expr {$early + $top_early}]]
    set pads [dict get $chains $lane]
    lassign [best_assignment $pads $wanted] cells lane_late lane_early
    foreach pad $pads cell $cells {
        if {[get_property $pad ref_name] ne $cell} { incr swapped }
        swap $pad $cell
    }
    log_step [format "lane %s: %+.1f and %+.1f ps wanted, pads move it %+.1f and %+.1f ps, %+.1f and %+.1f ps left" $lane \
        {*}$wanted $lane_late $lane_early [expr {[lindex $wanted 0] - $lane_late}] [expr {[lindex $wanted 1] - $lane_early}]]
}
log_step "$swapped pads set to another threshold voltage"

# Where a product sets hold_trim_margin, hold buffers that the moved clocks leave spare on input paths go, setup
# is repaired with hold_trim_setup_margin, and the changed nets are routed again.
if {[info exists hold_trim_margin]} {
    source $::env(FLOW_DIR)/mci_top/hold_trim.tcl
    read_sdc $::env(FLOW_SDC)
    remove_fillers
    global_route -start_incremental
    set trimmed [trim_input_hold $hold_trim_setup $hold_trim_margin]

    # A buffer that was a hold buffer's load may now drive the long wire to a lane, so setup is repaired again.
    repair_timing -setup -setup_margin $hold_trim_setup_margin
    detailed_placement
    check_placement -verbose
    set antennas [route_changes balance_trim $fill_cells]
    if {$antennas > 0} { fail "$antennas antenna violations after the hold buffer trim" }
    extract_for_timing $results/6_balance.spef
    read_sdc $::env(FLOW_SDC)
    log_step "$trimmed hold buffers taken out of input paths with less than $hold_trim_setup ps of setup"
}

report_stage 6_balance
save_stage 6_balance
