# Targets of the final layout beyond sign-off

package require json

set block_name $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$block_name/setup.tcl

# the specification's targets
set target_start_utilization 0.53
set start_tolerance 0.01
set max_channel 12.0
set top_layers {mci_lane M6 mci_top M7}
set power_layers {M8 M9}
set rail_drop_limit 2.5

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(TARGET_MACRO_LEFS) { read_lef $lef }
read_def $::env(TARGET_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

proc um {value} {
    global micron
    expr {$value / $micron}
}

proc level_of {name} {
    [[ord::get_db] getTech] findLayer $name
}

# Measure the start utilization from the floorplan DEF's components over the final core, which the flow
# never changes: cells as the scan flops that replace them, taps and macros.
if {[info exists ::env(TARGET_START_DEF)]} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    set file [open $::env(TARGET_START_DEF)]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            verdict 0 "start DEF names the unknown master $master_name"
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    close $file
    set start [expr {$used / $core_area}]
    verdict [expr {$start_utilization == $target_start_utilization}] \
        "flow setting start_utilization $start_utilization is the target's $target_start_utilization"
    verdict [expr {abs($start - $target_start_utilization) <= $start_tolerance}] \
        [format "start utilization %.1f%% within %.0f point of %.0f%%" [expr {100 * $start}] [expr {100 * $start_tolerance}] \
            [expr {100 * $target_start_utilization}]]
}

# routing layers: signal wires up to the level's top layer, and the power layers for supplies alone
set top_layer [dict get $top_layers $block_name]
verdict [expr {[lindex [split $routing_layers -] 1] eq $top_layer}] "flow setting routing_layers $routing_layers ends at $top_layer"
set limit [[level_of $top_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set used_layers [dict create]
set too_high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        dict incr used_layers [$layer getName]
        if {[$layer getRoutingLevel] > $limit} { lappend too_high [$net getName] }
    }
}
set too_high [lsort -unique $too_high]
verdict [expr {[llength $too_high] == 0}] \
    "signal routes on [lsort -dictionary [dict keys $used_layers]], none above $top_layer [lrange $too_high 0 3]"
if {$block_name eq "mci_top"} {
    set straps [dict create]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { dict incr straps [[$box getTechLayer] getName] }
            }
        }
    }
    foreach layer $power_layers {
        verdict [expr {[dict exists $straps $layer] && ![dict exists $used_layers $layer]}] \
            "$layer carries supply straps and no signal"
    }
}

# Partitions: one hardened lane placed in two equal rows, with channels between them no wider than the target.
if {[info exists lane_master]} {
    set rows [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        verdict [expr {[[$inst getMaster] getName] eq $lane_master}] "[$inst getName] is an instance of $lane_master"
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set counts [lmap y [dict keys $rows] { llength [dict get $rows $y] }]
    verdict [expr {[dict size $rows] == 2 && [lindex $counts 0] == [lindex $counts 1]}] \
        "[dict size $rows] rows of partitions holding [join $counts { and }]"
    set widest 0.0
    dict for {y spans} $rows {
        set spans [lsort -integer -index 0 $spans]
        for {set k 1} {$k < [llength $spans]} {incr k} {
            set gap [um [expr {[lindex $spans $k 0] - [lindex $spans $k-1 1]}]]
            set widest [expr {max($widest, $gap)}]
            verdict [expr {$gap > 0 && $gap <= $max_channel}] \
                [format "channel of %.2f um in the row at %.2f um, at most %.0f um" $gap [um $y] $max_channel]
        }
    }
    set row_edges [lsort -integer [dict keys $rows]]
    if {[llength $row_edges] == 2} {
        set lower_top [tcl::mathfunc::max {*}[lmap span [dict get $rows [lindex $row_edges 0]] { lindex $span 2 }]]
        set gap [um [expr {[lindex $row_edges 1] - $lower_top}]]
        verdict [expr {$gap > 0 && $gap <= $max_channel}] [format "channel of %.2f um between the rows, at most %.0f um" $gap $max_channel]
    }
}

# IR drop: each level within its share, and the shares of both levels within the rail's budget
if {[info exists ::env(TARGET_IR_REPORTS)]} {
    set drops [dict create]
    set shares [dict create]
    foreach {level report layout} $::env(TARGET_IR_REPORTS) {
        if {![file exists $report]} {
            verdict 0 "sign-off report of $level exists ($report)"
            continue
        }
        set file [open $report]
        set data [json::json2dict [read $file]]
        close $file
        # The layout must be older than sign-off's own copy of it, taken as the run began. The report's input
        # hashes are taken as the run ends, so they follow a layout rebuilt during the run.
        set copy [file join [file dirname $report] layout final.def]
        set fresh [expr {[file exists $copy] && [file mtime $layout] <= [file mtime $copy]}]
        verdict $fresh "sign-off report of $level is of the current $layout"
        set items {}
        if {[dict exists $data checks ir items]} { set items [dict get $data checks ir items] }
        if {[llength $items] == 0} {
            verdict 0 "sign-off report of $level holds IR drop figures"
            continue
        }
        foreach item $items {
            set rail [lindex [split [dict get $item name] /] end]
            if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\)} [dict get $item text] -> drop share]} {
                verdict 0 "IR drop of $level $rail reads as a figure"
                continue
            }
            dict set drops $rail $level $drop
            dict set shares $level $share
            verdict [expr {$drop <= $share}] [format "IR drop of %s on %s %.3f%% within its share of %.1f%%" $level $rail $drop $share]
        }
    }
    set share_sum [tcl::mathop::+ {*}[dict values $shares]]
    verdict [expr {[dict size $shares] == 2 && $share_sum <= $rail_drop_limit}] \
        [format "shares of %s sum to %.1f%%, at most %.1f%%" [join [dict keys $shares] { and }] $share_sum $rail_drop_limit]
    dict for {rail levels} $drops {
        set sum [tcl::mathop::+ {*}[dict values $levels]]
        verdict [expr {[dict size $levels] == 2 && $sum <= $rail_drop_limit}] \
            [format "IR drop on %s over both levels %.3f%%, at most %.1f%%" $rail $sum $rail_drop_limit]
    }
}

if {$failures} {
    puts "TARGETS FAIL: $failures checks failed on $::env(TARGET_DEF)"
    exit 1
}
puts "TARGETS PASS: $block_name"
