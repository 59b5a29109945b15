# Lane floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
load_netlist $::env(FLOW_NETLIST)

# Snap a coordinate up to a grid, in microns.
proc snap {value grid} {
    format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Size the core for the start utilization: cells as scan flops, taps aside, and macros over the core area.
# The width moves in steps of the strap pitch, so small netlist changes keep the outline.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set core_width [format %.3f [expr {ceil($used / $start_utilization / $core_height / $width_step) * $width_step}]]
log_step "[format %.0f $used] um2 of cells and macros need a core of $core_width x $core_height um"

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers
log_step "outline $die_width x $die_height um"

# frame store banks by frame
set frames {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match $frame_a_pattern $name]} {
        dict lappend frames a $name
    } elseif {[string match $frame_b_pattern $name]} {
        dict lappend frames b $name
    } else {
        fail "macro $name belongs to neither frame"
    }
}
foreach frame {a b} {
    if {![dict exists $frames $frame] || [llength [dict get $frames $frame]] != 4} {
        fail "frame $frame does not have four banks"
    }
}
set master [[[$block findInst [lindex [dict get $frames a] 0]] getMaster] getName]
set macro_width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($micron)}]
set macro_height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($micron)}]

# Place each frame as two mirrored pairs, pins facing a shared channel: frame A west, frame B east.
# Banks 0 and 1 of a frame form the upper pair, banks 2 and 3 the lower one.
set pair_width [expr {2 * $macro_width + $pin_channel}]
set lower_y [expr {$core_margin + $south_band}]
set upper_y [snap [expr {$lower_y + $macro_height + $middle_gap}] 0.27]
set columns [dict create \
    a [list [expr {$core_margin + $edge_column}] [expr {$core_margin + $edge_column + $macro_width + $pin_channel}]] \
    b [list [expr {$core_margin + $core_width - $edge_column - $pair_width}] [expr {$core_margin + $core_width - $edge_column - $macro_width}]]]
foreach frame {a b} {
    set banks [lsort -dictionary [dict get $frames $frame]]
    lassign [dict get $columns $frame] west_x east_x
    foreach name $banks y [list $upper_y $upper_y $lower_y $lower_y] x [list $west_x $east_x $west_x $east_x] orient {MY R0 MY R0} {
        place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation $orient
        [$block findInst $name] setPlacementStatus FIRM
        log_step "frame [string toupper $frame] bank $name at [snap $x 0.054] $y $orient"
    }
}

# rows and taps around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/mci_lane/pdn.tcl

# Every pin stands where the lane's pin order file puts it, the positions of the signed-off layout, so that a
# new synthesis cannot move one.
place_pins_from_file $::env(FLOW_PINS)

# scan flops
scan_swap scan_en
global_connect

# Give the occlusion unit a fenced region at the south centre below half density, so the late change has room.
set occlusion_area 0
set occlusion_cells {}
foreach inst [$block getInsts] {
    if {[string match $occlusion_pattern [$inst getName]]} {
        set master [$inst getMaster]
        set occlusion_area [expr {$occlusion_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        lappend occlusion_cells $inst
    }
}
if {![llength $occlusion_cells]} { fail "no instance matches $occlusion_pattern" }
proc spare_mix {mix} {
    global spare_vt
    set full {}
    dict for {type count} $mix { lappend full ${type}_ASAP7_75t_$spare_vt $count }
    return $full
}
set occlusion_spare_area 0
dict for {type count} [spare_mix $spare_occlusion_mix] {
    set master [[ord::get_db] findMaster $type]
    set occlusion_spare_area [expr {$occlusion_spare_area + $count * [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set region_height [expr {$south_band - 2.16}]
set region_width [snap [expr {($occlusion_area + $occlusion_spare_area) / $occlusion_density / $region_height}] 0.054]
set region_x [snap [expr {$die_width / 2 - $region_width / 2}] 0.054]
set region_y [expr {$core_margin + 1.08}]
set region [odb::dbRegion_create $block occlusion]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($region_x * $micron)}] [expr {round($region_y * $micron)}] \
    [expr {round(($region_x + $region_width) * $micron)}] [expr {round(($region_y + $region_height) * $micron)}]
set group [odb::dbGroup_create $region occlusion]
foreach inst $occlusion_cells { $group addInst $inst }
log_step "occlusion region [format %.1f $region_width] x [format %.1f $region_height] um for [llength $occlusion_cells] cells of [format %.0f $occlusion_area] um2 and spares of [format %.0f $occlusion_spare_area] um2"

# Place the spares: the occlusion island in the region, one island each side of it, and the general mix.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set tie ${spare_tie}_ASAP7_75t_$spare_vt
set spares [place_spares occ [list $region_x $region_y [expr {$region_x + $region_width}] [expr {$region_y + $region_height}]] \
    [spare_mix $spare_occlusion_mix] $tie $spare_tie_pins $clock_net $enable_net $group]
incr spares [place_spares blw [list [expr {$region_x - 1.08 - $spare_blend_width}] $region_y [expr {$region_x - 1.08}] \
    [expr {$region_y + $region_height}]] [spare_mix $spare_blend_mix] $tie $spare_tie_pins $clock_net $enable_net]
incr spares [place_spares ble [list [expr {$region_x + $region_width + 1.08}] $region_y \
    [expr {$region_x + $region_width + 1.08 + $spare_blend_width}] [expr {$region_y + $region_height}]] \
    [spare_mix $spare_blend_mix] $tie $spare_tie_pins $clock_net $enable_net]
lassign $spare_general_size island_width island_height
set island 0
foreach {x y} $spare_general_centres {
    set name g[format %02d [incr island]]
    incr spares [place_spares $name [list [expr {$x - $island_width / 2}] [expr {$y - $island_height / 2}] \
        [expr {$x + $island_width / 2}] [expr {$y + $island_height / 2}]] [spare_mix $spare_general_mix] $tie \
        $spare_tie_pins $clock_net $enable_net]
}
global_connect
hold_spares 0
log_step "$spares spare and tie cells placed"

check_macros
check_supplies
save_stage 2_floorplan
