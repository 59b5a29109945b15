# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
load_stage 3_place
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# lanes, rows and channels of the floorplan
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    $inst getName
}]]
set row_tops {}
foreach name $lanes {
    lappend row_tops [microns [[[$block findInst $name] getBBox] yMax]]
}
set row_tops [lsort -real -unique $row_tops]
if {[llength $row_tops] != 2} { fail "found lanes in [llength $row_tops] rows, not 2" }
lassign $row_tops south_top north_top
set lane_box {}
foreach name $lanes {
    set box [[$block findInst $name] getBBox]
    dict set lane_box $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set north_lanes [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::lane_box $a] 0] < [lindex [dict get $::lane_box $b] 0] ? -1 : 1}
}}} [lmap name $lanes { expr {[lindex [dict get $lane_box $name] 3] == $north_top ? $name : [continue]} }]]
set south_lanes [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::lane_box $a] 0] < [lindex [dict get $::lane_box $b] 0] ? -1 : 1}
}}} [lmap name $lanes { expr {[lindex [dict get $lane_box $name] 3] == $south_top ? $name : [continue]} }]]
set north_bottom [lindex [dict get $lane_box [lindex $north_lanes 0]] 1]
set row_channel_y [expr {($south_top + $north_bottom) / 2.0}]
set channels {}
foreach left [lrange $north_lanes 0 end-1] right [lrange $north_lanes 1 end] {
    lappend channels [expr {([lindex [dict get $lane_box $left] 2] + [lindex [dict get $lane_box $right] 0]) / 2.0}]
}
set clk_port [$block findBTerm clk]
set port_x [microns [expr {([[$clk_port getBBox] xMin] + [[$clk_port getBBox] xMax]) / 2}]]
set core_top [microns [[$block getCoreArea] yMax]]
log_step "lane rows at [format %.2f $south_top] and [format %.2f $north_top] um, channels at [join [lmap x $channels { format %.2f $x }]] um, row channel at [format %.2f $row_channel_y] um"

# The tree builder balances the top's registers alone. Each lane's clk pin leaves the clock net here and
# is fed by the trunk below, whose branches are then padded until the lanes' registers meet the top's.
foreach name $lanes {
    [[$block findInst $name] findITerm clk] disconnect
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tool_options tree_options $cts_max_skew]
set_propagated_clock [all_clocks]
report_cts -out_file $results/reports/cts.rpt

# trunk cells and nets
set trunk_cells {}
proc trunk_cell {name master x y} {
    global block micron trunk_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_cells $name
    return $inst
}
proc feed {driver loads} {
    set net [[$driver findITerm Y] getNet]
    foreach load $loads { $load connect $net }
}

# Root in the north band straight below the clk pin, a centre driver midway between the channels, a node
# above each channel, and a drop down each channel to a node in the row channel. Each branch of a node has
# a driver of its own, so that no trunk wire runs much over 100 um. The top's tree hangs on the east node
# at the depth of a north lane's clk pin, so that the lanes share the root and their node with the top's
# registers. Fed from the root alone, the east node sat 124 um away against 66 um for the west one, and
# the routed layout put the top's registers 12 ps after the lanes at FF where placement had them balanced.
# With four lanes a row the trunk takes the two outer channels, each feeding the two columns beside it, and
# the middle channel carries no clock.
if {[llength $channels] < 2} { fail "found [llength $channels] channels in the north row, not 2 or more" }
set channels [list [lindex $channels 0] [lindex $channels end]]
set band_y [expr {$north_top + 4.0}]
set root_x $port_x
if {$root_x <= [lindex $channels 0] || $root_x >= [lindex $channels 1]} { fail "clk at $root_x um is not between the channels" }
set root [trunk_cell clk_trunk_root $trunk_root_buffer $root_x $band_y]
[$root findITerm A] connect [$clk_port getNet]
proc branch {name x y source load} {
    global trunk_buffer
    set driver [trunk_cell $name $trunk_buffer $x $y]
    feed $source [list [$driver findITerm A]]
    feed $driver [list $load]
    return $driver
}
set centre_x [expr {([lindex $channels 0] + [lindex $channels 1]) / 2.0}]
set centre [trunk_cell clk_trunk_centre $trunk_buffer $centre_x $band_y]
feed $root [list [$centre findITerm A]]

# lanes by column, west to east, each column on the node of the nearer channel, the middle one west
set taps {}
set columns {}
foreach north $north_lanes south $south_lanes {
    if {$south eq "" || $north eq ""} { fail "the rows hold different numbers of lanes" }
    set pin [[$block findInst $north] findITerm clk]
    set pin_x [microns [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
    set side [expr {abs($pin_x - [lindex $channels 0]) <= abs($pin_x - [lindex $channels 1]) + 5.0 ? 0 : 1}]
    lappend columns [list $north $south $pin_x $side]
}
foreach side {0 1} {
    set x [lindex $channels $side]
    set drop [trunk_cell clk_trunk_drop$side $trunk_buffer $x [expr {($north_bottom + $north_top) / 2.0}]]
    branch clk_trunk_node${side}_drop $x $band_y $centre [$drop findITerm A]
    foreach column $columns {
        lassign $column north south pin_x column_side
        if {$column_side != $side} continue
        foreach name [list $north $south] source [list $centre $drop] y [list $band_y $row_channel_y] \
            prefix [list node$side row$side] {
            set top [lindex [dict get $lane_box $name] 3]
            set tap [trunk_cell clk_trunk_tap_$name $trunk_tap_buffer $pin_x [expr {$top + $lane_halo + 0.5}]]
            feed $tap [list [[$block findInst $name] findITerm clk]]
            branch clk_trunk_${prefix}_$name $x $y $source [$tap findITerm A]
            dict set taps $name $tap
        }
    }
}
if {[dict size $taps] != [llength $lanes]} { fail "the trunk reaches [dict size $taps] of [llength $lanes] lanes" }

# the top's tree on the east node, or on the centre driver where the setting tree_node says so, since with four
# lanes a row the outer nodes lie 190 um from the loader's registers
set tree_x [lindex $channels 1]
if {[info exists tree_node] && $tree_node eq "centre"} { set tree_x $centre_x }
set tree_roots [lmap iterm [[$clk_port getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "clk_trunk_root"} continue
    set iterm
}]
if {![llength $tree_roots]} { fail "the tree builder left no tree on clk" }
set tree_branch [trunk_cell clk_trunk_node1_tree $trunk_buffer $tree_x $band_y]
feed $centre [list [$tree_branch findITerm A]]
foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect [[$tree_branch findITerm Y] getNet]
}

# Route the trunk with the tree's own non-default rule.
set rules [$block getNonDefaultRules]
if {[llength $rules]} {
    foreach name $trunk_cells {
        [[[$block findInst $name] findITerm Y] getNet] setNonDefaultRule [lindex $rules 0]
    }
    log_step "trunk nets routed with rule [[lindex $rules 0] getName]"
}
global_connect
detailed_placement
foreach name $trunk_cells { [$block findInst $name] setPlacementStatus FIRM }
log_step "clock trunk of [llength $trunk_cells] cells placed"

# Balance each lane's registers, its clk pin plus the mean insertion that its views give, against the
# mean of the top's registers, late at the slow corner and early at the fast one. The session holds both
# corners, and a pin's late arrival is the slow corner's and its early one the fast corner's. The top's
# tree first gets pads at its root until it meets the latest lane, the south ones being a node deeper,
# and each lane then gets pads ahead of its tap. A chain mixes two pad cells whose delays scale apart
# between the corners, in the counts that meet both, and its last pad is sized to the remainder.
set late_insertion [lane_insertion ss mean]
set early_insertion [lane_insertion ff early_mean]

proc top_register_mean {} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq $::lane_master} continue
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    list [expr {$late / $count}] [expr {$early / $count}]
}
proc lane_register_mean {name} {
    set pin [get_pins $name/clk]
    list [expr {[get_property $pin arrival_max_rise] + $::late_insertion}] \
        [expr {[get_property $pin arrival_min_rise] + $::early_insertion}]
}
proc latest_lane {} {
    set latest {0.0 0.0}
    foreach name $::lanes {
        set mean [lane_register_mean $name]
        if {[lindex $mean 0] > [lindex $latest 0]} { set latest $mean }
    }
    return $latest
}
proc shortfall {measure target} {
    estimate_parasitics -placement
    lmap want $target have [{*}$measure] { expr {$want - $have} }
}

# Weigh an early miss as much as the same share of the late one.
proc miss {error} {
    expr {abs([lindex $error 0]) + $::corner_ratio * abs([lindex $error 1])}
}

# Add one pad ahead of the given pins and return it.
proc add_pad {cell pins location prefix} {
    global trunk_cells
    set pad [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${prefix}_ \
        -net_name ${prefix}_net]
    lappend trunk_cells [get_full_name $pad]
    return $pad
}

# Counts of one or two pad kinds that best meet the error at both corners, none at all included.
proc pad_chain {error} {
    global pad_cells pad_delays
    set best [list {} [miss $error]]
    lassign $error e_late e_early
    foreach cell $pad_cells {
        lassign [dict get $pad_delays $cell] a_late a_early
        foreach exact [list [expr {$e_late / $a_late}] [expr {$e_early / $a_early}]] {
            foreach count [list [expr {int(floor($exact))}] [expr {int(ceil($exact))}]] {
                if {$count < 1} continue
                set left [list [expr {$e_late - $count * $a_late}] [expr {$e_early - $count * $a_early}]]
                if {[miss $left] < [lindex $best 1]} { set best [list [lrepeat $count $cell] [miss $left]] }
            }
        }
    }
    foreach first [lrange $pad_cells 0 end-1] {
        foreach second [lrange $pad_cells [expr {[lsearch $pad_cells $first] + 1}] end] {
            lassign [dict get $pad_delays $first] a_late a_early
            lassign [dict get $pad_delays $second] b_late b_early
            set determinant [expr {$a_late * $b_early - $a_early * $b_late}]
            if {abs($determinant) < 1e-6} continue
            set exact_a [expr {($e_late * $b_early - $e_early * $b_late) / $determinant}]
            set exact_b [expr {($a_late * $e_early - $a_early * $e_late) / $determinant}]
            foreach count_a [list [expr {int(floor($exact_a))}] [expr {int(ceil($exact_a))}]] {
                foreach count_b [list [expr {int(floor($exact_b))}] [expr {int(ceil($exact_b))}]] {
                    if {$count_a < 0 || $count_b < 0} continue
                    set left [list [expr {$e_late - $count_a * $a_late - $count_b * $b_late}] \
                        [expr {$e_early - $count_a * $a_early - $count_b * $b_early}]]
                    if {[miss $left] < [lindex $best 1]} {
                        set best [list [concat [lrepeat $count_a $first] [lrepeat $count_b $second]] [miss $left]]
                    }
                }
            }
        }
    }
    lindex $best 0
}

# Pad ahead of the given pins until the measure meets the target at both corners, in rounds of a
# chain from the pads' measured delays, then size the last pad to the remainder.
proc pad_until {pins location prefix measure target} {
    global pad_sizes
    set error [shortfall $measure $target]
    set count 0
    set last ""
    for {set round 0} {$round < 3} {incr round} {
        set chain [pad_chain $error]
        if {![llength $chain]} break
        foreach cell $chain {
            set last [add_pad $cell $pins $location $prefix]
            set pins [list [get_pins [get_full_name $last]/A]]
        }
        incr count [llength $chain]
        set error [shortfall $measure $target]
    }
    if {$last ne ""} {
        set choice [list [get_property $last ref_name] [miss $error]]
        foreach cell $pad_sizes {
            replace_cell $last $cell
            set left [miss [shortfall $measure $target]]
            if {$left < [lindex $choice 1]} { set choice [list $cell $left] }
        }
        replace_cell $last [lindex $choice 0]
    }
    return $count
}

# Measure each pad kind at both corners as the second of two pads at the root of the top's tree, since
# the first drives the long wire and reads slow. Both stay as the first pads there.
proc calibrate_pads {pins location} {
    global pad_cells pad_delays
    set first [add_pad [lindex $pad_cells 0] $pins $location clk_tree_pad]
    set second [add_pad [lindex $pad_cells 0] [list [get_pins [get_full_name $first]/A]] $location clk_tree_pad]
    set pad_delays {}
    foreach cell $pad_cells {
        replace_cell $second $cell
        estimate_parasitics -placement
        set in [get_pins [get_full_name $second]/A]
        set out [get_pins [get_full_name $second]/Y]
        dict set pad_delays $cell [list \
            [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}] \
            [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]]
        log_step [format "pad %s: %.1f ps at SS, %.1f ps at FF" $cell {*}[dict get $pad_delays $cell]]
    }
    replace_cell $second [lindex $pad_cells 0]
    return [list [get_pins [get_full_name $second]/A]]
}

proc location_of {inst} {
    lmap value [$inst getLocation] { microns $value }
}
proc report_balance {what error} {
    log_step [format "%s: registers %+.1f ps at SS (late) and %+.1f ps at FF (early) from the top's" $what \
        [expr {-[lindex $error 0]}] [expr {-[lindex $error 1]}]]
}

set corner_ratio [expr {$late_insertion / $early_insertion}]
estimate_parasitics -placement
set top [top_register_mean]
set latest [latest_lane]
log_step [format "before pads: top registers %.1f ps at SS and %.1f ps at FF, latest lane %.1f and %.1f ps" \
    {*}$top {*}$latest]
set tree_pins [lmap iterm $tree_roots { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set root_target [list [expr {[lindex $latest 0] + 0.5 * $pad_step}] \
    [expr {[lindex $latest 1] + 0.5 * $pad_step / $corner_ratio}]]
set tree_pins [calibrate_pads $tree_pins [location_of $tree_branch]]
set pads [expr {2 + [pad_until $tree_pins [location_of $tree_branch] clk_tree_pad top_register_mean $root_target]}]
set target [top_register_mean]
log_step [format "%d pads at the root of the top's tree, its registers at %.1f ps at SS and %.1f ps at FF" $pads {*}$target]
foreach name $lanes {
    set tap [dict get $taps $name]
    incr pads [pad_until [list [get_pins [$tap getName]/A]] [location_of $tap] clk_lane_pad_$name \
        [list lane_register_mean $name] $target]
    set error [shortfall [list lane_register_mean $name] $target]
    report_balance "lane $name" $error
    if {abs([lindex $error 0]) > $pad_step || abs([lindex $error 1]) > $pad_step} {
        fail "$name is off the top's registers by more than a pad"
    }
}
detailed_placement
foreach name $trunk_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
log_step "$pads pads in the lane trunk"

# Clock registers early where a product names them (early_clock_registers), for paths into the lanes that
# flat timing reads up to 30 ps worse than the lanes' views: the lanes' own delays carry no on-chip variation
# in the views. A leaf that also clocks other registers gets a copy one level up the tree for the named ones,
# where their inputs have setup for the gain and early_clock_margin besides. Clock buffers and gates that
# clock only named registers take the fastest threshold voltage, which keeps every cell's footprint and load.
# Moving whole leaves or branches up instead gave their drivers so much load that the registers came later.
if {[info exists early_clock_registers]} {
    proc clock_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return ""
    }
    proc clock_input {inst} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
        }
        fail "[$inst getName] has no clock input"
    }
    proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }
    proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
    proc is_register {inst} { expr {[[$inst getMaster] isSequential] && ![is_gate $inst]} }
    proc loads_of {net} {
        lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]} }
    }
    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
        }
        return ""
    }
    proc cell_delay {inst} {
        set name [$inst getName]
        set in [get_pins $name/[[[clock_input $inst] getMTerm] getName]]
        set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}
    }
    proc setup_room {insts} {
        set room 1e9
        foreach inst $insts {
            foreach pin [get_pins -quiet [$inst getName]/D] {
                set room [expr {min($room, [get_property $pin slack_max])}]
            }
        }
        return $room
    }
    proc named {inst} {
        foreach pattern $::early_clock_registers {
            if {[string match $pattern [$inst getName]]} { return 1 }
        }
        return 0
    }
    estimate_parasitics -placement

    # named registers by leaf
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![is_register $inst] || ![named $inst]} continue
        set leaf [clock_driver [[clock_input $inst] getNet]]
        if {$leaf eq "" || ![is_buffer $leaf]} continue
        dict lappend leaves [$leaf getName] $inst
    }

    # leaves of their own for named registers that share a leaf
    set moved 0
    foreach leaf_name [dict keys $leaves] {
        set leaf [$block findInst $leaf_name]
        set wanted [dict get $leaves $leaf_name]
        if {[llength $wanted] == [llength [loads_of [[$leaf findITerm Y] getNet]]]} continue
        set above [clock_driver [[clock_input $leaf] getNet]]
        if {$above eq "" || ![is_buffer $above]} continue
        set gain [cell_delay $above]
        set wanted [lmap inst $wanted { expr {[setup_room [list $inst]] >= $gain + $early_clock_margin ? $inst : [continue]} }]
        set target [[clock_input $above] getNet]
        if {![llength $wanted] || [llength [loads_of $target]] >= $early_clock_fanout} continue
        set x 0
        set y 0
        foreach inst $wanted {
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set copy [odb::dbInst_create $block [$leaf getMaster] ${leaf_name}_early]
        $copy setLocation [expr {$x / [llength $wanted]}] [expr {$y / [llength $wanted]}]
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${leaf_name}_early_net]
        $net setSigType CLOCK
        set rule [[[$leaf findITerm Y] getNet] getNonDefaultRule]
        if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
        [$copy findITerm A] connect $target
        [$copy findITerm Y] connect $net
        foreach inst $wanted {
            set iterm [clock_input $inst]
            $iterm disconnect
            $iterm connect $net
        }
        incr moved [llength $wanted]
        log_step [format "%d registers of leaf %s on a copy past %s, %.1f ps earlier at SS" [llength $wanted] $leaf_name \
            [$above getName] $gain]
    }

    # Swap to the fastest threshold voltage every clock cell that clocks named registers alone.
    proc named_only {net} {
        set count 0
        foreach inst [loads_of $net] {
            if {[is_register $inst]} {
                if {![named $inst]} { return 0 }
                incr count
            } elseif {[is_buffer $inst] || [is_gate $inst]} {
                set below [output_net $inst]
                if {$below eq ""} { return 0 }
                set under [named_only $below]
                if {!$under} { return 0 }
                incr count $under
            } else {
                return 0
            }
        }
        return $count
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {!([is_buffer $inst] || [is_gate $inst])} continue
        set net [output_net $inst]
        if {$net eq "" || [$net getSigType] ne "CLOCK" || ![named_only $net]} continue
        set master [[$inst getMaster] getName]
        if {![regsub {_(L|R)$} $master _SL fast]} continue
        replace_cell [get_cells [$inst getName]] $fast
        incr swapped
    }
    global_connect
    detailed_placement
    log_step "$moved registers on leaf copies, $swapped clock cells of named registers set to SLVT"
}

# repair both modes on the built tree
finish_clock_tree $setup_margin $hold_margin
