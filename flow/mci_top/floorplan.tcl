# Top floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
load_netlist $::env(FLOW_NETLIST)

proc snap {value grid} {
    format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Size the die from the lane's abstract: two rows of lanes, the bands and the margins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$master getWidth] / double($micron)}]
set lane_height [expr {[$master getHeight] / double($micron)}]
set die_width [snap [expr {2 * $side_margin + $lanes_per_row * $lane_width + ($lanes_per_row - 1) * $lane_channel}] 0.054]
# The channel between the rows is the channels' width unless the setting row_channel gives it.
if {![info exists row_channel]} { set row_channel $lane_channel }
set die_height [snap [expr {$south_band + 2 * $lane_height + $row_channel + $north_band}] 0.27]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers
log_step "die $die_width x $die_height um, lanes $lane_width x $lane_height um"

# Place the lanes in R0, north row first, on the row and site grid.
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    $inst getName
}]]
if {[llength $lanes] != 2 * $lanes_per_row} { fail "found [llength $lanes] lanes, not [expr {2 * $lanes_per_row}]" }
set lane_step [expr {$lane_width + $lane_channel}]
set row_y [list [snap [expr {$south_band + $lane_height + $row_channel}] 0.27] [snap $south_band 0.27]]
foreach name $lanes {
    regexp {u_lane(\d+)} $name -> index
    set row [expr {$index / $lanes_per_row}]
    set column [expr {$index % $lanes_per_row}]
    set x [snap [expr {$side_margin + $column * $lane_step}] 0.054]
    place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
    log_step "lane $name at $x [lindex $row_y $row]"
}

# With four lanes a row the middle channel lies over the steering, which the placer would pile into it, so a
# soft placement blockage keeps the placer out of the channels that the setting blocked_channels names (0 the
# westmost), while the taps and end caps of their rows stay.
if {[info exists blocked_channels]} {
    foreach channel $blocked_channels {
        set left [expr {round(($side_margin + ($channel + 1) * $lane_width + $channel * $lane_channel) * $micron)}]
        set right [expr {round(($side_margin + ($channel + 1) * $lane_step) * $micron)}]
        set bottom [expr {round([lindex $row_y 1] * $micron)}]
        set top [expr {round(([lindex $row_y 0] + $lane_height) * $micron)}]
        [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
        log_step "channel $channel blocked for placement from [expr {$left / double($micron)}] to [expr {$right / double($micron)}] um"
    }
}

# A soft placement blockage over the channel between the rows (setting blocked_row_channel) keeps the
# placer from pulling logic that joins the two bands into it, where the drops to the south row run.
if {[info exists blocked_row_channel] && $blocked_row_channel} {
    set left [expr {round($side_margin * $micron)}]
    set right [expr {round(($side_margin + $lanes_per_row * $lane_step - $lane_channel) * $micron)}]
    set bottom [expr {round(([lindex $row_y 1] + $lane_height) * $micron)}]
    set top [expr {round([lindex $row_y 0] * $micron)}]
    [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
    log_step "channel between the rows blocked for placement from [expr {$bottom / double($micron)}] to [expr {$top / double($micron)}] um"
}

# Partial placement blockages spread the cells that would crowd a band: each entry of the setting sparse_regions
# is a box in um and the highest density in per cent that the placer may reach in it.
if {[info exists sparse_regions]} {
    foreach {x1 y1 x2 y2 density} $sparse_regions {
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
            [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
        $blockage setMaxDensity $density
        $blockage setSoft
        log_step "cells from $x1 to $x2 um and $y1 to $y2 um kept below $density% density"
    }
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $lane_halo -halo_width_y $lane_halo

source $::env(FLOW_DIR)/mci_top/pdn.tcl

# Every pin stands where the top's pin order file puts it, as the pin plan sets it out.
place_pins_from_file $::env(FLOW_PINS)

# Feed each column of lanes its own copy of every data net that several lanes share (read data, vector
# words), from a buffer in the north band straight above the pins. The south lane's branch then drops over
# the north lane on M7, and no shared net runs along the channel between the rows, which cannot carry them.
# This runs before placement, whose timing-driven buffering would split the nets first.
set drop_master [[ord::get_db] findMaster $lane_drop_buffer]
set drop_width [$drop_master getWidth]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set band_bottom [expr {round(([lindex $row_y 0] + $lane_height + $lane_halo) * $micron)}]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set requests {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$net getName]] >= 0} continue
    set columns {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $lane_master} continue
        dict lappend columns [lindex [$inst getLocation] 0] $iterm
    }
    if {[dict size $columns] < 2} continue
    dict for {column iterms} $columns {
        lassign [[lindex $iterms 0] getAvgXY] found x y
        lappend requests [list $x $iterms $net]
    }
}

# rows of the north band, with the taps and end caps already in them
set band_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y_dbu
    if {$row_y_dbu >= $band_bottom} { dict set band_rows $row_y_dbu [list $row_x [$row getOrient] {}] }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $band_rows [$box yMin]] && ![[$inst getMaster] isBlock]} {
        set entry [dict get $band_rows [$box yMin]]
        lset entry 2 end+1 [list [$box xMin] [$box xMax]]
        dict set band_rows [$box yMin] $entry
    }
}
set row_ys [lsort -integer [dict keys $band_rows]]

# Fill the rows upwards from the north row's edge, each buffer within a micron of the x of its pin.
proc first_free {x width taken} {
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$x < $high && $low < $x + $width} { set x $high }
    }
    return $x
}
set reach [expr {round(1.0 * $micron)}]
set drops {}
foreach request [lsort -integer -index 0 $requests] {
    lassign $request x iterms net
    set wanted [expr {($x - $drop_width / 2) / $site_width * $site_width}]
    set spot ""
    foreach row_y_dbu $row_ys {
        lassign [dict get $band_rows $row_y_dbu] row_x orient taken
        set free [first_free $wanted $drop_width $taken]
        if {$free - $wanted <= $reach} {
            set spot [list $free $row_y_dbu $orient]
            dict set band_rows $row_y_dbu [list $row_x $orient [concat $taken [list [list $free [expr {$free + $drop_width}]]]]]
            break
        }
    }
    set first [lindex $iterms 0]
    set pin_name [[$first getMTerm] getName]
    if {$spot eq ""} { fail "no room in the north band for the buffer of [[$first getInst] getName]/$pin_name" }
    set name "drop_[regsub -all {[^A-Za-z0-9]+} [[$first getInst] getName]_$pin_name _]"
    set buffer [odb::dbInst_create $block $drop_master $name]
    set copy [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $copy
    lassign $spot spot_x spot_y orient
    $buffer setOrient $orient
    $buffer setLocation $spot_x $spot_y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $copy setDoNotTouch 1
    lappend drops $buffer
}
log_step "[llength $requests] lane columns of shared nets fed from their own buffers in the north band"

# With the setting drop_sides, each pair of neighbouring columns takes its copies from a buffer of its own, which
# the placer puts and the repair may buffer onwards. Only one copy of a shared net then runs along each half of
# the north band, not one a column.
if {[info exists drop_sides] && $drop_sides} {
    set by_net {}
    foreach buffer $drops {
        set net [[$buffer findITerm A] getNet]
        dict lappend by_net [$net getName] [list [lindex [$buffer getLocation] 0] $buffer]
    }
    set sides 0
    dict for {name entries} $by_net {
        set net [$block findNet $name]
        set entries [lsort -integer -index 0 $entries]
        for {set index 0} {$index + 1 < [llength $entries]} {incr index 2} {
            set side_name "side_[regsub -all {[^A-Za-z0-9]+} $name _]_[expr {$index / 2}]"
            set side [odb::dbInst_create $block $drop_master $side_name]
            set side_net [odb::dbNet_create $block ${side_name}_net]
            [$side findITerm A] connect $net
            [$side findITerm Y] connect $side_net
            foreach entry [lrange $entries $index $index+1] {
                set drop [lindex $entry 1]
                $drop setDoNotTouch 0
                [$drop findITerm A] disconnect
                [$drop findITerm A] connect $side_net
                $drop setDoNotTouch 1
            }
            $side setDoNotTouch 1
            incr sides
        }
    }
    log_step "$sides buffers feed the drops of neighbouring columns"
}

# scan flops of the top's own registers
scan_swap scan_en

# Place the spare islands along the bands.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set full_mix {}
dict for {type count} $spare_mix { lappend full_mix ${type}_ASAP7_75t_$spare_vt $count }
lassign $spare_size island_width island_height
set island 0
set spares 0
foreach {x y} $spare_centres {
    incr spares [place_spares t[format %02d [incr island]] [list [expr {$x - $island_width / 2}] [expr {$y - $island_height / 2}] \
        [expr {$x + $island_width / 2}] [expr {$y + $island_height / 2}]] $full_mix ${spare_tie}_ASAP7_75t_$spare_vt \
        $spare_tie_pins $clock_net $enable_net]
}
global_connect
hold_spares 0
log_step "$spares spare and tie cells placed"

check_macros
check_supplies
save_stage 2_floorplan
