# Lane clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
load_stage 3_place
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net, so the tree is built for the registers alone.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}
log_step "[llength $sram_pins] SRAM clock pins taken off the tree"

# register tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tool_options tree_options $cts_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $results/reports/cts.rpt

# Arrival of the rising clock edge at a pin, in ps, midway between early and late.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no clock arrival at [get_full_name $pin] for corner $corner: $text"
    }
    expr {($early + $late) / 2.0}
}

proc is_sram {pin} {
    string match fakeram* [get_property [$pin instance] ref_name]
}

proc earliest_register {corner} {
    set earliest 1e9
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[is_sram $pin]} continue
        set earliest [expr {min($earliest, [clock_arrival $pin $corner])}]
    }
    return $earliest
}

# Clock the SRAMs from the clock port through a frame buffer at the centre of each frame's SRAMs and a buffer
# beside each SRAM's pin, so they run ahead of the register tree. The lead covers the SRAM's 50 ps input hold.
# Buffers lose about half their delay from SS to FF, so the lead is judged at FF.
set port [$block findBTerm clk]
set frame_master [[ord::get_db] findMaster $sram_frame_buffer]
set pin_master [[ord::get_db] findMaster $sram_pin_buffer]
foreach frame {a b} pattern [list $frame_a_pattern $frame_b_pattern] {
    set frame_net [odb::dbNet_create $block sram_clock_$frame]
    $frame_net setSigType CLOCK
    set x 0
    set y 0
    set count 0
    foreach pin $sram_pins {
        set sram [$pin getInst]
        if {![string match $pattern [$sram getName]]} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
        set buffer [odb::dbInst_create $block $pin_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $frame_net
        [$buffer findITerm Y] connect $net
        $pin connect $net

        # Set the buffer in the channel that the SRAM's pin edge faces.
        set offset [expr {[$sram getOrient] eq "MY" ? 1.5 : -1.5 - [$pin_master getWidth] / double($micron)}]
        $buffer setLocation [expr {round($pin_x + $offset * $micron)}] [expr {round($pin_y - 2 * $micron)}]
        $buffer setPlacementStatus PLACED
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    set buffer [odb::dbInst_create $block $frame_master sram_clock_buffer_$frame]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $frame_net
    $buffer setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $buffer setPlacementStatus PLACED
    log_step "frame [string toupper $frame] SRAMs clocked from clk through sram_clock_buffer_$frame"
}
global_connect
detailed_placement
estimate_parasitics -placement

# report the lead at both corners
set register_ss [earliest_register ss]
set register_ff [earliest_register ff]
set report [open $results/reports/sram_clock.rpt w]
set shortest 1e9
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_sram $pin]} continue
    set name [get_full_name $pin]
    set lead_ss [expr {$register_ss - [clock_arrival $pin ss]}]
    set lead_ff [expr {$register_ff - [clock_arrival $pin ff]}]
    set shortest [expr {min($shortest, $lead_ff)}]
    puts $report [format "%-40s lead %6.1f ps at SS, %6.1f ps at FF" $name $lead_ss $lead_ff]
}
close $report
log_step "SRAM clock lead at least [format %.1f $shortest] ps at FF"
if {$shortest < $sram_clock_lead} { fail "the SRAM clock lead is under $sram_clock_lead ps at FF" }

# repair both modes on the built tree
finish_clock_tree $setup_margin $hold_margin
