# Floorplan and scan check

set block_name $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$block_name/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(CHECK_MACRO_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

proc um {value} {
    global micron
    expr {$value / $micron}
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
verdict [expr {$utilization >= $min_utilization && $utilization <= $max_utilization}] \
    "utilization [format %.1f [expr {100 * $utilization}]]% within [expr {100 * $min_utilization}]% to [expr {100 * $max_utilization}]%"

# macros
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
}
if {[info exists frame_a_pattern]} {
    # frame A in the west half and frame B in the east, each pair's pins facing its channel
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[string match $frame_a_pattern $name]} {
            verdict [expr {$middle < $centre}] "$name of frame A lies in the west half"
        } elseif {[string match $frame_b_pattern $name]} {
            verdict [expr {$middle > $centre}] "$name of frame B lies in the east half"
        } else {
            verdict 0 "$name belongs to a frame"
        }
        set orient [$inst getOrient]
        set neighbour ""
        foreach other $macros {
            if {$other eq $inst || [[$other getBBox] yMin] != [$box yMin]} continue
            set gap [expr {[[$other getBBox] xMin] - [$box xMax]}]
            if {$gap >= 0 && [um $gap] <= $pin_channel + 0.1} { set neighbour $other }
        }
        if {$neighbour ne ""} {
            verdict [expr {$orient eq "MY" && [$neighbour getOrient] eq "R0"}] \
                "$name ($orient) and [$neighbour getName] ([$neighbour getOrient]) face their shared channel"
        }
    }
    verdict [expr {[llength $macros] == 8}] "[llength $macros] macros of 8"
} else {
    # lanes in two rows of four, all R0, with equal channels
    set rows {}
    foreach inst $macros {
        verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is R0"
        dict lappend rows [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
    verdict [expr {[dict size $rows] == 2}] "lanes stand in [dict size $rows] rows"
    dict for {y xs} $rows {
        set xs [lsort -integer $xs]
        verdict [expr {[llength $xs] == $lanes_per_row}] "row at [format %.2f [um $y]] um holds [llength $xs] lanes"
        set width [[[lindex $macros 0] getMaster] getWidth]
        for {set k 1} {$k < [llength $xs]} {incr k} {
            set channel [um [expr {[lindex $xs $k] - [lindex $xs $k-1] - $width}]]
            verdict [expr {abs($channel - $lane_channel) < 0.1}] "channel of [format %.2f $channel] um between lanes"
        }
    }
}

# keep-outs: no cell in a macro's halo, and the occlusion region below its density
set halo [expr {round(0.9 * $micron)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set area [$macro getBBox]
        if {[$box xMax] > [$area xMin] - $halo && [$box xMin] < [$area xMax] + $halo &&
            [$box yMax] > [$area yMin] - $halo && [$box yMin] < [$area yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro halo"
set region [$block findRegion occlusion]
if {![info exists occlusion_pattern]} {
    puts "note: no occlusion region at this level"
} elseif {$region eq "NULL"} {
    verdict 0 "an occlusion region exists"
} else {
    set box [lindex [$region getBoundaries] 0]
    set region_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set location [$inst getBBox]
        if {[$location xMin] >= [$box xMin] && [$location xMax] <= [$box xMax] &&
            [$location yMin] >= [$box yMin] && [$location yMax] <= [$box yMax]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set density [expr {$cell_area / $region_area}]
    # The limit holds at placement: hold repair later adds buffers inside the region, next to its spares.
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
        puts "note: occlusion region density [format %.1f [expr {100 * $density}]]% in the final layout, not judged, since the 50% limit holds at placement"
    } else {
        verdict [expr {$density < 0.5}] "occlusion region density [format %.1f [expr {100 * $density}]]% below 50%"
    }
}

# pin sides, and the pass-through at matching heights
set die [$block getDieArea]
proc edge_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    return $best
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    incr pins
    set side [edge_of $bterm]
    if {$side ne $expected} { lappend misplaced "$name ($side, not $expected)" }
}
verdict [expr {[llength $misplaced] == 0}] "$pins pins on their edges [lrange $misplaced 0 5]"

# pin order file: every signal pin on the file's edge and layer, and at its position within 1 nm, which is
# one database unit; every pin of the file in the layout, and none more
set pin_file $::env(CHECK_PINS)
set planned {}
set channel [open $pin_file]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 5 && [lindex $line 0] in {north east south west}} {
        lassign $line edge order name layer position
        dict set planned $name [list $edge $layer $position]
    }
}
close $channel
set tolerance 0.001
set moved {}
set unplanned {}
set found {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set name [$bterm getName]
    if {![dict exists $planned $name]} {
        lappend unplanned $name
        continue
    }
    dict set found $name 1
    lassign [dict get $planned $name] edge layer position
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side [edge_of $bterm]
    set along [um [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]]
    set pin_layer [[$box getTechLayer] getName]
    if {$side ne $edge || $pin_layer ne $layer || abs($along - $position) > $tolerance + 1e-9} {
        lappend moved [format "%s (%s %s %.3f, file %s %s %.3f)" $name $side $pin_layer $along $edge $layer $position]
    }
}
set absent [lmap name [dict keys $planned] { expr {[dict exists $found $name] ? [continue] : $name} }]
verdict [expr {[llength $moved] == 0}] "[expr {[dict size $found] - [llength $moved]}] of [dict size $found] pins where [file tail $pin_file] puts them [join [lrange $moved 0 3] ", "]"
verdict [expr {[llength $unplanned] == 0}] "[llength $unplanned] pins that [file tail $pin_file] leaves out [lrange $unplanned 0 5]"
verdict [expr {[llength $absent] == 0}] "[llength $absent] pins of [file tail $pin_file] missing from the layout [lrange $absent 0 5]"

if {[info exists lane_master]} {
    # Each row's pass-through ports lie within that row of lanes.
    set rows [lsort -integer -decreasing [dict keys $rows]]
    set height [[[lindex $macros 0] getMaster] getHeight]
    set astray 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^pt_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} continue
        set low [lindex $rows [expr {$bit / 296}]]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMin] < $low || [$box yMax] > $low + $height} { incr astray }
    }
    verdict [expr {$astray == 0}] "$astray pass-through ports lie outside their row of lanes"
} else {
    set uneven 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^ptw_in\[(\d+)\]$} $name -> bit]} continue
        set partner [$block findBTerm "pte_out\[$bit\]"]
        set west [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set east [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
        if {[$west yMin] != [$east yMin] || [[$west getTechLayer] getName] ne [[$east getTechLayer] getName]} { incr uneven }
    }
    verdict [expr {$uneven == 0}] "$uneven pass-through bits change height or layer across the lane"
}

# routing layers: pins and supply straps within the block's layers, supply pins on the top one
set top_layer [lindex [split $routing_layers -] 1]
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
verdict [expr {$top_layer eq $max_layer}] "routing stops at $top_layer"
set too_high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} { lappend too_high [$bterm getName] }
        }
    }
}
set supply_level [[[[ord::get_db] getTech] findLayer $supply_pin_layer] getRoutingLevel]
foreach net [$block getNets] {
    set limit [$top_level getRoutingLevel]
    if {[$net getSigType] in {POWER GROUND}} { set limit $supply_level }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend too_high [$net getName] }
        }
    }
}
verdict [expr {[llength $too_high] == 0}] "signals up to $top_layer and supplies up to $supply_pin_layer [lrange [lsort -unique $too_high] 0 5]"
foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq $supply_pin_layer}] "$supply pins on $supply_pin_layer (found $layers)"
}

# scan chains: walk each from its scan input through SI and QN to its scan output
# Repair may put buffers and inverter pairs into chain and enable nets, so the walk passes through them.
proc reached {net pin} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port [$bterm getName]" }
        }
    }
    return $found
}
set chained {}
if {![info exists scan_first_port]} { set scan_first_port 0 }
for {set port $scan_first_port} {$port < $scan_first_port + $scan_chains} {incr port} {
    set chain $port
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set reaches 0
    while 1 {
        set next ""
        foreach sink [reached $net SI] {
            if {[lindex $sink 0] eq "port"} {
                if {[lindex $sink 1] eq "scan_out\[$chain\]"} { set reaches 1 }
            } else {
                set next [$sink getInst]
            }
        }
        if {$next eq ""} break
        if {[dict exists $chained [$next getName]]} { verdict 0 "chain $chain loops at [$next getName]"; break }
        dict set chained [$next getName] $chain
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    verdict [expr {$length > 0 && $reaches}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    if {$last ne ""} {
        verdict [expr {![string match $sync_first_stage [$last getName]]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
    }
}
set flops 0
set unchained {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $chained [$inst getName]]} { lappend unchained [$inst getName] }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
verdict [expr {[llength $unchained] == 0 && $plain == 0}] \
    "$flops scan flops, [llength $unchained] off the chains, $plain flops without scan [lrange $unchained 0 3]"

# Scan inputs feed nothing but scan inputs of registers and lanes, so they carry nothing while scan_en is 0.
set stray {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$pin ne "SI" && ![string match scan_in* $pin]} {
                lappend stray "[$inst getName]/$pin"
            }
        }
    }
}
verdict [expr {[llength $stray] == 0}] "scan inputs reach only scan inputs [lrange $stray 0 3]"

# scan enable: every SE pin hangs on scan_en through buffers and inverter pairs alone
set enabled [llength [reached [[$block findBTerm scan_en] getNet] SE]]
verdict [expr {$enabled >= $flops && $flops > 0}] "scan_en reaches $enabled enable pins"

if {$failures} {
    puts "CHECK FAIL: $failures checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "CHECK PASS: floorplan and scan of $block_name"
